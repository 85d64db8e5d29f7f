Sign-off of the base with the record, commit 2a04731 (run 15)
=============================================================

``make signoff-base SIGNOFF_FLAGS=--record`` rebuilt the base level from a
clean checkout of commit 2a04731 at four threads, from synthesis to GDS, and
ran the sign-off command and the own scripts on it. The RTL, constraints and
layout scripts are those of runs 12 and 14, and the limits are the current
ones. The layout took about three minutes and the sign-off command 1 h 52 min,
most of it in the constraint audit (``exceptions``, ``constrained``,
``clocks`` and ``sdc`` ended at 6,700 s; every other check by 2,103 s).

The command's verdict::

   SIGNOFF FAIL wqm (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The layout and every figure repeat run 12. Synthesis gave the same 50,343
cells (50,323 by the sign-off count), and the setup, hold, IR drop, power
and mutant figures are those of run 14. The goals check stays open on the
two port rates only::

   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_port_ops_per_kcycle: 908.4 (at least 1000)
           fail bench_atomic_port_ops_per_kcycle: 752.6 (at least 1000)

``--record`` wrote the run's 22 figures into ``runs/signoff.csv``, the two
raw port rates (877.7 and 750.0) among them, and the record check then
failed only because its pending row had nothing left to excuse::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/listed: nothing fails under the pending row wqm:record:listed: remove the row
           note: 22 figures were written to runs/signoff.csv, not compared

The row is removed with this record, so the base now fails on the two rate
goals alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
   * - setup, ``func``, worst of SS, typical and FF
     - +53.8 ps (``setup_slack_ns`` 0.053794)
   * - hold, both modes, worst of all corners
     - +8.7 ps (``hold_slack_ns`` 0.008701)
   * - power on the sustained workload
     - 82.6 mW
   * - mutants, all and control
     - 27 of 30, 15 of 20 (survivors 15, 18 and 24; 90, 94, 96, 99 and 102)
   * - port operations, workload and atomic flows
     - 908.4 and 752.6; raw 877.7 and 750.0
   * - cells by the sign-off count, timed end points
     - 50,323; 38,130

Own scripts
-----------

All eight scan chains shift (1,235 flops in each of chains 0 to 6, 87 in
chain 7, no wrong bit), the reset check passed all 8 control outputs, and
the clock report gives a skew of 17.9 ps at FF and 31.1 ps at SS over the
8,645 ``clk`` registers and the 20 macro clock pins, as in run 12. The make
target ends in an error because the sign-off command failed, as it should.
