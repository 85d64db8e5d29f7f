Clocking
--------

``clk`` (1.25 ns) clocks everything but the register bridge, which runs on
``reg_clk`` (10 ns). The two clocks are asynchronous. The register request
crosses into ``clk`` through a two-flop synchronizer and the acknowledge
returns through another; address, write data and read data are held stable
by the handshake and sampled only after the synchronized edge. Each reset is
synchronized in its own domain by two flops, and every other flop has a
synchronous reset, because the library's scan flops have no asynchronous
reset.

Clock gates wrap the library's integrated clock gate, with the test enable
on ``scan_en``. They gate the context rows, the class rows, the masks, the
write-buffer entries, the free map words and the counters. Synthesis keeps
every instantiated gate.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is held at 1.
There are eight scan chains: chains 0 to 6 hold the ``clk`` domain and
chain 7 the ``reg_clk`` domain, so no chain mixes clocks, and no chain ends
on a synchronizer's first stage. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. The
scan flop has only an inverted output, so a chain inverts.

Floorplan
---------

The outline is an L: a square bounding box with its north-east quarter cut
out for the packet-input buffer. The place-and-route tool takes the L as a
true six-point die. The outline was sized at RTL freeze from a starting
utilization of 52%: the synthesized standard-cell area plus 14,044.8 um2 of
macros, divided by 0.52, gave the area of the L's core, which is
(D - 2m)² - (D/2)² for a bounding box of side D and a core margin m of
2.16 um. D was rounded to a multiple of 0.54 um so that the notch corner
lands on a row boundary. The frozen netlist (50,343 cells, about 6,992 um2
by the cells' LEF sizes) gave D = 238.14 um at 51.95%.

The outline is now fixed, and its bounding box is a limit of the
specification (``die_area_um2``, at most 56,711 um2). D is 238.14 um, the
die area is 56,710.7 um2 for the bounding box and 42,533.0 um2 for the L,
and the L's core is 40,494.1 um2. The die's corners are (0, 0),
(238.14, 0), (238.14, 119.07), (119.07, 119.07), (119.07, 238.14) and
(0, 238.14). The floorplan generator keeps this side whatever the netlist,
so the starting utilization rises with the logic. The completion lane's
netlist (78,295 cells, 10,421.3 um2 of standard cells) starts at 60.42%.

The starting utilization must stay at or below 61% of the L's core. The lane
is the fullest netlist routed on this outline: it placed at 65.2%, covered
66.1% after the repair at global route, and routed with no marker beyond the
packet-input pins of the notch edge (runs lane-9 and lane-10). Its global
route already had 1.8% of the die above the router's capacity, with the
tightest gcells at 111% in the street below the group table. The ceiling is
therefore the lane's figure rounded up to the next whole percent, which
leaves about 240 um2 of cells (2% of the lane's standard-cell area). A
netlist that starts higher must first route clean on this outline before the
ceiling is raised. The floorplan check (``make floorplan-check``) takes the
die and core from the flow settings, holds the die to the frozen L and
reports the starting utilization against the ceiling.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge
     - core-fabric pins: add-work and get-work data to the north, near the
       entry store; requests and grants in the middle
   * - Inner vertical edge of the notch
     - packet-input pins, with the packet-input ingress beside them
   * - South edge
     - register port, scan, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
   * - North-west quarter
     - entry store: two mirrored pairs sharing pin channels, set back
       3.888 um from the west edge for the port registers of the 256 data pins
   * - Inner corner
     - issue, class table, group and flow pipelines, successor match
   * - South-west of the inner corner
     - context table between two columns of flow-table macros whose pins face it
   * - South-east quarter
     - group table and links: two rows of mirrored column pairs; each pair
       faces a shared channel that opens onto a street leading west to the hub

Macro pins are all on one long edge in M4, so macros are placed R0 or MY
only. Each macro has a 1.08 um halo without rows. Channels are the halo
twice plus the larger of two needs: routing (half of a pair's pins leave
lengthwise on M3, M5 and M7 at half the track density) and hold buffers
(five 0.0875 um2 buffers for every macro input at 50% density). That gives
10.8 um for the entry store, 6.912 um for the group table and 4.752 um for
the links and flow table. Channels carry soft blockages, except the gap
that the context table fills. The stacked flow-table macros keep a gap of
2.16 um, because abutted ones left markers in the routing check. The pin
orders of the core-fabric and packet-input ports are written to
``flow/pins/core_fabric.order`` and ``flow/pins/packet_input.order``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - followpins at the 0.54 um row pitch
   * - M5
     - straps 0.12 um wide at a 5.4 um pitch; over each SRAM, straps at a
       2.16 um pitch that join the macro's M4 supply pins
   * - M6
     - straps 0.288 um at a 5.4 um pitch
   * - M7
     - landings 0.544 um at a 21.6 um pitch
   * - M8, M9
     - mesh of 1.6 um straps at a 21.6 um pitch; these straps are the
       block's supply pins

Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and between M8
and M9 a pitch of 0.114 um, because the default via arrays break the
spacing rules on those layers. Signals route on M1 to M7. The grid is sized
for about 76 mW of SRAM power (each of the 20 macros at its Liberty power
plus the 1.5 mW that the limits add), 46 mW of it in the twelve macros of
the south-east quarter. An estimate of the project's own, fed at the M8 and
M9 pins, gave 2.04% of static drop on VDD and 1.47% on VSS (run record
"Power grid sizing"); the sign-off figure is in the run table.
