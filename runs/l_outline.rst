L outline
=========

The block is a square less its north-east quarter, where the packet-input
buffer sits. The place-and-route tool was given the L itself as a six-point
die polygon and a core polygon inset by 2.16 um, rather than the bounding box
with blockages over the notch.

What was seen
-------------

The floorplan step of run 1 took the polygon in its polygon mode and built
874 rows, each cut to the L. Tap cells, the power grid, placement, the clock
tree and global routing then ran without a notch-specific setting.
``place_pin`` puts a pin on the inner vertical edge of the notch at the given
location. With ``-force_to_die_boundary`` it moved such a pin to the outer
east edge of the bounding box instead, so the pin script gives every location
and never asks for that snap.

The detailed router marks each of the 130 packet-input pins twice on M4, as
an end-of-line spacing fault and as a short, both against the region outside
the die at x = 119.88 um. These 260 markers stay after its last round, in
every run.

The sign-off routing check, which runs the router's checker afresh and then
traces opens, shorts and wires outside the die, found none of these on run 1.
Its only markers there came from the stacked flow-table macros, which the
record on stacked flow-table macros covers::

   fail rules/Metal_Spacing/M4: 2 ... u_flow.g_bank[2].u_table_bank.u_macro at 91.724 72.504 um
   fail rules/Short/M4: 2 ... VSS and _010739_ at 108.493 72.540 um

On runs 2 and 3 it passed all six of its items.

.. list-table::
   :header-rows: 1

   * - Checker
     - Markers at the notch pins
     - Other markers
   * - Router, run 1
     - 260
     - 4
   * - Sign-off routing check, run 1
     - 0
     - 4 and 1 short
   * - Router, runs 2 and 3
     - 260
     - 0
   * - Sign-off routing check, runs 2 and 3
     - 0
     - 0

Cause of the notch markers
--------------------------

Each packet-input pin is an M4 shape of 0.24 by 0.024 um whose east end lies
on the notch edge at x = 119.07 um, in the same way as each core-fabric pin
ends on the west edge at x = 0. The router counts the notch, which is inside
the bounding box but outside the die, as an obstruction, and its log says
that no wire can mend the 260 markers (``tools/logs/router_notch.txt``).
Outside the bounding box it models nothing, so the west-edge pins carry no
marker. Against the notch obstruction each pin
end touches (the short, a marker 2 nm wide centred on x = 119.07 um) and lies
within the end-of-line spacing of 0.04 um.

Run 13 repeated the layout from the same netlist as run 12, with the
packet-input pins drawn 0.048 um back from the notch edge. The 260 markers
became 130 metal spacing markers, one over the 0.048 um gap at each pin,
because the router holds the notch to the spacing of wide metal (0.072 um on
M4 in the technology LEF). The markers therefore follow the distance of a pin
from the outside of the die as they would from a wide shape, and they come
from how the router models the outside of a polygon die, not from the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin end
     - Router markers at the notch pins
     - Other router markers
   * - 12
     - on the notch edge
     - 130 end-of-line spacing, 130 shorts
     - 0
   * - 13
     - 0.048 um inside the die
     - 130 metal spacing
     - 0

The sign-off checks of run 12 see legal shapes. The routing check ran
OpenROAD's own detailed-route checker afresh over the whole die and found no
marker (``rules: 0 violations``). The DRC deck ran on 116 of the 576
windows of the GDS, and windows 42, 75 and 78 held 32 of the pins (y = 123.8
to 149.1 um). No marker of the deck touches an M4 pin
shape there. The nearest markers are three of ``V5.M6.AUX.2``, a rule that
stock blocks break too and that the command does not judge, on the wiring
above pins at y = 123.8, 124.5 and 133.7 um.

Decision
--------

The die stays a true L, so the abstract that chip integration receives has
the notch free for the packet-input buffer. The pins stay on the notch edge,
because a pin drawn back from the edge would have to be reached through the
block's own area and would leave the pin side of the floorplan. The 260
router markers at the notch pins are the router's model of the outside of
the die and are not counted as routing faults of the design. The shapes of
the packet-input unit that abut the notch edge must keep the M4 spacing
rules to these pin ends, as any abutting block must on every edge. The
bounding-box fallback, with hard placement blockages and routing
obstructions over the notch, was not needed and was not tried.

Not checked
-----------

The GDS of the L has been through the sign-off DRC deck and LVS since run 7,
last in run 12, which passed both. The deck runs on a drawn sample of
windows (116 of 576 in run 12), and LVS traces metal only, since the kit has
no LVS deck. No LEF abstract of the L has been written or read back by a
parent.
