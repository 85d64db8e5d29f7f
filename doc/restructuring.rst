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
