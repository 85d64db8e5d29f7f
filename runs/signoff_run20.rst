Release run of the quick-return revision, commit 46c5c7f (run 20)
==================================================================

``make signoff-eco TOOL_THREADS=4 ECO_SIGNOFF_FLAGS="--release -j 8"`` ran
from a clean checkout of commit 46c5c7f into an empty build folder on a
machine that had not built the project before. It rebuilt the base from
synthesis to GDS, ran the ECO stage on the base's routed database, and then
ran the sign-off command on ``wqm_eco`` at the release bars, which compare
every recorded figure with the revision's row in ``runs/signoff.csv``
(written by run 19) and allow nothing pending. The project's own scripts
followed. The whole run took 3 h 3 min: 15 minutes from synthesis through
the ECO stage, 2 h 31 min for the sign-off run, and 23 minutes for the own
scripts. In the sign-off run the constraint audit of both modes took 2 h 10
min, and was the only check still at work for the last 1 h 37 min.

RTL, constraints, bench and layout scripts are those of release 1.0
(commit 2526a6d); the commits between change only records and documents.

The verdict::

   SIGNOFF PASS wqm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report holds ``"release": true``. The record and goal checks::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s

Every recorded figure equals run 19's, except the cell area, which reads
12,633 um2 against 12,634 um2 recorded (within 253). Among them::

   setup_slack_ns: 0.042624, recorded as 0.042624 (within 0.025)
   hold_slack_ns: 0.009991, recorded as 0.009991 (within 0.025)
   eco_cells_changed: 169, recorded as 169 (within 3.38)
   bench_port_ops_per_kcycle: 1000, recorded as 1000 (within 20)

The other checks passed as in run 19, with the same notes: the bench's runs
took 56 s together (over the command's 40 s note), the DRC deck ran on 116
of the 576 windows, SRAM-path slacks, power and IR drop are estimates from
typical-only SRAM views, and the mutant survivors are 5, 16 and 23 in the
draw over all modules and 101 and 103 in control logic.

Both revisions have now passed at the release bars: the base in run 19 and
the revision in this run.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - equivalence of the ECO's netlist with the patched RTL (``make
       eco-eqcheck``)
     - equivalent (exit 0), registers not paired one to one, scan enable
       held at 0, from a reset
   * - scan shift
     - all eight chains shift, 1,371 to 1,373 flops in chains 0 to 6 and 87
       in chain 7, no wrong bit
   * - reset check
     - 8 of 8 control outputs known in the 400 cycles after reset
   * - clock report
     - ``clk`` 9,604 registers, skew 27.4 ps at FF and 45.1 ps at SS;
       ``reg_clk`` 1.8 and 1.1 ps; 6 of 6

Layout files
------------

The SHA-256 sums of this run's results, for later runs to compare with:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - base ``6_final.def``
     - ``d8cc9d60636792ed9359b27b6ca2bf6dded0f8f409b9b426f7be1602efda72a6``
   * - base ``6_final.gds``
     - ``2e7115ef214f506e52380f99bc7ac1621eb8e1aabfb67f0f6ed6c8aff4e7c04b``
   * - base ``6_final.v``
     - ``2db1cf1fb463c8482c4b939d61fbcb26465c67cb3c900335b718923463693b89``
   * - ECO ``6_final.def``
     - ``083422d5f1bbc763e3bcb6b5cc0c2f2ac519d9fd7adf967c0e4cae136bf6a029``
   * - ECO ``6_final.gds``
     - ``3ad7c56e00028c69e636e34d2e06dbb77fa809b6d5fe81d002169757dc1c5dca``
   * - ECO ``6_final.v``
     - ``755f877635ab5eefaaa172b5e1ff89bd68a6ce6f2e3e77d8aaef699be3e1f05e``

Run 19's files were on another machine and were not kept, so these sums
were not compared with them; the record check's figures are the
comparison that was made.
