Whole sign-off of both revisions, commit ae2f1be (run 14)
=========================================================

``make signoff`` rebuilt both levels from a clean checkout of commit
ae2f1be at four threads: the base from synthesis to GDS, then the ECO stage
of the quick-return revision on the base's routed database (the form of run
eco-1), and the sign-off command on each level side by side. The base RTL,
constraints and layout scripts are those of run 12, and the limits are the
current ones, with the two port-rate goals and the die area.

The command's verdicts::

   SIGNOFF FAIL wqm (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL wqm_eco (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl, power, ir, record; open: equiv, goals; not applicable: antenna, rebuilt, levels, faults

Base
----

Every check that judges the design passed, and the layout repeats run 12
exactly. The goals check is open on the two port-rate goals (908.4 and
752.6 against 1,000) and passes the die area (56,710.7 um2 against at most
56,711). The record check failed on one item only::

   FAIL  record       21 of 22 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_atomic_raw_port_ops_per_kcycle, bench_raw_port_ops_per_kcycle

The testbench gained the raw port rates after run 12 wrote the record, so
the record has no row for them. The other 21 figures lie within 2% of run
12. The item stands in ``signoff/pending`` until the next whole run with
``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - setup, ``func``, SS, typical, FF
     - +53.8, +303.4, +364.6 ps
     - +53.8, +303.4, +364.6 ps
   * - hold, both modes, FF, typical, SS
     - +8.7, +13.5, +23.8 ps
     - +8.7, +13.5, +23.8 ps
   * - static IR drop, power
     - 1.99%, 82.6 mW
     - 1.99%, 82.6 mW
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 27 of 30, 15 of 20 (ready-link case)
   * - port operations, workload and atomic flows
     - 908.4, 752.6
     - 908.4, 752.6; raw 877.7 and 750.0
   * - constraint audit
     - 6,617 s
     - 7,445 s

Quick-return revision
---------------------

The ECO stage added 247 cells and moved none (goal at most 300, met), and
the frozen check passed: pins, pin order, outline, clock tree, placement and
the grid layers V7 to M9 are those of the base, with the three new flops and
the 33 swept gates as the listed exceptions. Timing of the ECO database with
sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, typical, FF
     - Hold FF, typical, SS
   * - ``func``
     - +51.0, +302.4, +364.7 ps
     - +8.7, +13.5, +23.8 ps
   * - ``shift``
     - +1,083.1 ps at SS
     - as ``func``

The netlist is not correct. The equiv check finds 382 of 8,735 registers
whose next state differs from the patched synthesis, and the rtl check 375
against the patched RTL (``u_csr.core_rdata[0]`` and the links write
buffer's entries among them). The final netlist fails every bench run with
wrong descriptors, so gatesim fails and power and IR drop have no activity.
The cause lies in the ECO stage's compare, which paired nets by random
patterns that never meet the rare conditions of the change
(``runs/eco_trial.rst``, run eco-3). The stage has since been changed to
prove each plan and to stop rather than write an unproved database, and
that proof does not converge yet.

The bench, coverage and mutants checks failed for another reason. The
revision's configuration took the base testbench, whose registers run
expects CONTROL bit 0 to read 0::

   fail run/test=registers: BENCH FAIL CONTROL quick-return bit is reserved: register 0002 reads 00000001, expected 00000000 (cycle 871)

Commit 5b870ab gives the revision its own testbench (``tb/`` with the
quick-return patch applied to a copy). With it the bench check passes all 16
items on the patched RTL, run alone with ``--only bench``. Coverage and
mutants were not run again.

The record check has no row for ``wqm_eco``, which only a whole run of a
correct ECO database with ``--record`` can write.

Own scripts
-----------

On the base, every own script passed as in run 12: all eight scan chains
shift (1,235 flops in each of chains 0 to 6, 87 in chain 7), the eight
control outputs are known in all 400 cycles after reset, and the clock
report gives a skew of 17.9 ps at FF and 31.1 ps at SS over the 8,645
``clk`` registers and the 20 macro clock pins.

Not checked
-----------

On the quick-return revision, the own equivalence proof of the ECO netlist
was still searching (660 of its 1,800 s) when this record was written, and
the scan shift, reset and clock scripts on the ECO database, which follow it,
had not started. The run was stopped there, so they have no result.
