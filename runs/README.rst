Runs
====

Each row is one layout run of the ``wqm`` block. Slacks are the flow's own
figures after global routing (setup at the slow corner, hold at the fast
corner), not sign-off figures. Area is the placed instance area, macros
included, and the share of the bounding core. The DRC column counts the
router's own markers, and the sign-off routing check where it was run.
In every run with pins on the notch edge the router's count holds 260
markers at those pins, which come from its model of the outside of the die
(record "L outline"). Slacks of paths that start or end at an SRAM macro, in
this table and in the records, are estimates, because the macros have only
a typical timing view, which every corner takes with a 10% derate instead of
5%.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC count
     - Area
   * - 1
     - route
     - -65.1
     - -7,063
     - +7.8 ps, 16,911 hold buffers, repair stopped at its buffer limit after the tree
     - 152 tracks on 150 gcell edges
     - router 264, sign-off 4 and 1 short
     - 24,483 um2, 44%
   * - 2
     - route
     - -106.1
     - -21,204
     - +2.2 ps, 12,659 hold buffers
     - 236 tracks on 227 gcell edges
     - router 260, sign-off 0
     - 24,115 um2, 44%
   * - 3
     - GDS
     - -110.8
     - -20,833
     - +2.8 ps, 6,550 hold buffers
     - 266 tracks on 255 gcell edges
     - router 260, sign-off 0
     - 23,533 um2, 42%
   * - 4
     - clock tree
     - +31.0 after the tree
     - 0
     - +10.0 ps after the tree, 4,197 hold buffers
     - not routed
     - not routed
     - 22,896 um2, 42%
   * - 5
     - clock tree
     - -63.2 after the tree
     - -931
     - +10.0 ps after the tree, 2,802 hold buffers
     - not routed
     - not routed
     - not recorded
   * - 6
     - GDS
     - +10.2
     - 0
     - +10.1 ps, 994 and 695 hold buffers
     - 77 tracks on 76 gcell edges
     - router 260, sign-off not run
     - 22,597 um2, 42%
   * - 7
     - GDS, whole sign-off
     - +23.7
     - 0
     - +10.0 ps, 973 and 614 hold buffers
     - 1,123 tracks on 1,097 gcell edges
     - router 260, sign-off 0
     - 23,002 um2, 42%
   * - 8
     - GDS, sign-off stopped
     - +29.0
     - 0
     - +10.1 ps, 971 and 564 hold buffers
     - 51 tracks on 50 gcell edges
     - router 260, sign-off not run
     - 22,647 um2, 41%
   * - 9
     - GDS, whole sign-off
     - +51.2
     - 0
     - +10.1 ps, 668 and 410 hold buffers
     - 55 tracks on 55 gcell edges
     - router 260, sign-off 0
     - 22,661 um2, 41%
   * - 10
     - GDS, whole sign-off
     - +51.2
     - 0
     - +10.1 ps, 668 and 410 hold buffers
     - 63 tracks on 63 gcell edges
     - router 260, sign-off 0
     - 22,661 um2, 41%
   * - 11
     - GDS, sign-off slack, electrical and clocks
     - +28.5
     - 0
     - +10.2 ps, 995 and 739 hold buffers
     - 117 tracks on 112 gcell edges
     - router 260, sign-off not run
     - 22,696 um2, 42%
   * - 12
     - GDS, whole sign-off, SIGNOFF PASS
     - +28.5
     - 0
     - +10.2 ps, 995 and 739 hold buffers
     - 117 tracks on 112 gcell edges
     - router 260, sign-off 0
     - 22,696 um2, 42%
   * - 13
     - route, pin trial
     - +22.7
     - 0
     - +10.0 ps, 952 and 307 hold buffers
     - 75 tracks on 74 gcell edges
     - router 130, sign-off not run
     - 22,685 um2, 41%
   * - 14
     - GDS and ECO, whole sign-off of both levels, SIGNOFF FAIL (base: record only; ECO: equiv)
     - +28.5
     - 0
     - +10.2 ps, 995 and 739 hold buffers
     - 117 tracks on 112 gcell edges
     - router 260, sign-off 0
     - 22,696 um2, 42%; ECO 247 cells added, none moved
   * - 15
     - GDS, whole sign-off of the base, SIGNOFF FAIL (record: the pending row left; goals open)
     - +28.5
     - 0
     - +10.2 ps, 995 and 739 hold buffers
     - 117 tracks on 112 gcell edges
     - router 260, sign-off 0
     - 22,696 um2, 42%
   * - 16
     - ECO level of make signoff from commit 3b411bc (base rebuilt, ECO as eco-5), SIGNOFF OPEN (goals only)
     - +28.5 (base)
     - 0
     - +10.2 ps (base); ECO 2 hold buffers
     - 477 tracks after the ECO's first incremental pass, rerouted
     - router 260, sign-off 0
     - 22,763 um2, 42%; 1,520 cells added, none moved, 727 swept; sign-off setup +3.8 ps, hold +8.7 ps
   * - lane-11
     - GDS, sign-off slack and corners pass
     - +25.6
     - 0
     - +18.0 ps, 3,617 and 346 hold buffers
     - 1,299 tracks on 1,270 gcell edges
     - router 260, sign-off not run
     - 26,910 um2, 49%; sign-off setup +43.1 ps at SS, hold +9.8 ps at FF
   * - 22
     - GDS and the ECO, ``make signoff`` of both levels with ``--release`` from a clean checkout of 2d4b35f (release 1.1), SIGNOFF PASS for ``wqm`` and ``wqm_eco`` at the release bars
     - as run 21
     - 0
     - as run 21
     - as run 21
     - router 260, sign-off 0 (both)
     - the layouts of run 21 byte for byte; record 24 of 24 (base) and 25 of 25 (ECO)
   * - 21
     - GDS and the ECO, ``make signoff`` of both levels with ``--record`` from a clean checkout of df97003 (the repaired RTL), SIGNOFF PASS for ``wqm`` and ``wqm_eco``
     - +22.7 (base); +35.7 after routing (base and ECO)
     - 0
     - +18.0 ps at global route (base); +12.3 ps (base) and +12.1 ps, 2 hold buffers (ECO) after routing
     - 627 tracks on 618 gcell edges at global route, cleared by the router
     - router 260, sign-off 0 (both)
     - 26,900 um2, 49% (base); sign-off setup +45.0 ps at SS and hold +7.8 and +6.5 ps at FF; 215 cells added by the ECO, none moved
   * - 20
     - GDS and the ECO, ``make signoff-eco`` with ``--release`` from a clean checkout of 46c5c7f, SIGNOFF PASS for ``wqm_eco`` at the release bars
     - +25.6 (base); +31.5 (ECO)
     - 0
     - +18.0 ps (base); +14.1 ps, 3 hold buffers (ECO)
     - as run 19
     - router 260, sign-off 0
     - the record's figures of run 19 within 2% (25 of 25, every figure equal but the cell area, 12,633 against 12,634 um2)
   * - 19
     - GDS and the ECO, ``make signoff`` of both levels from a clean checkout of 2526a6d (release 1.0), SIGNOFF PASS for ``wqm`` (at the release bars) and ``wqm_eco``
     - +25.6 (base); +31.5 (ECO)
     - 0
     - +18.0 ps (base); +14.1 ps, 3 hold buffers (ECO)
     - as run 17; the ECO rerouted incrementally
     - router 260, sign-off 0 (both)
     - the layouts of run 17 and eco-10, byte for byte; sign-off setup +43.1 and +42.6 ps at SS, hold +9.8 and +10.0 ps at FF; 169 cells added, none moved
   * - 18
     - GDS and the ECO, ``make signoff`` from a clean checkout of 490998f, stopped after 22 minutes
     - as run 17
     - as run 17
     - as run 17
     - as run 17
     - as run 17
     - the ECO level stopped at the frozen-list check, which had started beside the ECO stage; the base's sign-off run was stopped with it
   * - 17
     - GDS, whole sign-off of the completion lane from a clean checkout of 337b8c9, SIGNOFF PASS
     - +25.6
     - 0
     - +18.0 ps, 3,617 and 346 hold buffers
     - 1,299 tracks on 1,270 gcell edges
     - router 260, sign-off 0
     - 26,910 um2, 49%; the layout of lane-11; sign-off setup +43.1 ps at SS, hold +9.8 ps at FF
   * - eco-trial-1
     - ECO to GDS on run 12, trial patch
     - +19.4
     - 0
     - +7.4 ps
     - 28 tracks after the first incremental pass, rerouted
     - router 260
     - 22,732 um2, 42%; 466 cells added, 64 removed
   * - eco-trial-2
     - ECO to GDS on run 12, trial patch
     - +28.3
     - 0
     - +7.4 ps
     - 28 tracks after the first incremental pass, rerouted
     - router 260
     - 22,713 um2, 42%; 211 cells added, 28 removed
   * - eco-1
     - ECO to GDS on run 12, ``eco/quick_return.patch``, rectification; sign-off frozen, parasitics and slack pass, equiv fails (382 registers)
     - +38.5
     - 0
     - +7.4 ps, 2 hold buffers
     - 37 tracks after the first incremental pass, rerouted
     - router 260
     - 22,716 um2, 42%; 247 cells added, 33 removed, none moved; sign-off setup +51.0 ps, hold +8.7 ps
   * - eco-2
     - ECO to GDS on run 12, ``eco/quick_return.patch``, cones copied whole
     - +35.7
     - 0
     - +7.4 ps, 2 hold buffers
     - not recorded
     - router 260
     - 22,723 um2, 42%; 442 cells added (goal 300 missed), 139 removed, none moved; sign-off equiv fails (382 registers)
   * - eco-3
     - ECO on run 12, ``eco/quick_return.patch``, each plan proved against the patched synthesis; stopped in the compare after 12 rounds with 4 points apart
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - no database; 637 gates in the last plan
   * - eco-4
     - ECO to GDS on the base, each reused net proved and each plan swept; sign-off equiv, rtl and slack pass, frozen fails (12 cells moved, swept gates not listed)
     - -12.2
     - -32
     - +7.4 ps, 3 hold buffers
     - 477 tracks after the first incremental pass, rerouted
     - router 260
     - 1,411 cells added, 727 removed, 12 moved; sign-off setup +0.4 ps, hold +8.7 ps
   * - eco-5
     - ECO to GDS on the base, as eco-4 with unchanged cells locked through repair and a 20 ps setup margin; sign-off frozen, equiv and slack pass
     - -9.1
     - -29
     - +7.4 ps, 2 hold buffers
     - 477 tracks after the first incremental pass, rerouted
     - router 260
     - 22,763 um2, 42%; 1,520 cells added (goal 300 missed), 727 removed, none moved; sign-off setup +3.8 ps, hold +8.7 ps
   * - eco-6
     - ECO on lane-11, 63 registers renamed, proved in two rounds; route not closed, no GDS
     - -153.7 after repair
     - -49,194 after repair
     - 3 hold buffers
     - 19,139 tracks above the start after the incremental pass
     - router 53,100 (20,630 shorts)
     - 3,213 cells added (goal 300 missed), 1,980 removed, none moved
   * - eco-min-1
     - ECO to GDS on a lane base with the cut option (63 registers renamed), proved in one round; sign-off equiv, rtl and corners pass, slack fails
     - -45.7
     - -4,461
     - +7.2 ps, 3 hold buffers
     - rerouted incrementally
     - router 260
     - 311 cells added (goal 300 missed), 137 removed, none moved; sign-off setup -25.9 ps, hold +3.2 ps
   * - eco-7
     - ECO to GDS on the base of run 17 with the cut option and the quick bit's own register, proved in one round; sign-off not run
     - -34.9
     - -1,935
     - +13.6 ps, 3 hold buffers
     - rerouted incrementally
     - router 260
     - 309 cells added (goal 300 missed), 133 removed, none moved
   * - eco-8
     - ECO to GDS on run 17 (lane-11) with the cut option, link row and next entry staged as one gate a polarity, proved in one round
     - -31.6
     - -1,472
     - +13.6 ps
     - not recorded
     - router 260
     - 349 cells added (goal 300 missed), 129 removed, none moved; sign-off setup -12.4 ps (func, SS), hold +9.8 ps
   * - eco-9
     - ECO to GDS on run 17 (lane-11) with the cut option, the quick bit alone as the link row's select, proved in one round
     - +36.4
     - 0
     - +13.7 ps, 2 hold buffers
     - rerouted incrementally
     - router 260
     - 209 cells added, 126 removed, none moved; equivalent to the patched RTL, scan chain 0 broken at the tag bit
   * - eco-10
     - as eco-9, with scan inputs left on their routed nets, proved in one round
     - +31.5
     - 0
     - +14.1 ps, 3 hold buffers
     - rerouted incrementally
     - router 260
     - 169 cells added (goal 300 met), 126 removed, none moved; all eight chains shift; sign-off lock, frozen, equiv, rtl, slack and corners pass, setup +42.6 ps, hold +10.0 ps
   * - lef-readback-1
     - LEF abstracts of run 12 and eco-1 read back
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - the notch free on every layer
   * - lef-readback-2
     - LEF abstracts of the base and eco-5 read back (``make handoff``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - the notch free on every layer
   * - lef-readback-3
     - LEF abstract of lane-11 read back (``make handoff-wqm``); the ECO revision not written
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - the notch free on every layer
   * - lef-readback-4
     - LEF abstracts of run 17's base and eco-10 read back, every view of both written (``make handoff-wqm_eco handoff-wqm``)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - the notch free on every layer
   * - handoff-19
     - ``make handoff`` on the build of run 19: every view of both revisions, LEF abstracts read back
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - the notch free on every layer; the views equal those of lef-readback-4
   * - ci-1582e29
     - placement, CI from a clean checkout, seven steps passed
     - +87.5
     - 0
     - +0.5 ps with ideal clocks
     - not routed
     - not routed
     - as ci-065ef62
   * - ci-7f51257
     - placement, CI from a clean checkout, seven steps passed
     - +87.5
     - 0
     - +0.5 ps with ideal clocks
     - not routed
     - not routed
     - as ci-065ef62
   * - ci-065ef62
     - placement, CI from a clean checkout, seven steps passed
     - +87.5
     - 0
     - +0.5 ps with ideal clocks
     - not routed
     - not routed
     - 26,413 um2 placed, 48%; 60.42% starting utilization; SLVT 21.9%
   * - ci-lane-11
     - placement, CI's layout steps
     - +87.5
     - 0
     - +0.5 ps with ideal clocks
     - not routed
     - not routed
     - 26,413 um2 placed, 48%; 60.42% starting utilization; SLVT 21.9%
   * - ci-01b8414
     - placement
     - +14.3
     - 0
     - +0.1 ps with ideal clocks
     - not routed
     - not routed
     - the frozen RTL, as ci-24283b7
   * - ci-6dbef54
     - placement
     - +14.3
     - 0
     - +0.1 ps with ideal clocks
     - not routed
     - not routed
     - the frozen RTL, as ci-24283b7
   * - ci-bc444a2
     - placement
     - +14.3
     - 0
     - +0.1 ps with ideal clocks
     - not routed
     - not routed
     - the frozen RTL, as ci-24283b7
   * - ci-ceb7cc4
     - placement
     - +14.3
     - 0
     - +0.1 ps with ideal clocks
     - not routed
     - not routed
     - the frozen RTL, as ci-24283b7
   * - ci-24283b7
     - placement
     - +14.3
     - 0
     - +0.1 ps with ideal clocks
     - not routed
     - not routed
     - 22,321 um2 placed, 51.95% starting utilization
   * - ci-4de5f9d
     - placement
     - +12.6
     - 0
     - +1.4 ps with ideal clocks
     - not routed
     - not routed
     - 22,361 um2 placed, 52.04% starting utilization

Run ci-01b8414 is ``.ci/run`` with an empty home on a clean checkout of
commit 01b8414, the records of runs 15 and 16: seven steps passed in about
eight minutes, with an SLVT share of 14.8%. Later commits change only
records and documents. Run ci-6dbef54 is ``.ci/run`` with an empty home on a clean checkout of
commit 6dbef54, with the ECO stage of run eco-5: seven steps passed in about
thirteen minutes, with an SLVT share of 14.8% of the placed cells. Later
commits change only records and documents. Run ci-bc444a2 is ``.ci/run`` with an empty home on a clean checkout of
commit bc444a2, with the bench's ready-link case and the quick-return
revision's files: seven steps passed in about seven minutes. Later commits
change only records, documents and ``signoff/pending``. Run ci-ceb7cc4 is ``.ci/run`` on a clean checkout of commit ceb7cc4, which
changes only the testbench after run 12: seven steps passed in about ten
minutes, mutants 26 of 30 and 15 of 20, coverage 100%. Run ci-24283b7 is ``.ci/run`` on a clean checkout of commit 24283b7, the
frozen RTL (50,343 cells): seven steps passed in about ten minutes, with
coverage at 100% of lines and branches, mutants 26 of 30 and 15 of 20, and
an SLVT share of 14.8% of the placed cells. Run ci-4de5f9d is ``.ci/run`` on a clean checkout of commit 4de5f9d, the
final RTL of the timing restructuring (50,909 cells, 8,732 registers,
``NUM_CLASSES`` 20). Its placement slack repeats the last run of the
restructuring notes (P9). The whole sign-off run has not yet been made on
this RTL.

Run eco-6 is ``make eco`` on the database of lane-11 (record "ECO stage on
the run 12 database"): the compare and its proof passed, and the layout of
the ECO failed at the incremental route. Run lef-readback-3 is ``make
handoff-wqm`` on lane-11. Run lane-11 is ``make gds`` at four threads on the
completion lane's RTL (78,295 cells and 9,688 registers at synthesis, 60.42%
starting utilization), with the flow's hold margin raised from 10 to 18 ps.
Its sign-off figures come from ``signoff run --only slack,corners`` on its
GDS (Timing restructuring, section Hold margin). Run ci-lane-11 is CI's five
layout steps (``make ci-place ci-eqcheck ci-early ci-floorplan-check
ci-vt-share`` at two threads) on the build of lane-11, not on a clean
checkout: the placement was fresh from lane-11 and was not made again, the
placed netlist was proved equal to the RTL in 194 s, the early sign-off run
passed lock, placement, exceptions, constrained and sdc in 1,290 s (over
CI's aim of 20 minutes on its own, at two threads on a shared machine), and
the floorplan check passed all eight of its items with the starting
utilization of 60.42% under the ceiling of 61%.
Run 22 is ``make signoff TOOL_THREADS=4 SIGNOFF_FLAGS="--release -j 4"``
from a clean checkout of commit 2d4b35f, release 1.1: both levels rebuilt
to the layouts of run 21 and both SIGNOFF PASS at the release bars, with
the own scripts passing, in 1 h 56 min (``signoff_run22.rst``). Run
ci-78d1ebe is ``.ci/run`` with an empty home on a clean checkout of commit
78d1ebe, beside run 22: eight steps passed in 7 min 57 s.
Run 21 is ``make signoff TOOL_THREADS=4 SIGNOFF_FLAGS="--record -j 4"``
from a clean checkout of commit df97003, the RTL repaired for design review
cases D1 and D2: both levels rebuilt to GDS and both SIGNOFF PASS, with the
own scripts passing, in 1 h 48 min; its figures are the record in
``runs/signoff.csv`` from commit 2d4b35f (``signoff_run21.rst``). Run
handoff-21 is ``make handoff`` on a build of the same RTL at the same
thread count whose DEF files equal run 21's byte for byte: both revisions'
views written, and the LEF read back with the notch free. Run ci-df97003 is
``.ci/run`` with an empty home on a clean checkout of commit df97003: eight
steps passed in 6 min 36 s (function 376 s, 40-class bench 152 s,
placement 102 s, early sign-off 241 s), with bench 12 of 12, coverage 100%
of 1,373 lines and 484 branches, and mutants 28 of 30 and 19 of 20.
Runs function-d55ee92 and gatesim-d55ee92 check the bench of commit
d55ee92, which adds two directed cases. The first is ``signoff run`` with
``--only bench,coverage,mutants`` for each revision, from a worktree equal
to that commit in its RTL, bench, patches and flow: both levels pass 12 of
12 runs (62 s and 66 s together, with the two runs side by side), coverage
100% of lines and branches, and mutants 28 of 30 and 19 of 20 (survivors 5,
16 and 103). The second is ``signoff run`` with ``--only gatesim`` for each
revision on the layouts of run 20 with that bench: 24 of 24 on both. Run
ci-d55ee92 is ``.ci/run`` with an empty home on a clean checkout of commit
d55ee92: seven steps passed in about 13 minutes (function 607 s, placement
183 s, early sign-off 595 s).
Run 20 is ``make signoff-eco TOOL_THREADS=4 ECO_SIGNOFF_FLAGS="--release
-j 8"`` from a clean checkout of commit 46c5c7f into an empty build folder,
the quick-return revision's run at the release bars: SIGNOFF PASS, record
25 of 25, and the own scripts pass (``signoff_run20.rst``).
Run 19 is ``make signoff TOOL_THREADS=4 SIGNOFF_FLAGS="--release -j 4"
ECO_SIGNOFF_FLAGS="--record -j 4"`` from a clean checkout of commit
2526a6d, release 1.0: both levels rebuilt to GDS, the base's sign-off run at
the release bars and the revision's with ``--record``, both SIGNOFF PASS, and
the own scripts pass on both (``signoff_run19.rst``). Run 18 was the same
command on commit 490998f and was stopped when the ECO level's frozen-list
check started before the ECO stage had written its report. Run
lef-readback-4 is ``make handoff-wqm_eco handoff-wqm`` on the build of
eco-10 and its base, and run handoff-19 is ``make handoff`` on the build of
run 19 (``lef_readback.rst``).
Run 17 is ``make signoff-base`` with ``--record`` from a clean checkout of
commit 337b8c9, the completion lane with the hold margin of 18 ps, at four
threads. Its layout is byte for byte that of lane-11, and it gave SIGNOFF
PASS (``signoff_run17.rst``). Run ci-065ef62 is ``.ci/run`` on a clean
checkout of commit 065ef62 with an empty home folder: seven steps passed in
about 16 minutes (function 675 s, placement 244 s, early sign-off 597 s).
Run ci-7f51257 is the same on commit 7f51257, with run 17's record: seven
steps passed (function 512 s, placement 144 s, early sign-off 451 s).
Run ci-1582e29 is the same on commit 1582e29, with run 19's record of both
revisions: seven steps passed in about 13 minutes (function 523 s, placement
162 s, early sign-off 515 s).
Runs eco-8 to eco-10 are ``make eco`` on the same copy of lane-11's base as
eco-7 (record "ECO stage on the run 12 database", sections eco-8 to eco-10).
Run eco-min-1 is ``make eco`` with the cut option on a lane base that its
own build folder made from the merge of the ECO stage into the lane (hold
margin 10 ps), with the patch that still widened the operation. Run eco-7
is the same stage with the patch that carries the quick bit in a register of
its own, on a copy of lane-11's routed base, whose DEF and netlist are those
of run 17 (record "ECO stage on the run 12 database", sections eco-min-1
and eco-7).

Runs 1 to 3 take the first synthesis of the full RTL (51,993 cells, 9,554
registers) with ``NUM_CLASSES`` at 32. Run 1 had a die of 240.30 um, and runs
2 and 3 one of 239.76 um, once the side was rounded to the nearest row pair
rather than up. Runs 4 to 6 take the RTL after its first restructuring for
timing, with ``NUM_CLASSES`` at 20 (49,965 cells, 8,702 registers), run 7 a
later step of it (50,304 cells, 8,732 registers, a die of 239.22 um), and
runs 8 and 9 the next (50,909 cells, 8,732 registers, a die of 238.14 um).
Run 10 is ``make signoff`` from a clean checkout of commit 34d6dca, the RTL
of runs 8 and 9, and repeats the sign-off figures of run 9 exactly at eight
threads. Its whole sign-off run gave SIGNOFF OPEN: 28 checks passed and
only mutants stayed open, as listed (``signoff_release_34d6dca.rst``). Run 11 takes the frozen
RTL, in which a class write moves its group (50,343 cells, 8,732 registers,
a die of 238.14 um): sign-off setup +53.8, +303.4 and +364.6 ps at SS,
typical and FF in ``func``, +1,083 ps in ``shift``, and hold +8.7 ps at FF.
Run 12 is ``make signoff`` from a clean checkout of commit 24283b7, the
frozen RTL, with the figures recorded (``--record``). It repeats the layout
of run 11 exactly and gave SIGNOFF PASS (``signoff_release_24283b7.rst``).
Runs eco-trial-1, eco-trial-2, eco-1, eco-2 and eco-3 are ``make eco`` on a copy of the
routed database of run 12 (eco-3 with ``-o gds``, because the base stamps no
longer match ``flow/flow.mk``); their slacks are the flow's final report of the
ECO database, and the hold column gives the hold buffers that the ECO's
repair added. The first two take a trial patch of the same shape as the
quick-return revision, and eco-1 and eco-2 take ``eco/quick_return.patch``. Run
lef-readback-1 reads the LEF abstracts of run 12 and eco-1 back into the
router.
Run 13 takes the netlist of run 12 (the same file) through routing with the
packet-input pins drawn 0.048 um back from the notch edge, to find the cause
of the router's markers there. It was a trial and is not kept. Run 14 is
``make signoff`` from a clean checkout of commit ae2f1be under the current
limits, with both levels: the base repeats run 12 and fails only the record
(two new bench figures), and the quick-return revision's ECO database fails
equivalence (``signoff_run14.rst``). Run 15 is ``make signoff-base`` with
``--record`` from a clean checkout of commit 2a04731: it repeats run 12's
layout and figures and wrote the two raw port rates into ``signoff.csv``
(``signoff_run15.rst``). Runs eco-4 and eco-5 are ``make eco`` on a base
database that make rebuilt in their own build folder from the files of run
12, with the compare that proves every reused net and sweeps each plan
(``eco_trial.rst``); their sign-off figures come from ``signoff run
--only`` on the ECO database. Run 16 is ``make signoff-eco`` with
``--record`` from a clean checkout of commit 3b411bc: make rebuilt the base
(the files of run 15) and the ECO of eco-5, and the revision passed every
check but its goals (``signoff_run16.rst``). Run lef-readback-2 is ``make
handoff`` on the base of run 15's files and the eco-5 database. The hold column of runs 6 to 14 gives the buffers of the tree stage and of the
global-route stage. The records in this folder say what the runs decided.

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - L outline
     - The die is a true L polygon. The router marks the packet-input pins on
       the notch edge because it counts the notch as a wide obstruction (run
       13). The shapes are legal, and the sign-off routing check and DRC
       find nothing there, so the pins stay on the edge.
   * - Stacked flow-table macros
     - The stacked flow-table macros keep a gap of 2.16 um.
   * - Power grid sizing
     - The grid stays as built: about 2.0% of static drop is estimated with
       every SRAM at its Liberty power and 1.5 mW more.
   * - Scan swap and hold on the scan inputs
     - Flops are made anew as scan flops, the hold margin of the flow is
       10 ps, and the constraints are read again once the tree is built.
       Hold on the scan inputs stays open for the clock-tree stage.
   * - SRAM clock pins on the clock tree
     - The SRAM clock pins stay on the clock net and the tree builder
       balances them with the registers. Taking them off before the tree and
       hanging them on the nearest leaf after it cost the group loop 94 ps.
   * - Scan order and hold after the tree
     - The chains are ordered again after the tree, leaf by leaf in the order
       of the clock tree, which cut the hold buffers of the tree stage from
       4,197 on run 4 to 668 on run 9. The hold margin stays at 10 ps.
   * - First whole sign-off run
     - Layout, slack, IR drop, DRC and LVS pass on run 7. The constraint
       audit ran out of its hour. On run 9 it passed in 108 minutes under a
       patience of 2, which is now 3, and ``runs/signoff.csv`` holds the
       figures of run 9. Only the mutants of the testbench stay open.
   * - Whole sign-off of 34d6dca
     - Run 10 repeats run 9 and gives SIGNOFF OPEN with only the mutants
       open, which confirms that run 9's FAIL came from stale open items.
   * - ECO stage on the run 12 database
     - The quick-return revision is made on the base's routed database by a
       netlist compare that keeps the routed logic where it can. A routed
       net is reused only once a solver proves it equal to the patched one,
       each plan is swept against the patched synthesis, and the end points
       apart get their whole patched cones (eco-4, eco-5). The ECO is then
       equal to the patched RTL and passes sign-off with 1,520 cells added
       and none moved (run 16), over the goal of 300. The faster compare of
       eco-1 (247 cells) paired nets by random patterns and failed
       equivalence on 382 registers.
   * - LEF read-back
     - The abstract's obstructions are trimmed to the L, and the read-back
       finds the notch free for the packet-input buffer in both revisions.
   * - Whole sign-off of 24283b7
     - Run 12, on the frozen RTL with the directed bench run, gives SIGNOFF
       PASS. Its figures were the record in ``runs/signoff.csv`` until run
       17. The
       record lists the worst setup and hold paths and the loop of each.
   * - Release bars on the repaired RTL
     - Run 22 passes both revisions at the release bars against run 21's
       record, so commit 2d4b35f is release 1.1.
   * - Whole sign-off of df97003
     - Run 21 lays out both revisions again from the repaired RTL (a held
       flow row used only by a same-bank switch at issue, and MASK_HIGH) and
       gives SIGNOFF PASS for each. Its figures replace those of runs 17
       and 19 in ``runs/signoff.csv``.
   * - Whole sign-off of 2526a6d
     - Run 19 makes both revisions from one clean-checkout ``make signoff``
       and gives SIGNOFF PASS for each, the base at the release bars, so
       2526a6d is release 1.0. The revision's figures are now its record in
       ``runs/signoff.csv``; its own run at the release bars is still to be
       made.
   * - Whole sign-off of 337b8c9
     - Run 17, the completion lane with the hold margin of 18 ps, gives
       SIGNOFF PASS with both port-rate goals at 1,000 and the die within the
       frozen outline. Its figures are now the record in
       ``runs/signoff.csv``, and its record lists the worst setup and hold
       paths.
