Power grid sizing
=================

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7
landings at 21.6 um, and the M8 and M9 mesh at 21.6 um whose straps are the
block's supply pins. Each SRAM has M5 straps at 2.16 um over its M4 supply
rails. The heaviest load is the twelve macros of the south-east quarter.

Estimate on the placement of run 2
----------------------------------

The drop was estimated on the placed database of run 2, fed at the M8 and M9
supply pins as sign-off feeds a block, at 0.7 V. Each SRAM was given its
Liberty power and the 1.5 mW that sign-off adds (3.86 mW each, 77 mW for the
20), and the standard cells an activity of 0.5 at the slow corner (41 mW)::

   Net              : VDD
   Total power      : 1.18e-01 W
   Worstcase IR drop: 1.43e-02 V
   Percentage drop  : 2.04 %

The worst pins are those of the links macros in the north row of the
south-east quarter. VSS read 1.47%.

.. list-table::
   :header-rows: 1

   * - Case
     - SRAM power
     - Total power
     - VDD drop
     - VSS drop
   * - Liberty only, cell activity 0.2
     - 46 mW
     - 68 mW
     - 1.22%
     - 0.87%
   * - Liberty only, cell activity 0.5
     - 47 mW
     - 88 mW
     - 1.25%
     - 1.18%
   * - Liberty and 1.5 mW a macro, cell activity 0.5
     - 77 mW
     - 118 mW
     - 2.04%
     - 1.47%

Decision
--------

The grid stays as it is, with about 1% of the 3% limit to spare on each
rail.

Not checked
-----------

The flow's own final report of run 3 reads 3.12% on VDD and 3.04% on VSS,
but it feeds the grid from its default bump pattern (140 um pitch, one bump
in three) at the slow corner's 0.63 V with Liberty power only, which is not
how the block is fed. The sign-off drop check, on the routed design with the
workload's activity, has not been run.
