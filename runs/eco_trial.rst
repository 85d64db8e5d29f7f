ECO stage on the run 12 database
================================

The quick-return revision is made by ``make eco`` on a copy of the routed
database of run 12 (``6_final.odb`` of the base). The stage synthesizes the
patched RTL, compares the two netlists by register and cone, edits the
database, places the new cells with every other cell locked, joins new flops
to clock leaves and scan chains, repairs the new nets, routes incrementally,
fills and writes DEF and GDS. Four runs decided its form, a fifth
undid one decision, eco-3 found why the ECO is not equivalent, and eco-4
and eco-5 made it equivalent. Runs eco-trial-1
and eco-trial-2 took a trial patch of the same shape as the revision (a
CONTROL flop, and head insertion in the group row and the link write) before
the patch in ``eco/`` existed. Run eco-1 takes that patch.

Cone copy alone (eco-trial-1)
-----------------------------

The first compare matched each patched gate to a routed gate of the same
function on matched inputs. It failed on the routed netlist itself, because
repair had put in inverter pairs and rebuilt gates (``remap``), so 6,951 end
points of the base's own synthesis looked changed. Matching nets by the
values of a random simulation (8,192 patterns, the same at registers and
ports of the same name), with structure only for nets that are nearly
constant, brought that to 9. On the trial patch 94 end points were changed
and the cones behind them were copied whole::

   eco: 447 cells added, 1 of them registers
   eco: 64 dead cells removed

466 cells added, over the budget of 300. The copies repeated the address
compares and merges of the links write buffer, which the change does not
alter.

Rectification (eco-trial-2)
---------------------------

The compare now keeps the routed logic behind each changed end point and
looks for routed pins whose net is close to a new patched signal (a
multiplexer of the old one, say). A pin is given the new signal if the
simulated end points downstream come closer to their patched values and no
end point that matched stops matching. Only the cones of the new signals are
copied, and end points that stay apart get their whole cone. On the trial
patch 97 pins took a new signal and 20 end points were copied whole: 211
cells added, 28 removed, none moved.

The real patch (eco-1)
----------------------

.. code-block:: text

   end points changed      119
   registers added         3
   gates added             162
   pins given a new signal 142
   end points copied whole 16
   eco: u_issue.p2_op[64]$_SDFF_PP0_ joins chain 6 in front of u_entry.p3_entry\[9\]$_SDFF_PP0_, clock leaf clknet_leaf_81_clk
   eco: u_ts_port.g_quick.capture_quick$_DFF_P_ joins chain 0 in front of u_ts_port.capture_data\[38\]$_DFF_P_, clock leaf clknet_leaf_62_clk
   eco: u_csr.quick_enable$_SDFFE_PP0P_ joins chain 3 in front of u_issue.moving_class\[0\]$_SDFFE_PP0P_, clock leaf clknet_leaf_63_clk

A first sign-off run on eco-1 failed ``parasitics`` at every corner::

   fail SS: 5 of 59146 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_81_clk, eco_net_0, eco_net_154, net1042, net7536

All five are nets of the new flop ``u_issue.p2_op[64]$_SDFF_PP0_``, the only
new register with a bus index in its name. The database keeps the routed
registers' brackets escaped (``p2_op\[50\]``), and the ECO had created the
new one with bare brackets, which DEF reads as a bus bit, so the extraction
did not find the flop's pins. The compare now escapes them, and eco-1 was
made again with the same edits; the figures below are of that second make.

The changed end points are the address and data registers of the links
write buffer (96), the P3 group row (20), the two tag-switch port slots and
one grant register. Repair of the new nets, with every base cell and net
held, added 80 buffers against setup and 2 against hold as estimated from
the placement. Detailed routing left the 260 markers of the base, all on
the packet-input pins of the notch edge (run record "L outline").

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (base)
     - eco-1
   * - Cells added, moved, removed
     - none
     - 247, 0, 33
   * - Nets routed again, by the stage and by sign-off's ``frozen``
     - none
     - 510 and 833
   * - Flow's final setup and hold at SS and FF
     - +41.3 and +7.4 ps
     - +38.5 and +7.4 ps
   * - Worst setup slack at the 119 changed end points, SS, flow extraction
     - +87.9 ps
     - +59.1 ps
   * - Sign-off setup, ``func``, SS, typical and FF
     - +53.8, +303.4 and +364.6 ps
     - +51.0, +302.4 and +364.7 ps
   * - Sign-off setup, ``shift``, SS
     - +1,083.1 ps
     - +1,083.1 ps
   * - Sign-off hold, FF, typical and SS
     - +8.7, +13.5 and +23.8 ps
     - +8.7, +13.5 and +23.8 ps
   * - Sign-off ``frozen`` (pins, pin order, outline, clock tree, placement, M8, M9, V7, V8)
     - none
     - pass, with 3 added flops and 33 removed gates excepted
   * - Sign-off goal ``eco_cells_changed`` (cells added plus moved, at most 300)
     - none
     - 247, met
   * - Router markers
     - 260
     - 260

Equivalence is open. ``make eco-eqcheck`` gave no answer on the eco-1
netlist within its 1,800 s (exit 2)::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1489 s; no-proof no relation between the registers was found

The same check proves the patched synthesis equal to the patched RTL, with
the same renaming of names, and proves the base's routed netlist equal to
the base RTL, each in about three minutes (Tools, section Equivalence). The ECO's
netlist against the patched synthesis is left to sign-off's ``equiv``.

The project's own checks pass on the netlist and database of the first make
of eco-1, which differs from the second only in the new flop's name in the
DEF and in the order of the netlist's instances. The scan
shift check flushes all eight chains (1,236 flops on chains 0, 3 and 6, which
no longer invert, 1,235 on the other core chains and 87 on chain 7), the
four-state reset check finds all eight control outputs known in the 400
cycles after reset, and the clock report, on sign-off's extraction of eco-1,
gives 31.6 ps of skew on ``clk`` at SS and 18.2 ps at FF (31.1 and 17.9 ps
on run 12).

The worst setup path of eco-1 is the base's own, from a links buffer address
to the clock gate of a group write-buffer entry, 2.8 ps worse than in run 12.
The sign-off figures come from ``signoff run signoff/wqm_eco.toml --only
parasitics,frozen,goals,slack`` on the second make, in which ``parasitics``,
``frozen`` and ``slack`` passed and the goal on changed cells was met, and
from an earlier run with ``corners`` and ``electrical``, which passed on the
first make. The other goals have no figure in such a run. The constraint
audit, the function, logic (but for ``frozen``), layout and deck checks of
``wqm_eco`` were not run, so the revision is not signed off.

Equivalence fails (eco-2)
-------------------------

Sign-off's ``equiv`` check, run on eco-1 against the patched synthesis,
failed::

   fail registers: 382 of 8735 registers' next states differ from the synthesised netlist: u_csr.core_rdata[0], u_entry.u_links_buffer.g_entry[0].entry_address[0], ...

The rectification was the first suspect, because it fits the simulated
patterns rather than the logic. Run eco-2 copies every changed cone whole
(``ECO_PATCH_OPTIONS = --tries 0``), and failed on exactly the same 382
registers, so the cause lies elsewhere: in the nets that both forms reuse by
their simulated values, or in how the check pairs the new registers. It is
open. The project's own random simulation of the eco-1 netlist drew the same
patterns as the compare and could not see such a difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1 (rectification)
     - eco-2 (cones copied whole)
   * - End points changed, copied whole
     - 119, 16
     - 119, 118
   * - Cells added by the patch, by repair, removed, moved
     - 165, 82, 33, 0
     - 291, 151, 139, 0
   * - Cells added plus moved (goal at most 300)
     - 247
     - 442, missed
   * - Flow's final setup and hold at SS and FF
     - +38.5 and +7.4 ps
     - +35.7 and +7.4 ps
   * - Sign-off ``equiv`` against the patched synthesis
     - fail, 382 registers
     - fail, the same 382 registers

The stage keeps the rectification (eco-1's form) as its default. The build
folder holds eco-2, whose timing, scan, reset and clock checks were not run.

Cause and the proof in the compare (eco-3)
------------------------------------------

The compare decides two things from the values of its 8,192 random
patterns: which end points change, and which routed net can stand for a
patched net inside a copied cone. A change that shows only under a rare
condition gives the same values on every pattern, so both decisions can be
wrong, and both forms of the ECO share them. A proof of the eco-2 netlist
against the patched synthesis, with registers paired by name and
``scan_en`` at 0, took 9 s and named the same kinds of points as sign-off:
entry data and address bits and clock-gate inputs of the links write
buffer, and bits of ``u_group.p3_row``. It counts 390 points apart,
against sign-off's 382 registers (excerpts in Tools, section Log
excerpts). A solver on the two cones of single registers gave the
conditions:

* ``u_csr.core_rdata[0]`` reads the new ``u_csr.quick_enable`` when a read
  decodes CONTROL. Random register values never decode that address, so
  the end point looked unchanged and kept the base read multiplexer.
* ``u_issue.p2_op[2]`` (bit 0 of the op's ``enter_flow``) reads the new
  ``capture_quick``, which takes the place of tag bit 0 on a deschedule
  that issues straight from the port's capture register.
* The links write buffer takes the group link's row and next entry, which
  change only for a quick-return insert, and merges a write into an entry
  whose address matches its row. The proof names the entries' clock gates
  beside their data and address bits. Sign-off counts a register's
  clock-gate enable in its next state, so whole entries fail (352 entry
  registers and the 8 valid bits).
* ``u_group.p3_row`` (20 bits) was found changed in both forms, but its
  new logic reused routed nets that match the patched ones on every
  pattern and differ in logic.

The other suspects were ruled out. The 8,732 registers that both syntheses
keep have the same names, fates and polarity in their register reports, and
the patched synthesis adds the three new flops and drops ``u_issue.p3_op[64]``
as unused. Sign-off paired all 8,735 registers by name and proved their
clocks and resets, and it holds ``scan_en`` at 0, so the scan insertion of
the three flops does not enter the next-state functions.

The compare now proves every plan before it writes the edits. It writes the
routed netlist with the edits applied, and the equivalence tool proves it
against the patched synthesis with registers paired by name (``ECO_PROVE``,
Tools, section Equivalence). One proof names at most about 64 points apart.
For each of them a solver (z3) on the two cones gives complete leaf values
under which they differ, and these join the random patterns of the next
round. The simulation then sees the difference, the end point counts as
changed, and nets that differ under the new patterns no longer pair. An end
point that still differs after two such patterns, or for which the solver
finds none, is copied whole. The stage stops with an error when no proof is
set up, when a proof gives no answer, and when points are still apart after
20 rounds (12 when eco-3 was made), so it never writes edits that are not
proved. A changed output
port is now moved to its new net. The old script moved the port driver's
output pin instead, which would have left the port undriven; no port
changes in this patch.

Run eco-3 is ``make -o gds eco`` with this compare on a copy of run 12's
database. The base stamps of the build folder do not match the present
``flow/flow.mk``, which changed after run 12, so ``-o gds`` keeps make from
building the base again. The compare did not reach a proof. Its rounds, from
``eco/prove`` of the stage (points apart as the proof names them, gates of
the plan before repair):

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Points apart
     - 61
     - 63
     - 64
     - 6
     - 1
     - 4
     - 1
     - 21
     - 7
     - 7
     - 2
     - 4
   * - Gates added
     - 162
     - 545
     - 550
     - 603
     - 607
     - 621
     - 613
     - 613
     - 637
     - 637
     - 634
     - 637

The first round is eco-1's plan, and its 61 points are only the first that
the proof names (on the eco-2 netlist it counted 390 points apart). The
proof holds on a correct pair: run 12's routed netlist, written out by the
compare without edits, is proved equal to the base synthesis in 8 s. The
stage stopped after 12 rounds::

   eco patch: round 12: 4 points apart, 230 differences simulated, 11 end points forced
   eco patch: points still apart after 12 rounds

The points left are single bits of the links write buffer's entries, which
come back in new places after each round. A second make, started from the
230 saved patterns and 11 forced end points (``--patterns``), had 2, 17, 23
and 23 points apart in its first four rounds, with 617 to 634 gates, and
was stopped there. No eco-3 database was written, so sign-off's
``equiv`` and ``frozen``, the goal on changed cells and the scan shift,
reset and clock checks did not run on it, and the own equivalence proof
(``make eco-eqcheck``) was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1
     - eco-2
     - eco-3
   * - End points changed, copied whole
     - 119, 16
     - 119, 118
     - not reached
   * - Gates added by the patch before repair
     - 162
     - 288
     - 637 in the last round
   * - Cells added, moved, removed
     - 247, 0, 33
     - 442, 0, 139
     - no database
   * - Sign-off ``equiv``
     - fail, 382 registers
     - fail, the same 382 registers
     - not run; 4 points apart in the compare's own proof
   * - Proof against the patched synthesis, registers paired
     - 61 points named (round 1 of eco-3)
     - 390 points apart
     - 4 points apart after 12 rounds

Two weaknesses remain. The points that the proof keeps finding lie in cones
copied whole, in which routed nets still pair by value, and a pattern from
the solver rules out one pairing at a time. A copy that pairs by structure
alone does not rest on the patterns, but the cones of the port slots and of
the op in P2 reach far into issue (about 2,000 gates each). A first trial
that copied the failing end points so went over 3,900 gates and still left
three points apart, which was not followed up. The other weakness is size: every pattern that
shows a rare difference also stops nets downstream of it from pairing, so
the plan grew from 162 to over 600 gates, and the goal of 300 cells added
or moved cannot be met this way. The change itself sits in the group's
link row and next entry and in the head and tail of the P3 row (a few
multiplexers on ``front``). A compare that gives such a routed net its new
signal at all of its loads, rather than pin by pin, is the next step.

Proved reuse and sweeps (eco-4, eco-5)
--------------------------------------

Two changes made the stage converge. A routed net now stands in for a
patched net only once a solver has proved the two equal as functions of the
registers, ports and macro outputs (``z3``, kept open across queries, with
every proved pair asserted, so that deeper nets start from it). The net
pairs of the random simulation are only the candidates. Each plan is then
swept against the patched synthesis with registers paired by name, and the
sweep lists every end point apart at once, where a failing proof named only
the first few. Those end points get their whole patched cones in the next
plan, and, since every reused net is proved, the copies are exact and the
set of points apart can only shrink. The patterns no longer grow between
rounds, so the rectification gives the same plan in every round. New cells
that no end point reads any longer, behind a pin whose end points were later
copied whole, are dropped.

Run eco-4 converged in two rounds::

   eco patch: plan of 486 gates with 0 end points forced; solver sat 117, unsat 2795
   eco prove: 359 points apart (exit 1)
   eco prove: equal (exit 0)
   proof against the patched netlist	equal in round 2

The solver refused 117 of the simulation's pairs in the first plan, and
about 150 in the last. Such false pairs, and pins given new signals that the
random patterns could not check, are the two ways in which eco-1 went wrong
on its 382 registers. The 359 end points apart are the links write buffer's
entries (250 data bits, 75 address bits, 16 field bits, 8 valid flags, the
8 entry clock-gate enables), one bit of the P2 op and one bit of the CSR
read data. Random patterns did not show the change at most of them, so the
rectification did not aim at them. A run that gave the rectification a
solver's witness for each of the 392 end points that differ before any edit
still copied 331 end points whole, with 985 gates, and the witnesses were
taken out again.

In eco-4 the stage's own timing after repair read -12.2 ps, but sign-off
(``--only equiv,rtl,frozen,slack,goals``) passed setup at +0.4 ps and hold
at +8.7 ps, and ``equiv`` and ``rtl`` found the ECO netlist equal to the
patched RTL (each failed only on its now empty pending row). ``frozen``
failed on 12 unchanged cells that the repair's own legalization had shifted
by one or two sites, and on the 727 swept gates, which the table did not
list. Run eco-5 locks every unchanged cell before the repair as well as
after it, and gives the repair a setup margin of 20 ps. The swept gates are
written into the ``[frozen]`` table by ``scripts/eco_frozen.py`` (``make
eco-frozen``), and ``make signoff-eco`` checks the list against the stage's
report before the sign-off run. The check failed on the empty list before it
was written::

   eco frozen: signoff/wqm_eco.toml lists 0 swept gates and the stage swept 727: 727 missing (such as ['_055851_', '_056496_', '_057292_']), 0 not swept (such as []); run make eco-frozen

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4
     - eco-5
   * - Gates added by the patch, end points copied whole
     - 994, 375
     - 994, 375
   * - Cells added, moved, removed
     - 1,411, 12, 727
     - 1,520, 0, 727
   * - Stage's own setup WNS after repair, after routing
     - -9.2, -12.2 ps
     - -8.3, -9.1 ps
   * - Sign-off ``frozen``
     - fail, 12 moved and 727 swept gates not listed
     - pass
   * - Sign-off setup, hold (worst of all modes and corners)
     - +0.4, +8.7 ps
     - +3.8, +8.7 ps
   * - Sign-off ``equiv``, ``rtl``
     - equal (pending rows left)
     - equal (pending row left)

The ECO is now correct, but it misses its own goal of 300 cells added or
moved by about five times. Each of the 359 end points gets the patched
synthesis' cone, which reads the new link row and next entry through the
links buffer's compares and merge, at synthesis sizes, and repair adds
about 500 buffers and resizings to bring those cones to the clock. The
RTL change itself is a multiplexer on each bit of the link row, the next
entry and the P3 row's head and tail. A compare that finds the routed nets
of the link row and next entry at the links buffer's input, and gives them
their new signals there, would be near the goal; random patterns do not
lead the present rectification to those pins.

The completion lane's base (eco-6)
----------------------------------

Run eco-6 is ``make eco`` at two threads on the routed database of run
lane-11 (the completion lane with the hold margin of 18 ps), with the
rebased patch. The lane issues two operations a cycle, and ``p2_ops`` packs
the port lane's op in bits 0 to 63 and the completion lane's in bits 64 to
127. The patch puts the quick bit first in the op, so the patched synthesis
gives the port lane's quick bit the name ``u_issue.p2_ops[64]``, and every
bit of the completion lane's op moves up by one (its constant quick bit is
dropped). By name alone, the first compare found only ``p2_ops[89]`` gone
and ``p2_ops[88]`` and ``p2_ops[128]`` new, and it paired the other 62
routed bits of the completion lane with patched bits that hold the bit below
them, so that every reader of those registers would count as changed. That
compare was stopped by hand after 16 minutes in its first round, before it
had a plan.

The compare now renames such registers before it matches nets. A routed
register whose data input differs from that of the patched register of the
same name takes the name of the patched register whose data input has the
same random values, as long as exactly one has them. The other bits of a bus
whose matched bits all moved by one offset take that offset too where their
data inputs agree, because a valid bit, say, is nearly constant on random
patterns. The database renames each register through a name of its own
first, since its new name can still belong to another register of the set,
and it keeps its place, clock leaf and chain. ``make eco-frozen`` writes
both names of each renamed register into the ``[frozen]`` table with the
swept gates. On this patch the first rule renamed 43 of the 63 bits and the
second the other 20::

   eco patch: register u_issue.p2_ops[99]$_SDFF_PP0_ takes the name u_issue.p2_ops[100]$_SDFF_PP0_, whose data it holds
   registers renamed	63
   end points changed	241
   gates added	2334
   end points copied whole	464
   proof against the patched netlist	equal in round 2

The proof converged as in eco-5. The sweep of the first plan found 461 end
points apart, all but two in the links write buffer, which has ten entries
on the lane (319 data bits, 100 address bits, 20 field bits, 10 clock-gate
enables and 10 valid bits), with one bit of the CSR read data and one of the
P2 op. The second plan copied them whole and was proved equal to the patched
synthesis.

The layout of the ECO failed. The cones come at synthesis sizes into the
hub, where the lane is densest. The repair, with every unchanged cell
locked, took the worst setup slack from -790.8 ps to -153.7 ps and stopped
with 461 end points failing, all at the links write buffer. The worst path
runs from an entry address of the flow write buffer to the clock-gate enable
of links buffer entry 9 (-149.5 ps). The incremental global route then left
19,139 tracks of overflow above what the base had, the tightest near (107.2,
77.5) um, and the detailed route stopped after one round at 53,100 markers,
because the count no longer fell. The final report's extraction counted
4,650 faults, nets whose metal touches another net, and kept no parasitics,
so ``make eco`` stopped before the GDS, and ``make handoff`` has no ECO
revision to write. The router's and the extraction's lines are in Tools,
section Log excerpts.

Of the 53,100 markers, 20,630 are shorts, and 49,631 lie in the 40 um square
from (80, 80) to (120, 120) um, south-west of the inner corner. A further
detailed route on the stage's database, as a trial outside the stage, went
from 30,384 markers after its first pass to 50,071 and also stopped, so more
rounds do not close it.

The netlist of the ECO is correct all the same. ``make eco-eqcheck`` proved
it equal to the patched RTL in about ten minutes at two threads.

The renaming step was a trial for this run and is not kept in the stage.
The patch now keeps ``op_t`` as in the base and carries the quick bit in a
register of its own, ``u_issue.p2_quick`` (Design review, Q13), so the
patched synthesis adds exactly three registers and every other register
keeps its name. The frozen list committed with the stage is therefore not
eco-6's, and the cones of the links write buffer, which make the ECO too
large to route, are not changed by the fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-5 (run 12 base)
     - eco-6 (lane-11 base)
   * - Registers renamed, added
     - 0, 3
     - 63, 3
   * - Gates added by the patch, end points copied whole
     - 994, 375
     - 2,334, 464
   * - Cells added, moved, removed
     - 1,520, 0, 727
     - 3,213, 0, 1,980
   * - Nets routed again
     - not recorded
     - 5,098
   * - Stage's setup WNS before and after repair
     - -8.3 ps after repair
     - -790.8 and -153.7 ps, 461 end points failing
   * - Hold buffers added by the repair
     - 2
     - 3 for 7 end points, with some left under the margin
   * - Router markers after the incremental route
     - 260
     - 53,100, the route not closed
   * - Sign-off
     - equiv, frozen, slack and the rest pass (run 16)
     - ``frozen`` passes; drc and lvs stop without a GDS, and the run of the
       other checks was ended by the machine running out of memory

Sign-off's ``frozen`` check, run with ``--only lock,frozen`` on the ECO's
DEF, first failed on the renamed registers, which it counts as 63 moved
cells and 47 changed clock leaves, and on the old name ``u_issue.p2_op[64]``
of the frozen design's new flop, which matched nothing::

   fail placement: 63 changes: u_issue.p2_ops[100]$_SDFF_PP0_ (was 102.654 78.84 R0, is 96.984 75.33 MX), ...
   fail listed: 1 frozen.except names that match no change: u_issue.p2_op[64]*

With the lane's name of the new flop (``u_issue.p2_ops[64]``) and the list
rewritten by ``make eco-frozen`` (1,980 swept gates and the 65 names of the
renamed registers), it passed all ten items. The list check refuses the same table when the
stage's report of renames is left out::

   eco frozen: signoff/wqm_eco.toml lists 2045 swept gates and renamed registers, and the stage gives 1980: 0 missing (such as []), 65 not in the reports (such as ['u_issue.p2_ops[100]$_SDFF_PP0_', ...]); run make eco-frozen

The project's own checks pass on the ECO's netlist. The scan shift check
flushes all eight chains, and the new flops lengthen chains 0, 3 and 5 by
one each (1,372, 1,373 and 1,373 flops), and the four-state reset check
finds all eight control outputs known in the 400 cycles after reset. The
clock report was not run, because it extracts the layout, which has
shorts.

The ECO's sign-off run with ``--only
lock,frozen,equiv,rtl,slack,corners,routing,drc,lvs`` (at two jobs) passed
lock, and drc and lvs stopped at once because the GDS is missing. About ten
minutes in, the machine, which other sign-off runs shared, ran out of
memory, and the kernel ended the run's main process at 10 GB, so frozen,
equiv, rtl, slack, corners and routing gave no verdict in it. Frozen passed
in its own run above and ``make eco-eqcheck`` proved the netlist, but the
ECO has no sign-off timing, routing or equivalence result.

The ECO has to shrink before it can route on the lane. Its cones are the
patched synthesis' cones of the whole links write buffer, while the RTL
change is a multiplexer on each bit of the link row and next entry and on
the head and tail of the P3 row. Giving the routed nets of the link row and
next entry their new signals at the links buffer's inputs, as the record of
eco-5 proposes, would leave the buffer's routed logic in place. A spread of
the new cells over the free area around the hub would treat the symptom
only.


Cut points on the completion lane (eco-min-1)
---------------------------------------------

Run eco-min-1 is ``make eco`` with the cut option on a routed base of the
completion lane, built with ``make gds`` from the merge of the ECO stage
into the lane (flow's final setup +40.5 ps at SS, hold +6.9 ps at FF).

Cause. Two things made the stage large. The first is the one that eco-5
showed: flat synthesis of the patched RTL restructures the logic around
the links write buffer, so few patched nets match routed ones, and every
entry of the buffer gets its whole patched cone. The second shows only on
the lane, whose operation in P2 holds both lanes (``u_issue.p2_ops``, 64
bits each). The quick bit is the top bit of an operation, so the completion
lane's half moves up by one bit in the patched RTL, and 63 routed registers
(``p2_ops[127:64]`` but for the unused bit 88) carry the name that the
patched synthesis gives to the bit below. Paired by name, each of them
looks changed, and the new register of the stage would have been
``p2_ops[128]`` rather than the port lane's quick bit ``p2_ops[64]``.

Method. ``ECO_CUT`` (``eco/quick_return.cut``, selected in ``flow/eco.mk``)
names the cut and the renamed registers:

* The base and the patched RTL are synthesized again with the cut's wires
  kept (``make eco-cut``): the group row, ``append``, the link row and next
  entry, the P2 row written to P3, the tag-switch port's capture register
  and request, the CONTROL read value and hit, ``port_issue`` and
  ``port_candidate``.
* For each bit of a cut, the routed nets that carry the base wire, or its
  complement, are found by random simulation and proved by the solver
  (bottom-up, every matched net of the cone first). Their loads whose end
  points all lie in the row's scope take the patched wire instead, with an
  inverter where the load reads the complement. A load whose end points lie
  partly in the scope gets a copy of its gate, up to four levels deep.
* The patched wires are built from the kept patched synthesis, reusing
  routed nets that the solver proves equal. The new CONTROL flop takes its
  input from there too. The port lane's quick bit is loaded only with a
  deschedule, so its input is the AND of the D pins of the operation's
  kind (4), the patched tag bit 0 at the port's head and ``QUICK``.
* The 63 registers of the completion lane's operation take the patched
  names, highest bit first. Their old names, and the new names that the
  base did not hold, go into the ``[frozen]`` except list through ``make
  eco-frozen``.
* The plan is swept and proved against the patched synthesis as before,
  and an end point still apart would get its whole patched cone.

The cut of 42 bits found a proved routed net for every bit (one to four
nets each), moved 482 load pins and needed none of the 168 gate copies that
it had planned, which live-edit pruning dropped. The sweep and the proof
found the first plan equal::

   eco patch: cut of 42 bits, 482 loads moved, 168 gates copied
   eco prove: equal (exit 0), see .../prove/round_0_sweep/eqcheck.log
   eco prove: equal (exit 0), see .../prove/round_0/eqcheck.log
   proof against the patched netlist	equal in round 1

Of the 97 gates added, 74 are the patched wires' own logic (the
multiplexers on ``front``, the head and tail of the P3 row, the tag bit,
the CONTROL write and read), 14 are inverters for loads that read the
complement and 9 build the quick bit's input. The stage's layout then gave::

   cells added	311
   cells added by the patch	100
   cells removed	137
   cells moved	62
   nets routed again	646

The 62 moved cells are renamed registers: the stage counts moves by name,
and each renamed register now holds the name of its neighbour bit at the
neighbour's place. No cell was moved by legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-5 (frozen RTL's base)
     - eco-min-1 (lane base)
   * - Gates and flops added by the patch
     - 994 and 3
     - 97 and 3
   * - End points copied whole, proof rounds
     - 375, 2
     - 0, 1
   * - Swept gates, registers renamed
     - 727, none
     - 137, 63
   * - Cells after repair (added), moved
     - 1,520, 0
     - 311, 0 (62 by name)
   * - Repair
     - about 500 buffers and resizings
     - 217 buffers inserted, 9 removed, 3 for hold
   * - Stage's setup WNS after repair, after routing (SS, flow extraction)
     - -8.3, -9.1 ps
     - -52.5, -45.7 ps (TNS -4,460.5 ps)
   * - Stage's hold after routing (FF)
     - not recorded
     - +7.2 ps

The cut meets the size of a hand ECO, but not timing. The link row's
multiplexer sits on the group-table loop, from the group row through the
links buffer's address compares to the enables of its entry clock gates,
where the base had +40.5 ps. Before repair the stage read -267.4 ps there
(placement estimate). Repair inserted 217 buffers and still left 431
end points short (RSZ-0062), the worst at the clock gate of links buffer
entry 6 (-45.7 ps after routing). The 311 cells added therefore miss the
goal of 300 cells added or moved by 11, all of the excess from repair.
Building the complement of a patched wire directly, rather than inverting
it at 14 loads, and placing the multiplexers at the row's registers are the
next steps. Neither was tried.

Sign-off on eco-min-1 (``signoff run signoff/wqm_eco.toml --only
lock,frozen,equiv,rtl,slack,corners --out build/signoff/eco_min``, after
``make eco-frozen`` and ``make eco-design``)::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  frozen       9 of 10 items passed, 421 s
           fail clock_tree: 2 changes: u_issue.p2_ops[128]$_SDFF_PP0_ (added), u_issue.p2_ops[88]$_SDFF_PP0_ (added)
   PASS  equiv        6 of 6 items passed, 812 s
   PASS  rtl          6 of 6 items passed, 1225 s
   FAIL  slack        35 of 36 items passed, 1974 s
           fail setup/func/SS: -0.025939 ns (at least 0), u_flow.u_write_buffer.g_entry[2].entry_address[4]$_SDFFE_PP0P_/QN to u_entry.u_links_buffer.g_entry[6].u_clock_gate.u_cell/ENA; 97 of 20810 endpoints miss, by 0.8892 ns in all
   PASS  corners      11 of 11 items passed, 1984 s
   figures: period_ns=1.25 setup_slack_ns=-0.025939 hold_slack_ns=0.003221

The ECO netlist is equal to the patched synthesis (``equiv``) and to the
patched RTL (``rtl``), each with ``scan_en`` at 0. ``frozen`` failed because
the list held only the old names of the renamed registers, and two new
names (``p2_ops[128]``, and ``p2_ops[88]``, which the base's synthesis had
dropped as unused) count as added flops on the clock tree.
``scripts/eco_frozen.py`` now also lists the new names of renamed registers
from the stage's edits, and a second run with ``--only frozen --out
build/signoff/eco_min_frozen`` on the same database passed::

   PASS  frozen       10 of 10 items passed, 360 s

Setup fails at SS in ``func`` by 25.9 ps on 97 end points, on the path that
the stage's own timing showed: from a flow write-buffer address through the
group row and the link row's multiplexer into the clock-gate enable of links
buffer entry 6. Hold passes at +3.2 ps. The revision is not signed off on
this layout. The goal on changed cells was not judged in this run (``goals``
was left out), and by the stage's own count it is missed by 11 cells. The
scan shift, reset and clock checks and the ``make eco-eqcheck`` proof were
not run on eco-min-1. The cut file was touched after the run only to write
the tail rows as ``u_group.row[{bit+10}]`` rather than ``u_group.row[1{bit}]``,
which names the same bits, and the stage's code only in messages and in a
helper that named one candidate twice.

The patch's own register on run 17's base (eco-7)
-------------------------------------------------

Run eco-7 is ``make eco`` at four threads with the cut option, from commit
065ef62, on a copy of the routed base of lane-11, whose DEF and netlist are
the same files as those of run 17. The patch now carries the quick bit in
``u_issue.p2_quick`` and keeps the operation as in the base, so the patched
synthesis adds exactly three registers, and the cut file has no renamed
registers. The quick bit's input is built as before from the D pins of the
port lane's kind, the patched tag bit 0 and ``QUICK``. The cut again found a
proved routed net for each of its 42 bits and needed none of its planned
gate copies, and the first plan was equal in the sweep and in the proof::

   eco patch: cut of 42 bits, 482 loads moved, 168 gate copies planned
   eco prove: equal (exit 0), see .../prove/round_0_sweep/eqcheck.log
   eco prove: equal (exit 0), see .../prove/round_0/eqcheck.log
   end points changed	249
   registers added	3
   gates added	99
   cells added	309
   cells added by the patch	102
   cells removed	133
   cells moved	0
   nets routed again	447

Before repair the worst setup slack at the placement estimate was -203.0
ps on 460 end points, all in the links write buffer (entry data and the
enables of its entry clock gates). Repair, with every unchanged cell locked,
inserted 221 buffers, removed 17 and resized 271 cells, and stopped at
-66.5 ps (RSZ-0062). Hold repair added three buffers. The incremental route
closed with only the 260 markers at the packet-input pins that the base
has too. The flow's final report of the ECO database reads setup -34.9 ps
at SS (TNS -1,935.1 ps) and hold +13.6 ps at FF, against +37.1 ps and
+13.7 ps on the base. The worst path runs from address bit 4 of flow write
buffer entry 2 through the group row in P2 and the new link-row multiplexer
to bit 10 of links buffer entry 4's data.

So the ECO adds 309 cells, 9 over the goal, all of the excess from repair,
and misses setup. The cause is the shape of the new logic: each cut bit's
multiplexer is one gate at synthesis size that takes over every load of
the bit (66 to 70 for the link row), which the base spread over two to four
buffered nets, and 14 inverters follow multiplexers whose loads read the
complement. The sign-off command was not run on eco-7, and ``make
eco-frozen`` was not run, so the frozen list committed with the stage is
still eco-min-1's, with the renamed registers' names in it.

Timing of the cut (eco-8)
-------------------------

Run eco-7 is ``make eco`` with the cut option on the routed base of run 17
(lane-11). It put the patch at 42 cut bits with 99 gates and 3 flops,
proved equal to the patched synthesis in one round, and routed with only
the 260 notch markers of the base. It missed both of its targets. Setup
was -203.0 ps before repair (placement estimate) and -34.9 ps after routing
(the flow's final report at SS, TNS -1,935 ps), and 309 cells were added
against the goal of 300 cells added or moved. The worst path of eco-7
after routing runs from ``u_flow.u_write_buffer.g_entry[2].entry_address[4]``
through the group row in P2 into the entry data of the links buffer::

   23.5  901.4 ^ remap27846/Y (NAND2x1_ASAP7_75t_L)
   17.2  918.6 v rebuffer6585/Y (INVx2_ASAP7_75t_L)
   33.0  951.6 v eco_cell_1/Y (AND2x4_ASAP7_75t_SL)
   19.3  970.9 ^ rebuffer40390/Y (INVxp67_ASAP7_75t_SL)
   33.2 1004.1 ^ eco_cell_19/Y (AO22x2_ASAP7_75t_SL)
   19.9 1024.0 v eco_cell_20/Y (INVx4_ASAP7_75t_SL)
   ...
        -34.9   slack (VIOLATED)

Cause. Each cut bit had one multiplexer at synthesis size, which took all
the loads of the bit (up to 70, which the base spread over two to four
buffered nets), and 14 load inverters followed some of them. The path
above shows a second cause that decides the result. The select
``front = append & p2_quick`` is not early. ``append`` (routed net
``net6577``, driven by ``rebuffer6585``) comes from the group row's compare
with the flow write buffer and arrives at about 915 ps after routing, and
the unchanged logic from the link row to the links buffer's entry data
takes about 510 ps. The tail of the row arrives well before ``front`` on
these paths. About 70 ps is therefore left from ``append`` to the loads of
the bit, for ``front``, its complement and the multiplexer, and eco-7
spends 105 ps there.

Change. ``flow/eco_patch.py`` now stages a cut wire whose kept driver is a
function of the base wire and at most four other nets:

* The stage finds a single gate from a short list of AO, AOI, OA and OAI
  cells for each polarity that the bit's loads read. The carrier and the
  select each pass that one gate. A load that reads the complement gets an
  AOI22 (or an AO22 on a complemented carrier), so no inverter follows the
  multiplexer.
* The complement of ``front`` is a NAND2 of ``append`` and the quick bit,
  beside the AND2 of ``front``, rather than an inverter behind it. Where a
  carrier holds the tail's complement, the gate takes the entry's
  complement from an inverter on the entry, which is early.
* Each staged gate is placed at the centre of the loads that it drives.
* Wires that no single gate fits (the P3 row's next head and tail and the
  CONTROL read) keep the kept synthesis, as before.

Four variants were run before this one. Their figures come from the
repair tables of the stage's logs, which were overwritten by the next run,
so only the figures below remain:

* eco-8a: one AO21 per carrier net, with the multiplexer's cofactors built
  once per bit from ``front`` and the entry, and the buffer of a carrier
  whose loads all moved replaced by the gate. That gave 193 gates,
  -455.0 ps before repair and -153.8 ps after it, because each cofactor gate put a weak cell on
  the path from ``front`` (518 ps of slew at one AOI21xp5).
* eco-8b: one AO22 or AOI22 per carrier net. That gave 142 gates and
  -501.3 ps before repair, with ``front`` and its inverter each driving 64
  loads (95 fF).
* eco-8c: the patched value given at the top of each carrier's buffer
  tree, so that the base's trees keep their loads. The first plan had a
  combinational loop, because one carrier (``_018416_``) is the inverter
  output of another. The second plan left ``p3_data[18]`` apart, because
  the P3 row's kept cone reused a net inside a tree whose top had moved.
  With both mended, it gave 249 gates and -337.4 ps before repair
  (-147.5 ps after repair), because ``front`` then passes the
  multiplexer and the base's tree.
* eco-8d: the staged form above, with the complement of ``front`` by an
  inverter. That gave 106 gates and 3 flops, -204.0 ps before repair, -42.0 ps after
  repair and -33.2 ps after routing (TNS -1,706.2 ps), with 324 cells
  added.

Run eco-8 is ``make eco TOOL_THREADS=4`` with the change as committed.
It stages 21 of the 42 cut wires (the link row, the next entry and the
tag bit) with 35 gates. The patch is 129 gates and 3 flops and is equal to the patched
synthesis in the first round::

   eco prove: equal (exit 0), see .../prove/round_0_sweep/eqcheck.log
   eco prove: equal (exit 0), see .../prove/round_0/eqcheck.log
   proof against the patched netlist	equal in round 1

Repair (``repair_timing``, unchanged cells locked, ``ECO_SETUP_MARGIN`` 20)::

        0 |       0 |       0 |        0 | ... | -256.969 |  -106960.0 |    460 | ...entry_data\[10\]$_DFF_P_/D
    final |       5 |     332 |      220 | ... |  -43.402 |    -3754.3 |    258 | ...entry_data\[10\]$_DFF_P_/D

The stage's summary::

   cells added	349
   cells added by the patch	132
   cells removed	129
   cells moved	0

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-7
     - eco-8
   * - Gates and flops added by the patch
     - 99 and 3
     - 129 and 3
   * - Proof rounds
     - 1
     - 1
   * - Cells added, moved, removed by the sweep
     - 309, 0, 133
     - 349, 0, 129
   * - Setup before repair (placement estimate)
     - -203.0 ps
     - -257.0 ps
   * - Setup after repair (placement estimate)
     - -44.3 ps
     - -43.4 ps
   * - Setup after routing (flow's final report, SS)
     - -34.9 ps (TNS -1,935 ps)
     - -31.6 ps (TNS -1,471.7 ps)
   * - Hold after routing (flow's final report)
     - +13.6 ps
     - +13.6 ps
   * - Router markers
     - 260 (notch)
     - 260 (notch)

The change gains 3.3 ps of setup after routing and a quarter of the total
negative slack, but the revision still misses setup, and it adds 40 more
cells than eco-7. The worst path after routing is the same family::

   11.6  912.9 v rebuffer6585/Y (INVx2_ASAP7_75t_L)
   20.6  933.5 v rebuffer40259/Y (BUFx6f_ASAP7_75t_SL)
   21.8  955.3 ^ eco_cell_1/Y (NAND2x1p5_ASAP7_75t_SL)
   12.4  967.7 v rebuffer40357/Y (INVx5_ASAP7_75t_SL)
   12.1  979.8 ^ rebuffer40358/Y (INVx1_ASAP7_75t_SL)
   16.4  996.2 v eco_cell_29/Y (AOI22xp5_ASAP7_75t_SL)
   27.1 1023.3 v rebuffer40227/Y (BUFx6f_ASAP7_75t_SL)
   ...
        -31.6   slack (VIOLATED)

From ``append`` to the loads the path takes 110 ps, against about 80 ps
of room, and repair has put three buffers around the NAND2 and one behind
the AOI22. The buffers that repair adds on ``front``, its complement and
the staged gates' loads (220 in all) are the cells over the goal. A
multiplexer at the links buffer's side of the cut cannot give ``front`` the
30 ps that it lacks. That needs ``append`` to arrive earlier, which only a
change to the unchanged cells of the group row's compare can give (their
sizes are locked in the ECO), or a select folded into that compare.

``make eco-design`` fails at this commit, because the testbench part of
the quick-return patch no longer applies to ``tb/wqm_tb_directed.svh``
(one hunk is rejected). For the sign-off run below, ``build/eco/design.json``
was written by ``flow/eco_design.py`` directly, with the partly patched
testbench. None of the checks in this run reads the testbench.

Sign-off on eco-8 (``signoff run signoff/wqm_eco.toml -j 4 --only
lock,frozen,equiv,rtl,slack,corners,routing --out build/signoff/eco8``,
after ``make eco-frozen``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 465 s
   PASS  rtl          6 of 6 items passed, 891 s
   PASS  equiv        6 of 6 items passed, 901 s
   PASS  routing      6 of 6 items passed, 1496 s
   FAIL  slack        35 of 36 items passed, 1504 s
           fail setup/func/SS: -0.012397 ns (at least 0), u_flow.u_write_buffer.g_entry[2].entry_address[4]$_SDFFE_PP0P_/QN to u_entry.u_links_buffer.g_entry[4].entry_data[25]$_DFF_P_/D; 21 of 20810 endpoints miss, by 0.114 ns in all
   PASS  corners      11 of 11 items passed, 1511 s
   figures: wire_length_um=1.0374e+06 period_ns=1.25 setup_slack_ns=-0.012397 hold_slack_ns=0.009783

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -12.4
     - +28.0
   * - func
     - TT
     - +265.1
     - +16.4
   * - func
     - FF
     - +368.8
     - +9.8
   * - shift
     - SS
     - +1,075.6
     - +28.0
   * - shift
     - TT
     - +1,130.5
     - +16.4
   * - shift
     - FF
     - +1,160.8
     - +9.8

The netlist is equal to the patched synthesis and to the patched RTL, each
with ``scan_en`` at 0, and the frozen check passes with the 129 swept gates
and the three new flops listed. Setup misses at SS in ``func`` by 12.4 ps
on 21 end points, on the path that the stage's report shows (the five
paths in the report end at the links buffer's entry data and at the
clock-gate enable of entry 2) (eco-min-1 missed by 25.9 ps on 97). The
revision is not signed off on this layout. The goal on changed cells was
not judged by sign-off (``goals`` was left out), and by the stage's own
count it is missed by 49 cells. The scan shift, reset and clock checks and
``make eco-eqcheck`` were not run on eco-8.
