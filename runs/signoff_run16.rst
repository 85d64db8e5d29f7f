Sign-off of the quick-return revision, commit 3b411bc (run 16)
==============================================================

``make signoff-eco SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 3b411bc at four threads. Make rebuilt the base from synthesis to GDS
(the files of runs 12 and 15), ran the ECO stage on its routed database (the
form of run eco-5), checked the swept gates of the ``[frozen]`` table against
the stage's report, and ran the sign-off command and the own scripts on the
ECO database. The sign-off command took 1 h 55 min, most of it in the
constraint audit.

The command's verdict::

   SIGNOFF OPEN wqm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check that judges the design passed, frozen, equiv and rtl among
them, on a netlist that is equal to the patched RTL. The goals check is
open on three items, each listed in ``signoff/pending``::

   OPEN  goals        1 of 4 items passed, 0 s
           fail bench_port_ops_per_kcycle: 908.4 (at least 1000)
           fail bench_atomic_port_ops_per_kcycle: 752.6 (at least 1000)
           fail eco_cells_changed: 1520 (at most 300)

The two rates are the base's (completions share the issue slot), and the
cell count is the ECO stage's (run record "ECO stage on the run 12
database", runs eco-4 and eco-5). The record check wrote the revision's 23
figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 15)
     - Quick-return (run 16)
   * - setup, ``func``, SS, typical, FF
     - +53.8, +303.4, +364.6 ps
     - +3.8, +287.8, +362.3 ps
   * - setup, ``shift``, SS
     - +1,083.1 ps
     - +1,083.2 ps
   * - hold, both modes, FF, typical, SS
     - +8.7, +13.5, +23.8 ps
     - +8.7, +13.5, +23.8 ps
   * - static IR drop, power on the workload
     - 1.99%, 82.6 mW
     - 1.99%, 82.7 mW
   * - cells by the sign-off count, cell area
     - 50,323, 8,414.7 um2
     - 50,251, 8,481.9 um2
   * - cells added, moved, swept by the ECO
     - none
     - 1,520, 0, 727
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - bench, coverage
     - 16 items, 100%
     - 16 items, 100%

The worst setup path of the revision at SS runs into the copied cones of the
links write buffer (Timing restructuring, Quick-return ECO), which
leave 3.8 ps. Hold is unchanged, since the new cells sit on no hold-critical
path of the base. The synthesis count is that of the patched synthesis
(50,251 cells) and the cell area that of the ECO database.

Own scripts
-----------

Every own script passed on the ECO database. ``make eco-eqcheck`` proved the
ECO netlist equivalent to the patched RTL from a reset, in mode replace. All
eight scan chains shift with no wrong bit: chains 0, 3 and 6 take one new
flop each (1,236 flops, no longer inverting), the others keep 1,235, and
chain 7 keeps 87. The reset check found all 8 control outputs known in the
400 cycles after reset. The clock report gives a skew of 18.9 ps at FF and
33.7 ps at SS over the 8,648 ``clk`` registers and the 20 macro clock pins,
against 17.9 and 31.1 ps in the base, since the three new flops join
existing leaves and the tree is not rebuilt.
