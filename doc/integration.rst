Integration
===========

Honeyeater-WQM is handed to chip integration as one hardened block, ``wqm``,
in two revisions built from the same routed database. The base revision
inserts descheduled work at the tail of its group. The quick-return revision
(sign-off level ``wqm_eco``) adds the CONTROL bit that lets a deschedule
insert at the head, and is made by the ECO stage on the base's routed
database, so both revisions share the outline, pins, macro placement, power
grid and clock tree. ``make handoff`` writes the views of both into
``build/handoff/wqm`` and ``build/handoff/wqm_eco``. None of them is
committed.

Outline
-------

The block is an L: a 238.14 um square bounding box with its north-east
quarter cut out for the packet-input buffer. The die's corners are (0, 0),
(238.14, 0), (238.14, 119.07), (119.07, 119.07), (119.07, 238.14) and
(0, 238.14).

The LEF abstract gives the bounding box as its ``SIZE``, because LEF has no
other outline for a block. The notch is kept free by the obstructions: each
layer is blocked by two rectangles, (0, 0) to (238.14, 119.07) and
(0, 119.07) to (119.07, 238.14), and no pin or obstruction lies in the
notch. The abstract writer of the router blocks the whole bounding box, so
``flow/lef_outline.py`` trims its obstructions to the L from the DEF's die
area. The platform's technology LEF defines no ``OVERLAP`` layer, so the L is
not given as an overlap polygon, and a placer that checks overlaps by
``SIZE`` alone will see the notch as taken. ``make handoff`` reads each
abstract back into the router and fails if any shape of the block lies in
the notch (run record "LEF read-back").

Pins
----

Signal pins lie on M4 and M5 at the die's edge. The order files are written
from each routed DEF, south to north, and equal the floorplan's own orders
in ``flow/pins``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Order file
   * - West
     - core fabric: add-work (``aw_*``), get-work (``gw_*``), tag switch
       (``ts_*``)
     - 345
     - ``core_fabric.order``
   * - Inner vertical edge of the notch (x = 119.07 um)
     - packet-input port (``pi_*``)
     - 130
     - ``packet_input.order``
   * - South
     - ``clk``, ``rst_n``, register port, ``reg_clk``, ``reg_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 104
     - ``flow/pins/south.order`` (not derived again)

Supplies
--------

``VDD`` and ``VSS`` are the block's supply pins, on the M8 and M9 mesh:
straps 1.6 um wide at a 21.6 um pitch. The top must reach them from above
M9 or on M8 and M9 themselves. Signals use M1 to M7 only, and the notch
holds no supply shape.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 1.25 ns
     - core clock; every port but the register port is timed on it
   * - ``reg_clk``
     - 10 ns
     - register port, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous
     - core reset, active low, synchronized to ``clk`` inside the block
   * - ``reg_rst_n``
     - asynchronous
     - register-port reset, active low, synchronized to ``reg_clk``

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is held at 1.
The clock tree is built inside the block. The Liberty models include its
insertion delay, and their clock source latency is 0.

Scan
----

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. The scan
flop has only an inverted output, so a chain with an odd number of flops
inverts. In the base chains 0, 2 and 4 (1,371 flops) and chain 7 (87) invert,
and chains 1, 3, 5 and 6 (1,372) do not (runs 17 and 19).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each, base (runs 17 and 19)
   * - 0, 2 and 4
     - ``clk``
     - 1,371
   * - 1, 3, 5 and 6
     - ``clk``
     - 1,372
   * - 7
     - ``reg_clk``
     - 87

The quick-return revision adds three flops (the CONTROL bit, the port flop of
``ts_req_quick`` and ``u_issue.p2_quick``). Each goes in front
of the nearest flop on its own clock leaf, in a chain that takes no other new
flop, so the chains keep their order and differ in length by at most one.
In run 21 the port flop joined chain 0, ``u_issue.p2_quick`` chain 6 and the
CONTROL bit chain 3, so the revision's chains 0, 3 and 6 hold 1,372, 1,373
and 1,373 flops; chain 0 then no longer inverts and chains 3 and 6 do. The
scan shift check passes all eight chains of both revisions.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - core fabric (``aw_*``, ``gw_*``, ``ts_*``), ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 650 ps
   * - packet-input (``pi_*``)
     - ``clk``
     - 450 ps
   * - register port (``reg_*``)
     - ``reg_clk``
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 650 ps

Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF. ``rst_n``
and ``reg_rst_n`` are bounded to 1.25 ns with no hold check.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File (NAME is ``wqm`` or ``wqm_eco``)
     - How it is written
   * - GDS
     - ``NAME.gds``
     - the flow's merged GDS of the routed database
   * - LEF abstract
     - ``NAME.lef``
     - the router's abstract writer, its obstructions trimmed to the L
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - one router session for each corner, with only that corner's Liberty
       loaded, from the routed database and its own extraction
   * - SPEF
     - ``NAME_slow.spef``, ``NAME_fast.spef`` (and typical)
     - extraction of the routed database in the same session
   * - Netlist
     - ``NAME.v``
     - the scan-inserted netlist of the routed database, without physical
       cells
   * - Constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - each mode's constraints as the timer reads them on the layout
   * - Pin orders
     - ``core_fabric.order``, ``packet_input.order``
     - from the routed DEF

The timing models are written from the functional constraints less the
``set_driving_cell`` line, because the model writer would otherwise count the
outside driver into every arc. Each corner has its own session, because with
several corners loaded the fast model takes the slow corner's clock to
output. The platform has one set of extraction rules, so the SPEF of both
corners comes from the same rules, and the corners differ only in their
cells. The model writer leaves out exceptions with ``-through`` or ``-to``,
so the bounds on the two reset inputs are not in the models.

Register map: the quick-return bit
----------------------------------

CONTROL (address 0x0002) bit 0, QUICK, is the quick-return enable. In the
base revision it is reserved: it reads 0 and writes are ignored. In the
quick-return revision it reads back, is 0 after a core reset, which keeps
tail insertion, and is written only by a CONTROL write with bit 1 clear, so a
counter snapshot (bit 1 set) leaves it alone. While QUICK is 1, a deschedule
whose ``ts_req_quick`` is set puts its entry at the head of its group. A
register-port reset leaves QUICK as it is. The Interface document gives the
full behaviour.

IR drop
-------

Sign-off measures the block's own static drop at 1.90% of the supply on
VDD (13.3 mV) and 1.45% on VSS on run 21 of the base revision, with each
SRAM at its Liberty power plus 1.5 mW, fed over the M9 supply pins. The
specification's limit of 3% per rail is shared with the levels above, whose
drops add to the block's, so the top must keep its own drop to the block's
supply pins within the 1.1% that is left.

The quick-return revision takes the same drop: 1.90% (13.3 mV) on VDD and
1.45% on VSS in run 21, the same worst points as the base, since the ECO
adds 215 cells and no load of note.

Estimates
---------

The SRAM macros have a typical Liberty view only, which the constraints
derate by 10%. Every figure that rests on them is an estimate: the arcs of
the Liberty models through the SRAMs at the slow and fast corners, the
setup and hold slack of paths that start or end at an SRAM, the block's
power (75.8 mW of the 84.1 mW on run 21 is SRAM power) and the IR drop.
