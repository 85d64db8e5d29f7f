Whole sign-off of commit 34d6dca (run 10)
=========================================

``make signoff`` rebuilt the level from a clean checkout of commit 34d6dca at
eight threads, through synthesis, the layout and the GDS, and ran the
sign-off command and the project's own scripts. The layout repeats run 9:
every recorded figure matched ``signoff.csv`` exactly. The verdict line and
the mutants lines of the report::

   OPEN  mutants      0 of 2 items passed, 2281 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN wqm (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The run confirms that the stale rows of run 7 were the only cause of run 9's
FAIL verdict: with only the mutants row left in ``signoff/pending``, the
verdict is OPEN. The constraint audit (sdc, constrained, exceptions and
clocks) took 8,740 s, within the patience of three stock time-outs. Its
figures, against the specification:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
   * - setup, ``func``, SS, typical, FF
     - +82.5, +317.4, +389.5 ps
   * - setup, ``shift``, SS
     - +1,064.7 ps
   * - hold, both modes, FF, typical, SS
     - +7.2, +12.2, +20.2 ps
   * - skew of ``clk``
     - 18.2 ps
   * - static IR drop
     - 1.91% (13.4 mV)
   * - power on the workload
     - 82.2 mW, 75.7 mW of it in the SRAMs
   * - cells placed and synthesized
     - 57,132 and 50,889
   * - DRC, LVS, router
     - 0, pass, 0

The mutants stayed below the bars on this commit. The directed bench run
that followed raised them above the bars on that RTL (26 of 30, 15 of 20);
the frozen RTL's whole run is recorded separately.
