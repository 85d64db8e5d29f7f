Timing restructuring
====================

Three paths of the block must close in one 1.25 ns cycle by architecture: the
flow loop, the group pop loop and the class rotation loop. A fourth family,
the issue decision, runs from the port registers and the P2 rows into nearly
every piece of state. None of them may gain a stage, because each stage would
change a latency that the ports see. They were closed instead by changing
the structure of the RTL. Every change keeps the next-state function of the
block over the states it can reach, so the ports see the same values in every
cycle and the reference model is unchanged.

Measurement
-----------

Each figure is the worst setup slack after global placement at the slow
corner, with the scan flops swapped in, the clock gates in place, 5% on-chip
variation, 40 ps of uncertainty and wires estimated from the placement, as the
placement report gives it. The specification allows -63 ps at this stage (5%
of the period). Every run took the RTL through ``make synth`` and ``make
place`` on four threads, and no setting of synthesis or placement changed
between runs. A path family is named by its start and end points, and its
figure is the worst slack of any path from the one to the other.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Registers
     - WNS (ps)
     - TNS (ps)
   * - P0
     - as first written
     - 49,965
     - 8,702
     - -86.7
     - -3,601.5
   * - P1
     - class pick by outcome (first form), order queue, popped-head copy
     - 50,834
     - 8,712
     - -200.8
     - -5,642.8
   * - P2
     - single-group flag, one-hot picks and banks, retirement gated last
     - 52,318
     - 8,732
     - -45.1
     - -874.4
   * - P3
     - retirement choice in parallel, row tests per source, open-class vectors
     - 50,304
     - 8,732
     - -36.0
     - -160.5
   * - P4
     - port choice from queue places, group read per source, one-hot free map
     - 50,013
     - 8,732
     - -4.3
     - -4.5
   * - P5
     - issue waits per source
     - 48,606
     - 8,732
     - -61.0
     - -348.8
   * - P6
     - row class looked up per source
     - 50,225
     - 8,732
     - -14.9
     - -758.2
   * - P7
     - free-list merge for each case of allocation and return
     - 50,743
     - 8,732
     - -12.4
     - -18.9
   * - P8
     - join test per target class
     - 50,634
     - 8,732
     - -52.4
     - -2,152.2
   * - P9
     - one-hot port choice for the group read
     - 50,909
     - 8,732
     - +12.6
     - 0.0

Placement runs no timing repair, so the cell sizes that synthesis chose decide
much of the result, and a change in one unit moves the sizing elsewhere. Logic
that no change touched moved by up to 90 ps between runs: the path from the
add-work port registers to the group-table addresses went from +34.6 to
-52.4 ps, although P8 changed nothing on it. A single run's figure within
about 50 ps of another is therefore not taken as a result. Every change below
was kept for what it does to the logic depth of its path, and was checked
over several runs. The families that start or end at a macro are estimates,
because the macros have only a typical timing view, which every corner takes
with a 10% derate.

.. list-table:: Worst slack of each path family (ps)
   :header-rows: 1

   * - Family
     - P0
     - P3
     - P7
     - P9
   * - group macro to group macro (class rotation loop)
     - -85.9
     - -4.9
     - +31.8
     - +49.7
   * - links macro to group macro (pop loop into the class pick)
     - -79.8
     - +73.2
     - +116.1
     - +140.8
   * - popped-head registers to group macro
     - -86.7
     - +49.4
     - +111.0
     - +106.4
   * - group macro to group write buffer
     - -65.5
     - +4.7
     - +27.6
     - +63.2
   * - group write buffer to group macro
     - -29.3
     - -6.6
     - +19.6
     - +63.0
   * - port registers to order queue
     - -50.5
     - +89.7
     - +67.5
     - +127.4
   * - add-work ports to group macro
     - -39.9
     - -36.0
     - +34.6
     - +95.8
   * - get-work port to group macro
     - -20.0
     - -29.4
     - -12.4
     - +47.4
   * - free map to free map
     - +28.6
     - -0.0
     - +103.3
     - +150.0
   * - links macro to context rows and completions (flow loop)
     - +30.9
     - +98.3
     - +81.6
     - +111.0

Cycle-exact check
-----------------

After each change the RTL passed lint, the unit benches (directed cases and
random seeds, with the pipeline checker and the write-buffer checker bound in)
and every run of the top-level testbench, with the workload run compared
against the committed port trace. The final RTL was also run through all nine
bench tests with seeds 1 to 3 next to the RTL of P0, with the port trace
printed every cycle: the 27 traces, 501,564 cycles in all, are identical.
The equivalence check (``make eqcheck``, given the synthesized netlist of P0)
also finds that netlist equal to the final RTL from a reset of both clock
domains, with the scan enable held at 0 and the macros compared at their
pins.

Class pick by outcome
---------------------

Before, the get-work at issue took its class and group from the class table as
the operation in P2 leaves it, and that update waited for the P2 group row:
its class (for the class move), its head and tail (whether the group empties),
its non-empty bit and its ready-list link. The pick ran after all of them.

Now ``wqm_class`` works out the pick for each outcome of the operation in P2
from registers alone: no change, a pop that keeps the group, a pop that
empties it, and a group that joins its class. A fifth outcome, the move of a
group that a get-work found under its old class, went when class writes
began to move their group before the acknowledge; a move step in P2 always
leaves at least two groups on its class, so the pick after it is that of a
pop that keeps the group. Each pick is a
one-hot round robin, its group and bank are taken by AND-OR selects, and
whether a class that becomes non-empty would be picked is tested for each
candidate class before the row says which class it is. The row then only
chooses among the outcomes. The group unit makes the class and emptiness
tests on each source of the row (the P3 row, the write buffer, the macro)
before the row is merged, and passes the row's class from each source.

Whether a class list holds a single group is kept as a register beside the
list. In P1 the pick compared each list's head and tail instead, which moved
the worst path to the class rows (-113.4 ps to the group addresses, -200.8 ps
overall). With the flag registered in P2, the class rows had +153.4 ps.

The class rotation loop moved from -85.9 ps (P0) to +49.7 ps (P9), the pop
loop into the pick from -79.8 to +140.8 ps.

Popped-head copy
----------------

The popped head is registered twice in ``wqm_entry``: once for the links
lookup that feeds the next pop, once for the 119-bit entry-store lookup. The
single register of P0 reached both through about 90 ps of buffering before its
first gate. Together with the class pick, the popped-head paths moved from
-86.7 ps (P0) to -30.6 ps (P1) and +106.4 ps (P9).

Write-buffer retirement
-----------------------

Each bank of a write buffer retires its lowest complete entry, else reads the
row of its lowest partial one, unless the bank is read in that cycle. The
bank's read comes late (from the class pick for the group table, from the
popped head for links and the entry store). ``wqm_write_buffer`` now makes the
choice from the entries alone, with one flag per entry and bank formed in
parallel, and the bank's read only gates it at the end. The first form in P2
still gathered the flags entry by entry, which made the buffers the worst
paths (-45.1 ps group buffer to group macro, -38.9 ps links buffer to links
macro). The parallel form of P3 gave -6.6 and +182.7 ps. The group macro to
group buffer family moved from -65.5 ps (P0) to +63.2 ps (P9).

Order queue for both outcomes
-----------------------------

The port order queue's next state depended on whether the operation issued,
and issue comes late (from the group row through the class move and bank rule
4). ``wqm_issue`` now makes the next state both for an issue and for none,
each without the running length count of the first version, and issue only
picks one. Each request port reports its arrival for this. The port registers
to order queue family moved from -50.5 ps (P0) to +114.0 ps (P1).

Port choice from queue places
-----------------------------

The port whose request issues is the eligible port that stands first in the
order queue. P0 searched the queue position by position after the
eligibility of the heads was known. Now the first place of each port, and
which port stands ahead of which, come from the queue registers, so the
eligibility, which waits for the descriptor checks, meets a compare of four.
The chosen port stays one-hot on its way to the group read. The add-work
ports to group macro family moved from -36.0 ps (P3) to +41.1 ps (P4) and
+95.8 ps (P9), the get-work port family from -29.4 to +47.4 ps.

Group read per source
---------------------

Whether the operation at issue reads the group table, and in which bank, is
decoded for each source apart (each add-work port, the get-work pick, a
deschedule, a parked completion, a class access) and the choice of source
comes last, as a one-hot select. The group unit no longer decodes the bank
from the chosen operation's group. This moved the same families as the port
choice, in the same run.

Free map find-first
-------------------

The two-level find-first over the free-entry map is one-hot at both levels,
so the word and bit to clear come without decoding the entry number. The
free map family moved from -0.0 ps (P3) to +117.8 ps (P4).

Issue waits per source
----------------------

Only a tag-switch request and a completion can leave a flow, so the waits of
bank rules 3 and 4 and the context interlock are worked out for those two
sources from their own registers, and the choice of source picks the result.
The path from the free-entry count through issue to the port counts moved
from -4.3 ps (P4) to +313.8 ps (P5).

Free-list merge
---------------

The free list merges what is left of its queue, a returned entry and the
map's lowest entry. Both the allocation (from issue) and the return (from the
flow row) come late, so ``wqm_free_list`` makes the merge for each of their
four cases and they only pick one. The paths into the free map moved from
-14.9 ps (P6) to +92.0 ps (P7).

What is left
------------

In P9 the worst paths run from the class of the get-work in P2 through the
pick for the operation at issue and the group read to the group-table write
enables (+12.6 ps) and addresses (+33.6 ps). The first gates after that
register are weak cells that placement does not resize. Clock-tree and
routing effects are not in these figures.

Completion lane
---------------

The completion lane (see the Pipeline chapter of the specification) adds a
second issue slot, a completion queue of eight, a grant backlog and the write
buffers at the specification's sizes. The group buffer went from 8 entries,
2 writes and 1 lookup per cycle to 16, 4 and 2, the flow buffer from 8, 2 and
3 to 12, 4 and 6, and the links buffer from 8, 2 and 2 to 10, 3 and 3. The
lane RTL as first committed synthesizes to 75,100 cells against 50,343 for
the frozen RTL, and places on the frozen outline at 47% utilization.

Runs lane-1 to lane-5 were measured as above, except that every run took
three threads, and each family figure comes from ``make place-families``,
which reports the worst setup slack between the start and end points of every
family and writes the worst path of each. Run lane-1 is the committed lane
RTL and reproduces the earlier placement of that RTL exactly. The runs are
cumulative, except where a change was withdrawn.

From lane-6 on, placement also repairs setup timing, after the last select of
every group bank address has been moved to its pin (see Placement repair
below). These runs took three or four threads, and a netlist placed on three
and on four threads gave the same figures (lane-7, and lane-9 again for the
global route). Lane-7 is the lane-4 RTL placed as lane-6, so the two differ
only by the RTL change of lane-6, and lane-8 and lane-9 each leave out one
placement step of lane-6.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Registers
     - WNS (ps)
     - TNS (ps)
   * - lane-1
     - lane RTL as committed
     - 75,100
     - 9,688
     - -290.3
     - -104,213.9
   * - lane-2
     - join test from a table of classes
     - 75,995
     - 9,688
     - -165.0
     - -75,114.2
   * - lane-3
     - lane-2, write-buffer lookup by AND-OR, lowest entry by prefix OR
     - 72,320
     - 9,688
     - -319.5
     - -198,721.6
   * - lane-4
     - lane-2, write-buffer lookup by AND-OR (kept)
     - 72,713
     - 9,688
     - -112.3
     - -76,515.9
   * - lane-5
     - lane-4, emptiness and class tests per bank and per source (withdrawn)
     - 73,051
     - 9,688
     - -233.5
     - -211,738.3
   * - lane-6
     - lane-4, ready-link entry by class; placement repair with the address
       selects at the bank pins and buffers at the macro outputs
     - 78,295
     - 9,688
     - +83.8
     - 0.0
   * - lane-7
     - lane-4 RTL, placed as lane-6
     - 72,713
     - 9,688
     - +71.3
     - 0.0
   * - lane-8
     - lane-6 without the moves of the address selects
     - 78,295
     - 9,688
     - +68.6
     - 0.0
   * - lane-9
     - lane-6 without the macro output buffers (kept)
     - 78,295
     - 9,688
     - +87.5
     - 0.0

.. list-table:: Worst slack of each path family in the lane runs (ps)
   :header-rows: 1

   * - Family
     - P9
     - lane-1
     - lane-2
     - lane-3
     - lane-4
     - lane-5
   * - group macro to group macro (class rotation loop)
     - +49.7
     - -290.3
     - -92.9
     - -187.6
     - -35.1
     - -183.0
   * - links macro to group macro
     - +140.8
     - -149.3
     - -106.2
     - -50.2
     - +6.8
     - -123.3
   * - popped-head registers to group macro
     - +106.4
     - -201.2
     - -135.5
     - -67.1
     - -33.8
     - -96.4
   * - group macro to group write buffer
     - +63.2
     - -181.4
     - -83.2
     - -164.6
     - -82.4
     - -199.5
   * - group write buffer to group macro
     - +63.0
     - -223.2
     - -130.8
     - -319.5
     - -73.3
     - -167.3
   * - add-work ports to group macro
     - +95.8
     - -229.1
     - -165.0
     - -117.4
     - +29.8
     - -146.4
   * - get-work port to group macro
     - +47.4
     - -198.2
     - -124.3
     - -129.2
     - -28.4
     - -205.4
   * - links macro to context rows (flow loop)
     - +111.0
     - +33.3
     - +13.8
     - -1.6
     - -55.4
     - -70.0
   * - links macro to completion queue
     - none
     - -117.5
     - -43.2
     - -69.6
     - -80.6
     - -191.6

Between runs, families moved by up to 230 ps and in both directions, against
about 90 ps in P0 to P9, so a single figure is read together with the logic
of its path. The same netlist placed twice gave identical figures (lane-1 and
the earlier placement), so the spread comes from the netlist and not from the
placer.

.. list-table:: Worst slack of each path family with placement repair (ps)
   :header-rows: 1

   * - Family
     - lane-4
     - lane-6
     - lane-7
     - lane-8
     - lane-9
   * - group macro to group macro (class rotation loop)
     - -35.1
     - +133.8
     - +96.2
     - +123.6
     - +142.3
   * - links macro to group macro
     - +6.8
     - +157.1
     - +131.5
     - +147.4
     - +161.5
   * - popped-head registers to group macro
     - -33.8
     - +158.3
     - +125.0
     - +139.8
     - +153.7
   * - group macro to group write buffer
     - -82.4
     - +113.9
     - +83.6
     - +106.5
     - +119.9
   * - group write buffer to group macro
     - -73.3
     - +129.4
     - +106.6
     - +112.2
     - +99.7
   * - add-work ports to group macro
     - +29.8
     - +186.8
     - +94.6
     - +158.4
     - +165.0
   * - get-work port to group macro
     - -28.4
     - +95.4
     - +71.3
     - +77.4
     - +93.8
   * - links macro to context rows (flow loop)
     - -55.4
     - +126.3
     - +111.9
     - +110.3
     - +139.4
   * - links macro to completion queue
     - -80.6
     - +113.8
     - +108.5
     - +120.2
     - +134.5

The placed design grows with the repair. The area below counts the cells,
the macros and the tap cells, and is given over the L's core of
40,494.1 um2 (the placement report divides by the bounding box of the core
instead). The SLVT share is that of ``make vt-share``.

.. list-table:: Size of the placed design
   :header-rows: 1

   * - Run
     - Placed cells
     - Area (um2)
     - Share of the L's core
     - SLVT share
   * - lane-4
     - not kept
     - 25,414
     - 62.8%
     - not kept
   * - lane-6
     - 91,113
     - 26,447
     - 65.3%
     - 23.4%
   * - lane-7
     - 83,559
     - 25,667
     - 63.4%
     - 23.6%
   * - lane-8
     - 90,479
     - 26,379
     - 65.1%
     - 21.3%
   * - lane-9
     - 90,775
     - 26,413
     - 65.2%
     - 21.9%

Causes in lane-1
~~~~~~~~~~~~~~~~

Six of the nine families end at a group-table address, and all six end in
the same way. The read-bank select of the group unit is placed in the hub,
and its last gate is a weak cell that drives a long wire. On the worst path
(``u_group.u_table_bank2`` ``rd_out[31]`` to ``u_group.u_table_bank6``
``addr_in[5]``) the logic reaches that gate at 1,017.5 ps, and the rest costs
about 430 ps: the ``AO221x1`` itself (132.7 ps into 16.9 fF), an ``AOI21x1``,
three buffers (165 ps) and 93 ps of wire to the far corner of the south-east
quarter. Placement runs no timing repair, so these cells keep the sizes that
synthesis gave them from a wire estimate. The frozen design had the same last
select, without the precedence of the completion lane, and its hub held a
third fewer cells on the same outline. In the picture of lane-1 (``make
picture``) the cells fill the whole L at an even density, the street between
the two rows of group macros included, and bank 6 of the group table sits in
the far south-east corner.

The class rotation loop (-290.3 ps, frozen +49.7) starts at the class field of
the group row. After the bank select of the port lane's row, the join test
compared the row's class with the class last served and with every class
position to find whether a class that becomes requested would be picked. The
frozen design made the same test on three sources of the row. The lane adds a
fourth source (the completion lane's P3 row), and the class state that the
test reads now passes the join completion's update first. On the lane-1
path the class bit passes 16 levels (355 ps) between the bank select of the
row and the selects of the pick, which is where the join test lies.

The links macro (-149.3 ps, frozen +140.8) and the popped-head registers
(-201.2 ps, frozen +106.4) reach the group macros through the popped group's
emptiness test, in which the next entry from the links buffer is compared
with the group's tail before it decides the pick. The popped head passes
three inverters of the placement's buffering (one with a fan-out of 12) and
then looks itself up in the links buffer, which found its entry by a
priority chain of one select per entry. The chain was the same in the frozen
design, over 8 entries instead of 10, and the group buffer's chain grew from
8 to 16.

The group buffer to group macro family (-223.2 ps, frozen +63.0) runs from an
entry's valid flag to the read-bank select through about 20 levels of weak
cells (``INVx1`` into four loads at 111 ps, ``NAND2x1`` into eleven at 79 ps).
The buffer's lookup and its lowest-entry search both cover 16 entries instead
of 8.

The group macro to group buffer family (-181.4 ps, frozen +63.2) starts at a
group macro output with a fan-out of 19 and no buffer (209 ps into the first
gate). It passes the emptiness test and ends at the entry that the port lane's
ready link takes in the group buffer, which is known only once the row's class
has chosen the class tail that the link writes, and then meets the compare
with all 16 entries.

The add-work and get-work port families (-229.1 and -198.2 ps, frozen +95.8
and +47.4) start at the port counts and pass the port choice, the class pick
and the read-bank select. Their logic is that of the frozen design with the
completion lane's bank test (``pick_shared``) beside it. The add-work path ends
in an ``AO222x2`` and an ``INVx2`` that drives 35.3 fF and 99 ps of wire.

The flow loop (+33.3 ps, frozen +111.0) gained a second successor match: the
flow-next field of each lane's links row now fans out to 48 context compares
per lane (a ``BUFx5`` into 47 loads, 108 ps in lane-4). The links macro to
completion queue family (-117.5 ps) is new. It ends at the place of the queue
that the completion takes, where an ``OR5x2`` and an ``OA211x2`` with a fan-out
of 13 cost 265 ps.

Join test by class
~~~~~~~~~~~~~~~~~~

``wqm_class`` now works out, for every class, whether it would be picked if it
became requested, from the mask, the non-empty flags and the class last
served, which are all registers. The class of each source of the row only
selects one bit of that vector by an AND-OR of its decode, and a class number
at or above ``NUM_CLASSES`` selects none. This is the same function as before
for every input, not only for reachable states. The class rotation loop moved
from -290.3 ps (lane-1) to -92.9 ps (lane-2), and the worst path of lane-2
starts at the tail field, not the class field, of the group row.

Write-buffer lookup by AND-OR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wqm_write_buffer`` ORs the fields and data of every entry whose row matches
the lookup, each gated by its own hit, instead of letting the last matching
entry win. The two forms agree whenever at most one valid entry holds a row,
which the merge rule of the Write buffers section guarantees. The assertion
``write_buffer_one_entry`` checks it in every cycle of every bench run. It
fired on a copy of the buffer whose merge was disabled, given the same row in
two cycles, and stayed silent on the buffer itself. The popped-head family
moved from -135.5 ps (lane-2) to -33.8 ps (lane-4) and the links macro to
group macro family from -106.2 to +6.8 ps. Both moved the same way in lane-3,
which also held the change. Synthesis gave 3,282 fewer cells.

Ready-link entry by class
~~~~~~~~~~~~~~~~~~~~~~~~~

The port lane's ready link in P2 writes the old tail of the class that its
group joins or returns to. For a join and for the step that ends a move,
that class is the class field of the row, so the tail was chosen only once
the row had arrived, and was then compared with all 16 entries of the group
buffer and with the three older writes of the cycle to find the entry that
the link merges into.

``wqm_class`` now gives the group buffer the tail of every class, which comes
from registers after the join completion of P3, and a one-hot choice of the
class whose tail the link writes (``link_choice``). The buffer compares every
tail with every entry and with the older writes beforehand (20 times 16
compares of 11 bits, and 20 times 3), and the choice only selects one hit
vector by AND-OR, as the join test does with its table. The choice decodes one
class number, so it never has more than one bit set, and the link is valid
exactly when a bit is set. Together, the class table and the buffer therefore
compute the same function as before for every input, not only for reachable
states, and the change needs no assertion. Synthesis gave 5,582 more cells
(78,295 against 72,713).

Lane-7 and lane-6 differ by this change alone. The group macro to group
buffer family, which it aims at, moved from +83.6 to +113.9 ps, but every
other family moved the same way, by 5 to 92 ps, so the share of the change
cannot be told from the spread between runs. It is kept because it takes
the row's class off the compare with the buffer entries.

Placement repair
~~~~~~~~~~~~~~~~

Placement now runs two steps of its own between global and detailed
placement. ``flow/place_guide.tcl`` runs before the flow sizes the design
for slew and load, and moves the address selects of the group banks (see
below). ``flow/place_repair.tcl`` runs after that sizing and repairs setup
timing on the placement's own wire estimate, aiming at a slack of 0. The
repair sizes cells, adds and removes buffers, swaps pins and rebuilds small
cones of logic between registers. It leaves every register as synthesis
named it, so the placed netlist keeps the pairing that the equivalence check
uses. Detailed placement then legalizes the new cells.

The proposals asked for a region or a repair. A region fixes where the
selects sit but not their size, and the wire from the hub into the group
quarter needs buffers wherever they sit. The causes found in lane-1 were
weak cells sized by synthesis from a wire estimate, on the address selects,
on the completion queue's place select and on the fan-out of the flow-next
field. The repair sizes every cell on a failing path once the placement is
known, so it covers all three, and the address selects are moved to the
macros before it runs.

.. list-table:: The setup repair at placement
   :header-rows: 1

   * - Run
     - WNS before (ps)
     - TNS before (ps)
     - WNS after (ps)
     - Cells sized
     - Buffers added
     - Buffers removed
     - Pins swapped
     - Area
   * - lane-6
     - -170.7
     - -22,330.9
     - +73.2
     - 49,722
     - 3,657
     - 3,508
     - 1,559
     - +0.7%
   * - lane-7
     - -196.5
     - -97,305.8
     - +64.1
     - 39,125
     - 3,508
     - 2,940
     - 1,808
     - +0.8%
   * - lane-8
     - -120.5
     - -22,031.8
     - +58.2
     - 30,213
     - 2,689
     - 3,000
     - 896
     - +0.4%
   * - lane-9
     - -170.7
     - -21,058.2
     - +80.9
     - 47,975
     - 3,189
     - 3,041
     - 1,657
     - +0.7%

The slacks before and after are those of the placement report around the
repair, before detailed placement and with the selects already moved, and
the TNS after the repair was 0.0 in every run. The other columns are the
repair's own counts. The completion queue's place select no longer appears
on the worst path of its family. In lane-9 that path ends at the queue
count (+134.5 ps), and the flow loop stands at +139.4 ps with the flow-next
fan-out buffered by the repair.

Address selects at the bank pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From each address pin of the eight group macros, ``place_guide.tcl`` walks
back over nets with a single load through buffers and inverters to the
first other cell, which is the last select of that address bit, and moves
these cells to 1.5 um outside the pin. It stops at a register or a macro.
Lane-6 moved 128 cells for the 64 pins, and lane-7 moved 87. The wire from
the hub then runs into the inputs of the select, and the repair buffers it
there and sizes the select for its short wire to the pin.

The address pins sit at the north end of each macro, because the macros
are placed R0 or MY only. The selects of the lower row therefore land in the
street between the two rows, as proposed, and those of the upper row along
the north edge of the quarter, next to the hub. Lane-8 leaves the moves out.
Against lane-6 it loses 15 ps of WNS (+68.6 against +83.8 ps) and 10 to
28 ps on the families that end at a group address: the rotation loop
(+123.6 against +133.8 ps), the add-work ports (+158.4 against +186.8 ps)
and the get-work port (+77.4 against +95.4 ps). Before the repair the moves
cost 50 ps (-170.7 against -120.5 ps), since the wires into the selects were
not buffered yet.

Macro output buffers
~~~~~~~~~~~~~~~~~~~~

Lane-6 also put a ``BUFx4f`` 1.5 um from every macro output with 8 or more
loads: 357 outputs, the group macros' ``rd_out`` with 18 or 19 loads among
them. The repair took more than half of them out again and sized most of
the others down (in lane-7, 137 of 311 remained, most of them as
``BUFx2``). Lane-9 leaves them out and reaches +87.5 ps against +83.8 ps,
with five families better and four worse by 2 to 30 ps, which is within
the spread between runs. In the macros' timing views ``rd_out`` follows the
clock by 218 ps whatever its load, and its slew grows by 0.44 ps per fF, so a
buffer at the pin only adds its own delay. The buffers were withdrawn, and
lane-9 holds the placement steps that are kept. With timing views of real
SRAMs the choice should be made again, because those drive a large load
more slowly.

Withdrawn changes
~~~~~~~~~~~~~~~~~

Lane-3 also formed the lowest entry of each bank with its own OR of the lower
entries for every bit, in place of ``x & -x``. The run was the worst of the
series (-319.5 ps, TNS -198,721.6 ps) and its worst path ran through the
lookup into four buffers of wire, so the form was returned to ``x & -x`` and
lane-4 measured the lookup alone.

Lane-5 made the class and emptiness tests of the port lane's row on every bank
of the macro before the bank select, and tested whether the popped head's
next entry is the tail on the buffered field and on each links bank before
the merge. Eight families lost 60 to 180 ps against lane-4 (the flow loop
lost 15 ps), and the worst rotation path ran from a class bit of a group
macro through two levels of buffering for the added load into the new
per-bank compare. The change was withdrawn. It may return once the macro
outputs are buffered (see below).

Cycle-exact check
~~~~~~~~~~~~~~~~~

The port trace of the sustained workload was written from the committed lane
RTL with ``make bench-trace`` into the build folder. It is not
``tests/cases/workload_trace.hex``, which holds the frozen RTL's trace, and
it first differs from that one at line 2,667. The RTL of lane-2, lane-4 and
lane-6 each ran every bench run, with the workload against it. The bench
programs were compiled without C++ optimization to save build time (for
lane-6, ``OPT_FAST``, ``OPT_GLOBAL`` and ``OPT_SLOW`` at ``-O0`` on the make
command line), which made the workload run take 90 to 116 s instead of
29 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - lane-2
     - all twelve runs of the bench, the workload against the lane-1 trace
     - all pass
   * - lane-4
     - all twelve runs of the bench, the workload against the lane-1 trace
     - all pass, ``port_ops_per_kcycle`` 1000.0,
       ``atomic_port_ops_per_kcycle`` 1000.0
   * - lane-6
     - all twelve runs of the bench, the workload against the lane-1 trace
     - all pass, with the same figures as lane-4
   * - lane-2
     - workload against the frozen RTL's trace, to see the comparison fail
     - fails at cycle 2,665 after initialization, as expected

The withdrawn forms of lane-3 and lane-5 were not run on the bench.

The equivalence check (``make eqcheck``) was given the synthesized netlist of
lane-1 against the RTL of later runs, with the scan enable held at 0 and
the macros compared at their pins. Against the RTL of lane-2 it found them
equal from a reset of both clock domains. Against the RTL of lane-4, on one
thread with a wall budget of 1,200 s, it gave no answer (exit 2), with the
group macros' inputs undecided. The lookup change is equal only over the
states the buffer can reach, and the check found no relation between the
registers that would carry the rule of one entry for each row. That result
is open, and the bench and the assertion are the evidence for lane-4.

Given the synthesized netlist of lane-4 against the RTL of lane-6, on four
threads with a wall budget of 1,500 s, the check again gave no answer (exit
2), with 6,237 points undecided, the group macros' inputs among them, and
reported registers without a partner as it did for lane-4. A proof of the group buffer alone was also
tried, with the buffer of lane-4 and that of lane-6 both fed from a class
number and the class tails as ``wqm_class`` feeds them, and their registers
paired by name. It proved the class choice, the link and the free entries
equal, and the entry slots of the three older writes for 44 of their 48 bits,
but did not decide the slot of the ready link itself within 30 minutes, which
is the part that changed. The change of lane-6 therefore rests on the bench
and on its construction. The placed netlist of lane-9, after the repair at
placement, was found equal to the RTL of lane-6 in 171 s (exit 0), as CI
checks it.

Clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane-9 was taken on through the clock tree and the global route (``make
global-route``), and the detailed route was not started. The placement was
made anew for this and gave the figures of lane-9 exactly, and a second run
with the final scripts repeated every figure below. The flow repairs
timing at both steps as it did for the frozen design: setup and hold after
the tree on the placement's wires, with a hold margin of 10 ps, then slew,
load, setup and hold again on the wires of the global route. The tree of
``clk`` has a latency of 316.7 to 349.4 ps and a skew of 32.7 ps by the tree
builder's own count, above the 30 ps that the flow asks for and within the
50 ps that the clock report allows.

.. list-table:: Lane-9 after the global route (ps)
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - worst setup slack
     - +23.9
     - +348.5
   * - worst hold slack
     - +24.4
     - +10.0
   * - setup TNS, hold TNS
     - 0.0, 0.0
     - 0.0, 0.0

The worst setup path after the global route ends at the clock-gate enable of
a free-map word, and none of the nine families is the worst. The repair at
the global route added 1,607 buffers and sized 13,487 cells, and the design
then covers 26,758 um2, 66.1% of the L's core. The global route has
1,259,871 um of wire. After its repair 1,289 gcell edges exceed the
adjusted capacity by 1,311 tracks in all, each with tracks left. The
tightest area, at (141.4, 67.3) to (143.6, 69.5) um, lies in the street
below bank 0 of the group table, at 111% of what the detailed route can
fill, and 1.8% of the die is above 100%.

Routed (lane-10)
~~~~~~~~~~~~~~~~

Lane-10 is ``make gds`` at eight threads on the lane RTL with the bench and
trace changes merged (the RTL of lane-9 with the egress assertions in
generate blocks). It took about seven minutes to GDS. The router leaves only
the 260 markers at the packet-input pins of the notch edge that the frozen
design has (run record "L outline"), and the flow's final report gives
setup +40.5 ps and hold +6.9 ps on its own extraction, with the design at
26,758 um2, 49% of the die. The sign-off command, run with ``--only`` on
its GDS (size, placement, structure, grid, macros, LVS, equivalence,
electrical, parasitics, slack, corners, routing and DRC), passed all 13 of
them (``SIGNOFF PARTIAL wqm: 13 passed``), with 78,275 cells by its count,
12,477 um2 of cell area, 1.03 m of wire and these slacks:

.. list-table:: Lane-10 at sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, typical, FF
     - Hold FF, typical, SS
   * - ``func``
     - +45.4, +314.3, +374.6
     - +2.2, +8.3, +10.7
   * - ``shift``
     - +1,085.0 at SS
     - as ``func``

Hold at FF is thinner than the frozen design's +8.7 ps. A block timed flat at
a level above read 4 to 6 ps less hold than alone, so this margin would not
survive there. Setup at SS is close to the frozen design's +53.8 ps.

Hold margin (lane-11)
~~~~~~~~~~~~~~~~~~~~~

The global route of lane-9 read +10.0 ps of hold at FF, and sign-off read
+2.2 ps on the routed lane-10, so the routed design lost about 8 ps against
what the last hold repair aimed for (the frozen design lost 1.5 ps in run
12). The flow's hold margin is now 18 ps instead of 10 (``flow/config.mk``).
It covers that loss, the 4 to 6 ps that a level above reads when it times
the block flat, and 4 ps for the spread between runs. Lane-11 is ``make
gds`` at four threads on the lane RTL and scripts with only this change. It
took about 13 minutes to GDS, and the router again left only the 260
markers at the packet-input pins.

.. list-table:: Lane-10 against lane-11 (ps)
   :header-rows: 1

   * - Figure
     - Lane-10 (margin 10)
     - Lane-11 (margin 18)
   * - Global route, setup SS and FF
     - +23.9, +348.5 (lane-9)
     - +25.6, +343.5
   * - Global route, hold SS and FF
     - +24.4, +10.0 (lane-9)
     - +31.1, +18.0
   * - Flow's final report, setup and hold
     - +40.5, +6.9
     - +37.1, +13.7
   * - Sign-off setup, ``func``, SS, typical and FF
     - +45.4, +314.3, +374.6
     - +43.1, +306.4, +368.9
   * - Sign-off setup, ``shift``, SS
     - +1,085.0
     - +1,075.6
   * - Sign-off hold, both modes, FF, typical and SS
     - +2.2, +8.3, +10.7
     - +9.8, +16.3, +26.4
   * - Hold buffers after the tree and at the global route
     - not recorded
     - 3,617 and 346
   * - Design area after routing
     - 26,758 um2, 66.1% of the L core
     - 26,910 um2, 66.5% of the L core

The sign-off figures come from ``signoff run signoff/wqm.toml --only
slack,corners`` on the GDS of lane-11, in which both checks passed. Hold at
FF rose by 7.6 ps for the 8 ps added to the margin, and setup at SS gave up
2.3 ps. The worst hold path
at FF is now a core-fabric input into its capture register through one hold
buffer::

   Startpoint: aw_data[87] (input port clocked by clk)
   Endpoint: u_aw_ingress.u_port.capture_data[87]$_DFF_P_
     1    0.6395    0.0063    0.0143    0.2259 v hold33696/Y (BUFx4_ASAP7_75t_L)
                                        0.0098   slack (MET)

What is left
~~~~~~~~~~~~

The completion lane meets timing through the detailed route, by the sign-off
command's own slack check. Not run on it: the gate-level simulation, power
and IR drop, the constraint audit and the whole sign-off run with its
record. The ECO of the quick-return revision on the routed database of
lane-11 (run eco-6) was proved equal to the patched synthesis but did not
route (see Quick-return ECO below). The figures rest on the abstract timing
views of the SRAMs and are estimates.
The lane RTL fills 60.4% of the frozen outline's core at synthesis (58.7%
for lane-4), above the 52% that fixed the outline. The floorplan check now
holds the starting utilization to a ceiling of 61%, derived from these runs
(physical specification, Floorplan), and all eight of its checks pass. The
placed design of lane-9 fills 65.2%.

Proposals
~~~~~~~~~

Each expected gain below was read off the lane-1 or lane-4 paths. The
result names the run that measured the fix, against the run before it. A
change of kind "specification" changes behaviour and needs the
specification, a review and the bench before it is made.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
     - Kind
     - Expected gain
     - Result
   * - last select of the group read address far from the macros, in weak
       cells
     - place the eight bank-address selects in the street between the two
       rows of group macros, and size their drivers (a region for the cells
       that drive ``addr_in``, or timing repair at placement)
     - placement
     - 150 to 250 ps on the seven families that end at a group address
     - done in lane-6 by moving the selects to the bank pins and repairing
       timing at placement; on the lane-4 RTL (lane-7) the six families
       that end at a group address gained 65 to 180 ps, and the moves alone
       gave 10 to 28 ps (lane-8 against lane-6)
   * - group macro outputs with a fan-out of 18 or 19 and no buffer
     - a buffer at each ``rd_out`` of the group macros
     - placement
     - 80 to 150 ps on the rotation loop and the group macro to group buffer
       family
     - tried in lane-6, no gain (lane-9 without them: +87.5 against
       +83.8 ps), withdrawn while the macros' views drive any load in
       218 ps
   * - entry of the port lane's ready link in the group buffer waits for the
       row's class
     - compare the tail of every class with every entry from registers, and
       let the row's class select the hit vector, as the join test does
     - cycle-exact RTL (about 320 compares of 11 bits)
     - about 100 ps on the group macro to group buffer family, the worst of
       lane-4
     - done in lane-6, 5,582 more cells; the family moved from +83.6
       (lane-7) to +113.9 ps, within the spread of the other families
   * - fan-out of the flow-next field into two successor matches of 48
       contexts
     - a buffer tree placed at the context table, or a copy of the merged
       field for each half of the contexts
     - placement, or cycle-exact RTL
     - 60 to 100 ps on the flow loop
     - buffered by the repair at placement; the flow loop went from -55.4
       (lane-4) to +139.4 ps (lane-9), so the copy was not made
   * - weak cells on the completion queue's place select
     - size the select and its driver
     - placement
     - about 150 ps on the links macro to completion queue family
     - sized by the repair at placement; the family went from -80.6
       (lane-4) to +134.5 ps (lane-9)
   * - the group buffer's 16 entries, which set every lookup and insert
       compare and the lowest-entry search
     - count the writes still in flight in the limit test of rule 2, so that
       the limit reserves no entries, and shrink the buffer to about 10
     - specification
     - about one select level on each lookup and insert, fewer cells in the
       hub
     - not made
   * - the rank of earlier writes in the choice of a free entry
     - give each write of the cycle its own set of entries
     - specification (the order of retirement changes)
     - two select levels on the late write valid paths
     - not made
   * - tests before the bank select (lane-5)
     - retry after the macro outputs are buffered
     - cycle-exact RTL
     - unknown, since lane-5 lost up to 180 ps without the buffers
     - not made, since the buffers brought no gain

Quick-return ECO
----------------

The quick-return revision is not a restructuring for timing, but it is the
one change made on the routed database, so its effect on the paths is kept
here. The patch adds the CONTROL bit, a port flop for ``ts_req_quick`` and a
quick bit in the operation of P2. A deschedule whose quick bit is set writes
its entry as the group's head rather than its tail, and the link write goes
from the new entry to the old head rather than from the old tail to the new
entry. It touches the group pop loop only at its write side: the P3 group
row (``p3_row``) and the address and data of the links write buffer, which
the group row in P2 feeds through the bypass. The read side of the loop, from
the links row of the popped head to the next read address, is unchanged.

In run eco-1 the ECO stage kept the routed logic of the links write buffer
and gave 142 of its pins the new link row and link entry. That layout kept
the base's worst setup slack almost unchanged (+51.0 ps at SS in ``func``,
against +53.8 ps), but it was not equivalent to the patched RTL, because
nets that agreed on the random patterns only were taken as equal (run record
"ECO stage on the run 12 database").

The equivalent ECO (run eco-5) copies the whole patched cone of each of the
375 end points that differ, almost all in the links write buffer, and
reuses only routed nets that a solver proves equal. Those cones come at the
sizes of the patched synthesis and sit on the write side of the loop, so the
ECO's repair had to work on them. Before repair the worst path ran to the
address of links buffer entry 1 at -377.7 ps (placement estimate). After
repair and routing, on the stage's own extraction, the worst path of eco-4
ran from an entry address of the flow write buffer through the P2 group row
and the link-row compare into the new enable of the clock gate of links
buffer entry 0 (-12.2 ps). Sign-off gives eco-5 a worst setup slack of
+3.8 ps over every mode and corner, against +53.8 ps in the base, with hold
unchanged at +8.7 ps. The read side of the loop is unchanged.

On the completion lane's database (run eco-6, record "ECO stage on the run
12 database") the same kind of path is far worse. The links write buffer
has ten entries there, so 464 end points were copied whole with 2,334
gates, and their cones sit in the hub, the densest part of the lane. Before
repair the worst path ran into the address of links buffer entry 7 at
-790.8 ps, and after repair, with every unchanged cell locked, the path
from a flow write-buffer entry address to the clock-gate enable of links
buffer entry 9 still missed by 149.5 ps. The incremental route did not close
in the same area, so no timing after routing exists for the lane's ECO.

With the cut option (``ECO_CUT``, run eco-min-1 on the completion lane's
base) the stage no longer copies those cones. It finds the routed nets that
carry the row's tail, the P2 entry, the P3 row's next head and tail, tag
bit 0 at the tag-switch port and the CONTROL read value, and gives their
loads inside the links write buffer, the P3 row, the port and the read
register the patched values. The patch is then 97 gates and 3 flops, proved
equal to the patched synthesis in one round. In that run the patch still
widened the operation, so the completion lane's 63 registers of the P2
operation took the patched names; the patch now keeps them (Design review,
Q13).

The multiplexer on ``front`` now sits in the link row itself, ahead of the
links buffer's address compares, so it lengthens the write side of the loop
where the cones of eco-5 had been rebuilt at synthesis sizes. The worst end
points of eco-min-1 are the enables of the links buffer's entry clock gates
and the entries' address and data bits, which the link row's multiplexer
feeds. The worst, the clock gate of entry 6, has -45.7 ps after routing
(flow extraction at SS) against +40.5 ps on the lane's base, with 217 repair
buffers in place. Sign-off's extraction gives -25.9 ps at SS in ``func``,
from a flow write-buffer address to that enable, with 97 end points short,
so this layout is not signed off. The P3 row's multiplexers sit at the row's register
inputs, and none of the 20 worst paths ends there.

The select of that multiplexer is late. ``front`` is the AND of ``append``
and the port lane's quick bit, and ``append`` comes from the group row's
compare with the flow write buffer, so it reaches the multiplexer at about
915 ps at SS. The unchanged logic behind the link row takes about 510 ps
to the entry data of the links buffer, which leaves about 70 ps for
``front``, its complement, the multiplexer and the load of the bit. The
row's tail arrives earlier and is not the limit. On the base of run 17
(run eco-8, against eco-7) the stage therefore builds each link-row and
next-entry bit as one gate for each polarity that the bit's loads read
(an AO22, or an AOI22 where a load reads the complement), so that
``front`` and the tail each pass one gate and no inverter follows it. The
complement of ``front`` is a NAND2 beside the AND2 of ``front``, and each
gate is placed at the centre of its loads. One gate for every routed
carrier net was tried and was slower (eco-8b, -501.3 ps before repair),
because it multiplies the fan-out of ``front``.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-7
     - eco-8
   * - Gates and flops added by the patch
     - 99 and 3
     - 129 and 3
   * - Cells added, moved
     - 309, 0
     - 349, 0
   * - Setup before repair (placement estimate)
     - -203.0 ps
     - -257.0 ps
   * - Setup after routing (flow's final report, SS)
     - -34.9 ps
     - -31.6 ps
   * - Hold after routing
     - +13.6 ps
     - +13.6 ps

Neither layout meets setup or the goal of 300 cells added or moved. The
staged form gains 3.3 ps after routing, and repair still adds about 220
buffers around ``front``. Sign-off gives eco-8 -12.4 ps of setup at SS in
``func`` on 21 end points of the links buffer, and +9.8 ps of
hold at FF, so the revision is not signed off on this layout. Closing the ECO needs ``append`` to arrive
earlier, either by sizing the group row's compare, whose cells the ECO
keeps locked, or by folding the quick bit into that compare.

The quick bit as the select
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch now selects the link row and the next entry with the quick bit of
the operation in P2 (``u_issue.p2_quick``) alone, a flop, instead of
``front``. The group-next write is made only under ``link_valid``, which
holds ``append``, and the row's head and tail change only within an append,
so every outcome stays as it was (Design review, Q13). The late ``append``
no longer reaches the multiplexer, and the stage keeps the one gate for
each polarity of eco-8. The ECO stage also leaves every scan input and scan
enable on its routed net (runs eco-9 and eco-10, record "The scan chain
kept").

.. list-table:: The ECO on the base of run 17 (ps)
   :header-rows: 1

   * - Figure
     - Base (run 17)
     - eco-8
     - eco-10
   * - Setup before repair (placement estimate)
     - none
     - -257.0
     - -5.4 (eco-9, same plan)
   * - Setup after routing (flow's final report, SS)
     - +37.1
     - -31.6
     - +31.5
   * - Sign-off setup, ``func`` at SS
     - +43.1
     - -12.4
     - +42.6
   * - Sign-off hold, FF
     - +9.8
     - +9.8
     - +10.0

Run eco-10 adds 169 cells and moves none (121 gates and 3 flops from the
patch, 42 repair buffers, three hold buffers), and sweeps 126. Its worst
setup path at SS in ``func`` is within 0.5 ps of the base's, so the write
side of the group pop loop no longer limits the revision.

On the 247 end points that the patch changes, almost all in the links
write buffer, ``make eco-paths`` on the build of run 19 (the flow's own
extraction at SS, both revisions) gives the slack before and after:

.. list-table:: The patch's end points, base and revision of run 19 (ps)
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Worst setup
     - +109.1, links buffer entry 0 address bit 0
     - +52.8, links buffer entry 4 address bit 7
   * - Worst hold
     - +43.5, tag-switch port slot 0 bit 8
     - +43.3, the same end point

The patch takes 56 ps of setup from its own end points by the flow's
extraction. By sign-off's extraction the revision's worst path (+42.6 ps,
from a group write-buffer entry address) ends at bit 25 of links-buffer
entry 4's data, an end point that the patch does not change logically,
against the base's worst of +43.1 ps at the free map's find-first (run 19,
record of run 19).
