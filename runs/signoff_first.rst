First whole sign-off run
========================

Run 7 is the first layout of ``wqm`` that went through the whole sign-off
run, both modes and all three corners, from ``make signoff``. It took the
RTL after its restructuring for timing (50,304 cells and 8,732 registers
after synthesis), built floorplan, placement, clock tree, routing and GDS in
about five minutes, and then ran ``signoff run signoff/wqm.toml``, the scan
shift simulation, the reset check and the clock report. The whole target
took 99 minutes.

Report
------

The verdict line and the checks that did not pass::

   FAIL  mutants      0 of 2 items passed, 2698 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   ERROR sdc          0 of 1 items passed, 5296 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
           see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 5296 s   (the same session)
   ERROR clocks       0 of 1 items passed, 5296 s   (the same session)
   ERROR constrained  0 of 1 items passed, 5296 s   (the same session)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wqm: run once with --record, and commit it
   SIGNOFF FAIL wqm (not signed off): 23 passed; failed: mutants, clocks, sdc, constrained,
   exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The other 23 checks passed, the layout ones among them: placement, macros,
grid, routing (no marker), power, ir, drc (no marker beyond the stock ones),
lvs, slack in both modes at all corners, electrical, parasitics and corners.
The scan shift simulation shifted all eight chains (1,235 flops in each of
chains 0 to 6, 87 in chain 7), the reset check found all eight control
outputs known in the 400 cycles after reset, and the clock report passed.

Failing classes
---------------

The four checks that read the constraints (clocks, sdc, constrained and
exceptions) come from one timing session a mode, which audits the SDC port
by port, in two passes over the 573 ports. At 50,000 cells it was at the
557th port of its first pass when the hour that the sign-off command gives
a session ran out. This is the size of
the design, not a fault of the constraints or of the command. The
configuration now sets a patience, which multiplies every time-out (see
the second whole run below).

The record check compares the main figures with ``runs/signoff.csv``, which
did not exist yet. The next whole run writes it with ``--record``.

The mutants check measures the testbench: 9 of 30 mutants survive, 9 of the
20 in control logic among them. It does not depend on the layout, and stays
open for the testbench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup WNS, func, slow, typical and fast corners
     - +52.2 ps at the slow corner
     - +63.5, +319.9 and +421.9 ps
   * - Setup WNS, shift, slow corner
     - not reported
     - +1,070 ps
   * - Hold WNS, func and shift, fast, typical and slow corners
     - +7.9 ps at the fast corner
     - +7.6, +14.2 and +20.4 ps
   * - Clock skew and insertion of ``clk``, slow corner
     - 
     - 32.0 ps, 275.5 to 307.6 ps
   * - Clock skew and insertion of ``clk``, fast corner
     -
     - 17.1 ps, 161.9 to 179.0 ps
   * - SRAM clock pins against the register mean, slow corner
     -
     - -9.8 to +6.6 ps
   * - Hold buffers, tree and global route
     - 973 and 614 (870 BUFx2, 717 BUFx4)
     -
   * - Standard-cell area, taps included
     - 8,957 um2, against 7,169 um2 synthesized
     - 8,720 um2 (cells alone)
   * - SLVT share
     - 8.4% of 61,272 cells
     -
   * - Power, each SRAM at its Liberty power and 1.5 mW more
     -
     - 82.4 mW (75.7 mW in the SRAMs)
   * - Static IR drop, VDD and VSS
     -
     - 1.89% and 1.44%
   * - DRC, LVS, routing markers
     - router 260, all at the notch pins
     - 0, pass, 0

The clock figures come from the clock report on sign-off's own extraction
(``make clock-report``). The standard cells grew by 1,788 um2 (25%) from
synthesis to the final layout: 237 um2 of taps, 154 um2 of clock buffers,
632 um2 of repair buffers and inverters, about 130 um2 of hold buffers, and
the scan swap and the sizing of repair for the rest.

Static IR drop
--------------

Sign-off fed each rail at its M9 pins, at the typical corner (0.7 V), with
the activity of the testbench's sustained workload and 1.5 mW on each SRAM
beyond its Liberty power. The worst drop was 13.2 mV (1.89%) on VDD and
10.0 mV (1.44%) on VSS, against the 3% limit. The grid stays as it is. The
estimate in the record on power grid sizing (2.04% and 1.47%) was close.

Second whole run
----------------

Run 9 took the RTL at the end of its restructuring (50,909 cells and 8,732
registers after synthesis) and the chains in the order of the clock tree
(see the record on scan order and hold), with ``patience = 2`` and
``--record``. A first start of its sign-off step was refused because a
stopped run of run 8 still held the output folder, so the step was run again
by hand on the same layout; the scan shift simulation, the reset check and
the clock report ran from ``make signoff`` on that layout. The report::

   FAIL  clocks       16 of 17 items passed, 7054 s
           fail pending/*: nothing fails under the pending row wqm:clocks: remove the row
   FAIL  constrained  19 of 20 items passed, 7054 s   (the same, for wqm:constrained)
   FAIL  exceptions   3 of 4 items passed, 7054 s     (the same, for wqm:exceptions)
   FAIL  sdc          21 of 22 items passed, 7054 s   (the same, for wqm:sdc)
   FAIL  record       0 of 1 items passed, 0 s        (the same, for wqm:record)
           note: 18 figures were written to runs/signoff.csv, not compared
   OPEN  mutants      0 of 2 items passed, 1535 s
   SIGNOFF FAIL wqm (not signed off): 23 passed; failed: clocks, sdc, constrained,
   exceptions, record; open: mutants

Every check of the constraints passed. Their only failing items were the
rows that run 7 had left in ``signoff/pending``, which are now removed, so
the same layout stands at SIGNOFF OPEN with the mutants of the testbench as
the one open item. The audit of the constraints took 108 of the 120 minutes
that a patience of 2 gives, so the configuration now sets 3.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 7
     - Run 9
   * - Setup WNS, func, slow, typical and fast corners
     - +63.5, +319.9, +421.9 ps
     - +82.5, +317.4, +389.5 ps
   * - Hold WNS, func and shift, fast, typical and slow corners
     - +7.6, +14.2, +20.4 ps
     - +7.2, +12.2, +20.2 ps
   * - Skew and insertion of ``clk``, slow corner
     - 32.0 ps, 275.5 to 307.6 ps
     - 18.2 ps, 269.5 to 287.7 ps
   * - Skew and insertion of ``clk``, fast corner
     - 17.1 ps, 161.9 to 179.0 ps
     - 12.7 ps, 163.8 to 176.5 ps
   * - Skew and insertion of ``reg_clk``, slow and fast corners
     - 0.6 and 0.8 ps, 93.6 and 58.9 ps
     - 0.9 and 1.3 ps, 90.8 and 54.1 ps
   * - SRAM clock pins against the register mean, slow corner
     - -9.8 to +6.6 ps
     - -5.3 to +8.5 ps
   * - Hold buffers, tree and global route
     - 973 and 614
     - 668 and 410
   * - Cell area without taps
     - 8,720 um2
     - 8,379 um2
   * - SLVT share
     - 8.4% of 61,272 cells
     - 3.5% of 57,132 cells
   * - Power and static IR drop (VDD, VSS)
     - 82.4 mW, 1.89% and 1.44%
     - 82.2 mW, 1.91% and 1.44%
   * - DRC, LVS, routing markers
     - 0, pass, 0
     - 0, pass, 0
   * - Mutants caught, all and control
     - 70% and 55%
     - 73% and 55%

The placed design of run 9 had a setup WNS of +12.6 ps by placement
estimates, and sign-off read +82.5 ps on the routed one.
