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

Decision
--------

The die stays a true L, so the abstract that chip integration receives has
the notch free for the packet-input buffer. The 260 router markers at the
notch pins are expected in every run and are not counted as routing faults of
the design. The bounding-box fallback, with hard placement blockages and
routing obstructions over the notch, was not needed and was not tried.

Not checked
-----------

The GDS of an L die has not been through the DRC and LVS decks yet, and no
LEF abstract of the L has been written or read back by a parent.
