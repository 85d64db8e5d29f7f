Whole sign-off of commit 24283b7 (run 12)
=========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the level from a clean
checkout of commit 24283b7, the frozen RTL, at eight threads: synthesis, the
layout, the GDS, the sign-off command and the project's own scripts. The
layout repeats run 11 exactly (the same slacks to the femtosecond). The
command's lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  macros       15 of 15 items passed, 288 s
   PASS  crossings    8 of 8 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 706 s
   PASS  electrical   13 of 13 items passed, 732 s
   PASS  parasitics   3 of 3 items passed, 735 s
   PASS  slack        36 of 36 items passed, 739 s
   PASS  corners      11 of 11 items passed, 739 s
   PASS  gatesim      24 of 24 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 1204 s
   PASS  power        4 of 4 items passed, 1225 s
   PASS  ir           2 of 2 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 1622 s
   PASS  constrained  19 of 19 items passed, 6616 s
   PASS  clocks       16 of 16 items passed, 6616 s
   PASS  exceptions   3 of 3 items passed, 6616 s
   PASS  sdc          21 of 21 items passed, 6617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``signoff.csv`` by this run rather than
compared, so later runs are compared against them. Against run 10 (commit
34d6dca, before the class-move fix):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - cells by synthesis (sign-off count)
     - 50,889
     - 50,323
   * - setup, ``func``, SS, typical, FF
     - +82.5, +317.4, +389.5 ps
     - +53.8, +303.4, +364.6 ps
   * - setup, ``shift``, SS
     - +1,064.7 ps
     - +1,083.1 ps
   * - hold, both modes, FF, typical, SS
     - +7.2, +12.2, +20.2 ps
     - +8.7, +13.5, +23.8 ps
   * - skew of ``clk`` (sign-off)
     - 18.2 ps
     - 31.1 ps
   * - static IR drop
     - 1.91% (13.4 mV)
     - 1.99% (13.9 mV)
   * - power on the workload
     - 82.2 mW
     - 82.6 mW
   * - mutants, all and control
     - 22 of 30, 11 of 20
     - 26 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 100%, 100%
   * - constraint audit
     - 8,740 s
     - 6,617 s

The own scripts: all eight scan chains shift (1,235 flops in each of chains
0 to 6, 87 in chain 7), the eight control outputs are known in all 400
cycles after reset, and the clock report gives a skew of 17.9 ps at FF and
31.1 ps at SS over the 8,645 ``clk`` registers and the 20 macro clock pins
(``reg_clk`` 2.4 and 1.7 ps).

Not measured by the command and still missed: port operations alone reach
908.4 per 1,000 conflict-free cycles on the workload and 752.6 on atomic
flows (``port_rate`` in ``signoff/pending``).
