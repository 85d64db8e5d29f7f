Stacked flow-table macros
=========================

The four flow-table macros stand in two columns of two on either side of the
context table. In run 1 the two macros of each column abutted, the lower one's
top edge on the upper one's bottom edge.

Cause
-----

The lowest pin of the upper macro (``rd_out[0]``, 0.048 um above its edge) is
reached on M4, and the wire to it came within 0.048 um of the lower macro,
whose obstruction covers M1 to M4 up to its edge. The router left the fault,
and the sign-off routing check saw it as spacing faults and a short to the
lower macro's VSS rail::

   fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _010707_ and inst:u_flow.g_bank[2].u_table_bank.u_macro at 91.724 72.504 um, _010739_ and inst:u_flow.g_bank[3].u_table_bank.u_macro at 108.469 72.504 um
   fail rules/Short/M4: 2 in .../routing/violations.txt: VSS and _010739_ at 108.493 72.540 um, _010739_ and inst:u_flow.g_bank[1].u_table_bank.u_macro at 108.481 72.540 um
   fail shorts: 1 shorts: VSS to _010739_ on M4 at 108.493 72.540 um

Fix
---

The floorplan keeps a gap of two halos, rounded up to the 2.16 um macro step,
between stacked macros. No row fits in it, so it holds only wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Gap
     - Router markers at the flow table
     - Sign-off routing markers at the flow table
   * - 1
     - 0
     - 4
     - 4 and 1 short
   * - 2
     - 2.16 um
     - 0
     - 0

The sign-off routing check of run 2 is the one listed in the table of runs.
No other macros are stacked: the entry store stands in one row, and the two
rows of the south-east quarter are parted by the street between them.
