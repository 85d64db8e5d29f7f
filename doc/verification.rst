Verification
============

The top-level testbench ``wqm_tb`` drives the ports of ``wqm`` as the packet
engines, the packet-input unit and a register master would, and checks every
output against its own model of the rules in the interface chapter. It was
written from the specification alone. It runs in Verilator, as the sign-off
command builds it, and in the four-state simulator, and the two give the same
port traffic cycle for cycle.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/wqm_tb.sv``
     - clocks and resets, the design, port drivers, the monitor, the 48
       engines, the register master and the port trace
   * - ``tb/wqm_tb_tests.svh``
     - the runs, included into ``wqm_tb``
   * - ``tb/wqm_tb_directed.svh``
     - the directed run, which brings the write buffers to their last entry
       or past their limit and releases entries across whole blocks of 32,
       included after the runs
   * - ``tb/wqm_tb_model.sv``
     - the model of the interface rules and the set of outcomes still open
   * - ``tb/wqm_tb_pkg.sv``
     - encodings, the flow index of a tag, and the bench's random source
   * - ``tb/bench.mk``
     - ``make bench`` (Verilator), ``make bench-sim`` (four-state
       simulator), ``make bench-trace``
   * - ``eco/tb_quick_return.patch``
     - the quick-return revision's changes to the bench, applied to a copy of
       ``tb/`` (Quick-return revision, below)
   * - ``tests/cases/workload_trace.hex``
     - the committed port trace of the sustained workload
   * - ``tests/cases/make_workload_trace.py``
     - turns the trace that the bench prints into that file

``clk`` runs at the period of ``+period_ns`` and ``reg_clk`` at 10 ns, started
3.37 ns into the run, so that no edge of one clock meets an edge of the other.
Two runs move ``reg_clk`` to 9.93 and 10.07 ns with other phases, so that the
crossing is exercised at every phase. Requests change on the falling edge of
``clk``, the monitor samples on the rising edge, and the run's own process acts
a quarter cycle after the rising edge. This keeps the order of events the same
in both simulators. The bench never uses ``$urandom``: its own generator,
seeded from ``+seed``, gives the same stimulus in every simulator and on
netlists, whose runs reseed ``$urandom``.

Engines and register master
---------------------------

Each of the 48 contexts is an engine with one request outstanding. An idle
engine asks for work, a holding engine sends a switch, deschedule or release
after a random hold time, and a switching engine waits for its grant. Adds
come from both add-work ports with descriptors drawn from a pool of groups and
flows, or from one group and one flow in a hot phase. Different tags of one
flow index are mixed. While a port is idle its data inputs carry random
values.

The engines keep the software rule of the operations chapter (progress and
the software rule): contexts 0 to 3 never switch and keep every class in
their masks. They also never have more than 40 switches outstanding.

The register master runs the four-phase handshake on ``reg_clk``. It announces
each access to the model four ``reg_clk`` cycles before ``reg_req`` rises,
because a register operation can issue ahead of port operations that were
taken earlier but are still buffered.

Model and outcomes
------------------

The model keeps entries, groups, classes with their ready lists and
round-robin pointer, flows, contexts and masks, and applies port operations in
transfer order (add-work, packet-input, get-work, tag switch on one edge). It
predicts every get-work response and every grant.

Completions and register operations issue at points that the ports do not
show. The model therefore keeps the set of every outcome that the interface
allows for what has been seen so far. A completion or register write that is
still floating is tried before each later port operation that it can meet on
a group, flow, class list or context. Outcomes that reach the same state are
merged, and an outcome is dropped when an output contradicts it. A run fails
when no outcome is left. A floating operation of a merged outcome keeps the
later of its two limits (port operations and cycles), because it can still
issue wherever either history allows. The set is bounded by these rules,
taken from the pipeline chapter:

- completions issue in the order in which they arise;
- at most one port operation issues between a completion's cause and the
  completion, and one more for each completion queued ahead of it, because
  the completion queue, the register operation and the ports take the slot
  round robin (near a full store four more, which pass a waiting add-work),
  and every completion issues within 48 cycles;
- a response leaves exactly four cycles and a grant of the issuing operation
  exactly three cycles after issue, and one operation issues per cycle, so
  the floating operations placed between two port operations whose issue
  cycles the outputs show must fit the free cycles between them;
- a register write is applied between its announcement and ``reg_ack``;
- a CLASS write that moves a group holding work takes *n* + 3 consecutive
  issue slots, *n* being the group's place on its old ready list, and the
  completions still queued then wait as long.

The model follows the rule that a CLASS write moves a group that holds work
to its new class at once. The groups ahead of it on the old ready list go to
that list's tail in order, the group joins the tail of the new class's list,
and the round-robin pointer stays. A get-work therefore never meets a group
of another class, and the model fails a run if one does.

At most 2,048 outcomes are kept. Beyond that the outcomes whose floating
operations went earliest are kept, and a failure after such a cut says so.
A cut can drop the outcome that the design took, so a failure after it is not
proof of a fault. Outcomes that differ only in the number of completions are
merged and keep that number as a range.

Each bound must be as tight as the pipeline chapter allows, because every
placement that it admits without need multiplies the outcomes. A looser
completion bound (four port operations, and two more for each completion
queued ahead) took the ordering run with seeds 3 and 8 past the cap, and the
cut dropped the outcome that the design had taken. With the bound above the
twelve runs peak at 140 outcomes (``test=random`` with seed 3). Over seeds 1
to 20 the ordering run peaks
at 360 or fewer, except for seeds 15, 5 and 16 at 1,470, 2,124 and 3,528.
Seeds 5 and 16 are cut and still pass. These peaks are higher than before
the merge kept the later limit (690 over the same seeds), because a merged
outcome used to hold each floating operation to the earliest cause of either
history, which is tighter than the pipeline chapter allows (Quick-return
revision, below). The bound is exact for the current RTL: with no port
operation allowed, or one whatever the queue holds, runs fail. With the
first of these, 11 of the twelve runs (all but ``limits``) and the ordering
run with seeds 1 to 5 fail.

Checks
------

In every cycle after initialization:

- every get-work response (context, status, descriptor, and zero data unless
  the status is 0) and every grant matches an open outcome;
- each accepted tag-switch request gets exactly one grant, a discarded one
  none, and a waiting switch none before the operation that completes it;
- the grant of a switch that reaches the head of its flow leaves in the same
  cycle as the grant of the operation that caused it, one grant uses lane 0,
  and two grants in a cycle go to two contexts;
- at most one context holds atomic work of a flow, counted from its response
  or grant to its next request;
- a response leaves at most six cycles and a grant at most five cycles after
  its request, for requests taken with no other transfer in the eight cycles
  before and nothing floating; every response and grant comes within 2,000
  cycles;
- ready falls only in the cycle after a transfer on its port, and ready,
  response and grant valids are never unknown.

Around resets and at the end of each run:

- from the fourth rising edge after ``rst_n`` falls, every ready and every
  response and grant valid is low; ready stays low for at least 256 cycles
  after ``rst_n`` rises, all four rise together, and initialization ends
  within 320 cycles;
- ``reg_ack`` is low from the fourth ``reg_clk`` edge after ``reg_rst_n``
  falls, and ``reg_rdata`` is stable while ``reg_ack`` is high;
- after the run drains, a snapshot of the counters matches the model: ADDS,
  GETS, EMPTY, REFUSED, SWITCHES, DESCHEDULES, RELEASES and FREE exactly,
  COMPLETIONS within the merged range, ISSUED as transfers plus completions
  plus CLASS operations with a class in range, and CYCLES within 16 cycles of
  the bench's own count.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and the reason. The cycle
counts include the initial reset and, where a run resets the core, every
initialization. Times are Verilator's, on a loaded machine, and the twelve
runs take about 20 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Cycles
     - Seconds
   * - ``test=workload``
     - sustained workload, figures and port trace (below)
     - 14,519
     - 2.7
   * - ``test=random`` (seeds 1 to 3)
     - eight phases of random mixes: rates, hold times, hot groups and
       flows, a sparse phase for latency, mask and class writes in traffic;
       seed 2 uses six groups, four flows, mostly atomic work and invalid
       descriptors; seed 3 runs ``reg_clk`` at 9.93 ns
     - 18,600 to 19,000
     - 1.2 to 2.4
   * - ``test=ordering``
     - releases from the tail of an ordered flow forward; switches out of one
       ordered flow and into one atomic flow asked in scrambled order, which
       must complete in flow order; ordered and atomic work in one flow; then
       sixteen contexts on two groups and two flows
     - 5,319
     - 0.5
   * - ``test=back_to_back``
     - the bank-rule cases (below); two add-works on one edge to one group
       and flow; add-work and get-work on one edge; get-works of two contexts
       on consecutive edges; M3 (two empty groups of one class filled in
       consecutive cycles); one entry through every operation; a stream of
       one operation per cycle spread over every bank, and the same stream on
       one group bank and one flow bank, which fills the write buffers; hot
       groups and flows from 24 contexts
     - 12,351
     - 1.0
   * - ``test=review``
     - one case for each of R1 to R8 and M1, each after a core reset so that
       entries are numbered from 0; completions arising faster than they
       issue; the port rate of atomic flows; class writes of groups that hold
       work
     - 42,355 (to R8)
     - 2.6
   * - ``test=registers``
     - ID, STATUS, CONTROL, unused addresses, every MASK, CLASS with values
       in and out of range, counters holding between snapshots, masks and
       classes changed in traffic, an empty mask
     - 55,175
     - 2.9
   * - ``test=core_reset``
     - core reset three times in traffic with ports stalled and requests
       open; requests on all four ports waiting when initialization ends;
       R9: a counter read and a MASK write cut by a core reset at 0 to 40
       cycles after ``reg_req`` rises (below)
     - 25,823
     - 0.9
   * - ``test=reg_reset``
     - register-port reset at each phase of a MASK write and while
       ``reg_ack`` is high or falling, with core traffic running; an access
       asked for during the reset, taken on its first edge after it;
       ``reg_clk`` at 10.07 ns
     - 7,131
     - 0.7
   * - ``test=limits``
     - latency of every kind of request taken alone; refused get-works (out
       of range, busy context); discarded tag-switch requests (out of range,
       idle, operation 3, type 3, waiting context); invalid descriptors; the
       quick-return bit; requests sent before the previous response or
       grant; twelve ordered entries of one flow per round, those of one
       parity released behind the head and the others switched and waiting,
       in windows that tile the whole entry range, twice with the parities
       swapped; every entry in use (M2), where a release passes the waiting
       add-work and lets exactly one in
     - 65,103
     - 2.7
   * - ``test=directed``
     - the flow and links write buffers filled to their last entry from two
       banks, discarded requests between appends to one flow bank,
       get-works after a class move with four rows for the group buffer,
       group rows held in their buffer by reads of their bank, a ready link
       beside complete group rows of its bank, completions arising faster
       than they issue, and released entries across two blocks of 32
       entries (below)
     - 10,631
     - 0.5

The review cases follow the review's failing cases: R1 builds group 40 ending
at entry 7 with entry 15 behind it in flow 300 and appends entry 12 in flow
611; R2 takes an add-work of entry 9 and a get-work popping entry 5 at every
spacing from 0 to 5 cycles; R3 times the response for atomic entry 12; R4
releases and switches out of order in one ordered flow; R5 queues 49 atomic
entries of one flow in one group with every context on its class; R6 hands an
atomic flow over with a third switch one cycle later; R7 puts entry 0 in a new
flow, appends to it, drains a flow and refills it; R8 moves the middle one of
three listed groups to another class; M1 makes three contexts wait behind a
head queued in a group and lets context 0 drain it.

Three more cases follow M1. In the completion stress 300 flows each hold an
ordered entry A queued in a group that no context sees yet, and B and C
behind it, fetched and released. With all masks restored, both add-work ports
stream untagged work and every context fetches and releases, so each release
of an A needs two completions (B leaves, then C). The case fails on a hang,
checks that exactly 600 completions issued and that FREE reads 1,024 once the
untagged work is drained, and then gives each flow two new ordered entries and
checks that a switch of the second waits until the first is released. The
atomic case stocks 64 atomic flows of one group with five entries each and
then offers every port in every cycle, with each flow kept stocked. Each item
costs an add-work, a get-work and a release, and each release queues the next
parked entry by a completion. The case prints
``FIGURE atomic_port_ops_per_kcycle``, the port operations per 1,000 cycles
free of conflicts, and ``FIGURE atomic_raw_port_ops_per_kcycle``, the raw
port rate defined under Sustained workload, as measurements and not
checks.

The class cases come last. Group 5 holds three entries on class 3's ready list,
behind group 6 and ahead of group 7, when it moves to class 4 and class 3 then
leaves every mask. Contexts that see class 4 must get group 5's entries in
order, behind group 8 already on class 4, and work added to group 5 later.
Every response is checked against the context's mask, and class 3 must hold
groups 7 and 6 in that order once the masks are restored. The slot case moves
group 34 from fourth place on class 3's list while refused get-works (contexts
48 to 63) issue in every cycle around the write, and checks that the stream
has a gap of exactly seven cycles plus the conflict cycles counted.

In the R9 sweep a read cut by a core reset must return the value from before
the reset or the value read after initialization (0, since the counter copies
clear), and 0 when the reset comes in the cycle that ``reg_req`` rises. A
MASK write cut by a core reset may keep the written value or the reset value,
as the interface allows, except when the reset comes in the cycle that
``reg_req`` rises, since the core cannot have done the write then. The run
notes each write that did not survive; on the current RTL these are the
resets from ten cycles after ``reg_req`` rises on.

The directed run builds its cases after a core reset, so that entries are
numbered from 0, and checks them through the model and the counters alone:

- Eight contexts each hold the only entry of a flow in one flow bank and
  switch it, on consecutive edges, to an empty flow in the next bank. Each
  issue reads both banks, so neither retires until rule 2 stops issue, and the
  flow buffer fills to its eighth entry. Ordered work then added behind each
  moved entry must wait for it, and atomic work added to each emptied flow
  must be queued at once. The case runs for the bank pairs 0 and 1, 1 and 2,
  2 and 3, and 3 and 0.
- Entries 4m are the tails of groups 64 to 71 and entries 4m+1 the atomic
  tails of flows 200 to 207. Eight ordered add-works on consecutive edges
  append to both, so each writes two partial links rows, in banks 0 and 1,
  and the links buffer fills to its eighth entry with a flow link. Each added
  entry must be popped after its group tail and wait behind its flow tail.
- Context 1 holds ordered work of flow 40, and context 2 asks on the next
  edge and finds none. Two reserved tag-switch operations of context 1, then
  two releases of context 2, are sent between each of twelve appends to other
  flows of bank 0. Discarded requests read no table, so the bank rule gives no
  conflict cycle, and CONFLICTS must not move.
- Group 323 moves from class 6 to class 2 at its CLASS write, before any
  get-work. Four add-works to other groups of group bank 3, a get-work of
  context 40 (class 6 only) and one of context 41 (class 2 only) are then
  taken on consecutive edges. Context 40 must find no work and context 41
  must get the group's entry. The get-work of context 40 reads no table, so
  bank 3 retires in time, and CONFLICTS must not move.
- Groups 5, 13 and so on to 61, all in group bank 5, hold one entry each.
  Eight add-works on consecutive edges append to them. Every issue reads bank
  5, so no row retires while the next ones arrive, and the fourth row is
  written into the buffer beside three that wait. The buffer then holds four
  rows for three cycles, which rule 2 counts, and CONFLICTS must rise by
  exactly three. Get-works on consecutive edges then take every entry, each
  group's first entry and then the appended one, through the same bank.
- Groups 6, 14 and 5 hold one entry each and stand on class 0 in that
  order. Add-works on consecutive edges append to 14 and 6, make 13 join
  behind 5 and append to 14 again, and get-works of contexts 0, 1 and 2
  follow on the next three edges. The ready link of group 5 lands in entry
  2 beside complete rows, and the bank rule gives exactly one conflict
  cycle (Stalls, below). Each context must get the entry of the next
  listed group, 4, 5 and 5 cycles after its request.
- Six heads, each with three entries released behind it, are released on
  consecutive edges. Each released entry leaves as a completion that finds the
  next, so the completion queue passes its high mark.
- Fillers, parked as atomic work behind one held head, take the entries
  below a block of 32 (416 to 447, then 992 to 1023). In each round one flow
  runs from a head through all but one entry of the block, each held and
  waiting to switch, and a second flow from another head through the
  released entry and the one after it. The released entry's context sends a
  second release, which is discarded, and the two heads are then released.
  Every switch must complete and the released entry must leave. Each block
  has two rounds, with entries 30 and 0 released.

Stalls
------

The directed bank-rule cases predict the conflict cycles of the bank rule in
the pipeline chapter and check them against CONFLICTS, the grant's latency and
the ready signals:

.. list-table::
   :header-rows: 1

   * - Case
     - Conflict cycles
     - Grant after request
   * - release of entry 0 behind a get-work that pops entry 4 (rule 4)
     - 1
     - 5 cycles
   * - release of entry 0 behind a get-work that pops entry 5
     - 0
     - 4 cycles
   * - switch from flow 20 to flow 24, then 25 to 21 (rule 3)
     - 1 each
     - 4 cycles
   * - switch from flow 24 to 25, to an untagged type, from untagged
     - 0
     - 3 cycles

The stream of one operation per cycle spreads its groups, flows and entries
over every bank, so that every bank is idle in most cycles and no write buffer
reaches its limit. It leaves no flow, so the bench predicts no conflict cycle
and no cycle with a port not ready, and checks both. The directed run predicts
no conflict cycle for appends to one flow bank with discarded requests between
them, and none for the get-works after a class move. It predicts rule 2 (a
write buffer above its limit) in two cases: the three conflict cycles of
eight appends to one group bank, and the one conflict cycle of the ready-link
case. The random runs and the workload do not predict stalls: there the bench
checks only that ready falls after a transfer, that CONFLICTS does not exceed
CYCLES, and the latency of requests taken alone.

The ready-link case follows the group buffer entry by entry. The first
add-work issues in cycle *t* and each operation issues in the cycle of its
transfer unless the bank rule holds it. A row read for its missing fields in
one cycle arrives in the next, since the macro returns a row in the cycle
after its address, and the entry is complete from then on.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Issues (group bank read)
     - Entries at the start (row)
     - New rows and merges
     - Retired
   * - *t*
     - add-work, append to 14 (6)
     - none
     - none
     - none
   * - *t+1*
     - add-work, append to 6 (6)
     - none
     - none
     - none
   * - *t+2*
     - add-work, 13 joins behind 5 (5)
     - none
     - row 14 into entry 0
     - none
   * - *t+3*
     - add-work, append to 14 (6)
     - 0 (14)
     - row 6 into entry 1, then the ready link of 5 into entry 2
     - none, bank 6 is read
   * - *t+4*
     - get-work of context 0, pops 6, which moves behind 13 (6)
     - 0 (14), 1 (6), 2 (5, link only)
     - row 13 into entry 3
     - bank 5 is idle and holds no complete row, so row 5 presents its read
   * - *t+5*
     - none: four entries are above the limit of three (rule 2)
     - 0 (14), 1 (6), 2 (5), 3 (13)
     - row 14 merges into entry 0, the ready link of 13 into entry 3
     - bank 6 writes entry 0, which stays through its merge; bank 5 writes
       entry 2, its lowest complete entry
   * - *t+6*
     - get-work of context 1, pops 14 (6)
     - 0 (14), 1 (6), 3 (13)
     - row 6 merges into entry 1
     - bank 5 writes entry 3

From *t+6* on the buffer holds at most three entries, so the case has one
conflict cycle, and the get-works of contexts 1 and 2 respond one cycle
late. A ready link that took entry 3 or above would leave row 13 in entry 2,
so bank 5 would write row 13 in *t+5*, the merge would keep it, and the
buffer would stay above its limit for a second conflict cycle.

Sustained workload
------------------

The workload offers an operation in every cycle. Phases of 500 cycles mix
every operation over sixteen groups and 24 flows, then run on one group and
one flow with ordered, atomic and untagged work, then mix switches. Each hot
phase has a group, class and flow of its own. The window lies between two
snapshots of CYCLES, ISSUED and CONFLICTS.

Port operations alone need COMPLETIONS at both ends of a window, and a read of
it within the window would change the committed port trace. They are
therefore counted over one more round of the five phases, 400 cycles each,
after the traced window, between the second snapshot and a third.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Result
   * - ``ops_per_kcycle``
     - 1000 × ΔISSUED / (ΔCYCLES − ΔCONFLICTS)
     - 1000.0
   * - ``raw_ops_per_kcycle``
     - 1000 × ΔISSUED / ΔCYCLES
     - 959.3
   * - ``conflict_cycles``
     - ΔCONFLICTS
     - 223
   * - ``window_cycles``
     - ΔCYCLES
     - 5,480
   * - ``port_ops_per_kcycle``
     - 1000 × (ΔISSUED − ΔCOMPLETIONS − CLASS operations) / (ΔCYCLES −
       ΔCONFLICTS), over the round after the traced window
     - 908.4
   * - ``raw_port_ops_per_kcycle``
     - 1000 × (ΔISSUED − ΔCOMPLETIONS − CLASS operations) / (ΔCYCLES −
       cycles with no request offered), over the same round
     - 877.7
   * - ``cycles``
     - cycles of the whole run
     - 14,519

The raw rate agrees with the estimate of 0.970 in the pipeline chapter
(sustained rate). The run gives the activity for power.

The raw port rate counts the same port operations per 1,000 cycles in which
a port request waits, conflict cycles included. A cycle is left out only when
no request port has valid high at its rising edge, and the bench prints how
many were left out (none in the round after the traced window, so the
denominator there is all 2,600 cycles).

The atomic case of the review run gives ``atomic_port_ops_per_kcycle`` 752.6
and ``atomic_raw_port_ops_per_kcycle`` 750.0 over 2,600 cycles with 641
completions, 9 conflict cycles and no cycle without a request offered. Completions take a quarter of the issue
slots there, so the ports get about three operations in four cycles, against
the requirement of one operation per cycle across add-work, get-work and tag
switch. The completion stress drains its 300 flows in about 2,800 cycles, and
the ports get 76% of the slots issued meanwhile.

Port trace
----------

From the end of initialization to the end of the window, the workload records
every port output of each ``clk`` cycle as one 192-bit word: the four readies,
the response valid, context, status and data, the grant valids and contexts,
and ``reg_ack`` and ``reg_rdata``. Data, contexts and read data are recorded
as zero while their valid is low, since the interface leaves them open then.
``scan_out`` is not recorded. ``+trace_print`` prints the words and
``make bench-trace`` writes them to the committed file, whose first word is
the number of cycles. ``+trace=FILE`` compares every cycle with the file and
fails at the first difference or a different length. The committed trace of
9,200 cycles was taken from the first RTL that passed the workload, and the
workload run compares against it. Because the stimulus depends only on the
outputs and the seed, a design that matches the trace sees the same stimulus.
A change of the workload's stimulus needs a new trace from that same RTL.

Base runs on the quick-return revision
--------------------------------------

``make eco-bench`` builds the testbench on the patched copy of the RTL and
runs the twelve runs of ``design.json`` unchanged. The bench never sets
CONTROL bit 0 outside the registers run, and its random traffic sets
``ts_req_quick`` on deschedules at random, so these runs check that the
revision with QUICK at 0 behaves as the base. With the patch in ``eco/``
(``ts_req_quick`` in a port flop of its own, and QUICK left alone by a
snapshot write) 11 runs pass, and the workload run matches the committed
port trace in all 9,200 cycles of the trace. The registers run fails at
its check "CONTROL quick-return bit is reserved" (register 0002 reads
00000001 at cycle 871), because the revision keeps the bit that the base
ignores. That failure is the revision's specified behaviour. The runs
that set QUICK are the quick-return bench runs.

Mutants
-------

Of the sign-off draw of 30 mutants over all modules and 20 in control logic,
the twelve runs catch 27 and 15 on the frozen RTL, against bars of 26 and 14.
These figures come from the sign-off command's mutants check run alone
(``--only mutants``) on the frozen RTL with the bench as described here; run
ci-24283b7 caught 26 and 15 before the ready-link case was added. The
directed run catches most of those that the other runs missed: the flow
buffer's last entry retiring to a wrong row, the links buffer's last entry
keeping an old row address, reads presented by a reserved tag-switch
operation and by a context after a get-work with no work, the released flag
of one entry written with every other flag of its block, a retire that
leaves its flag set, and the group buffer's second write port (the P2 ready
link) passing over a free entry 2. The last of these survived every run
until the ready-link case, whose second get-work responds six cycles after
its request under the mutant instead of five, as the second conflict cycle
under Stalls predicts. In ``test=random`` with seed 2 the same mutant gives
386 conflict cycles instead of 393, which no check reads. The survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run sees it
   * - bit 57 of a group macro's read data stuck
     - the group row uses bits 37:0 only
   * - a free-map word's clock gate held open (two mutants)
     - each bit of the word loads only under its own clear, set or evict
       condition, so an open gate reloads the word unchanged
   * - a write-buffer entry's clock gate held open (links and flow buffers)
     - address and data reload their own value; only the field flags of a
       free entry clear, and every use of them is qualified by the entry
       being valid
   * - group-buffer entry 3 merging the macro data as if filling
     - a complete row holds every bit, and the bits that a partial row does
       not hold are masked at lookup and replaced when its fill arrives
   * - flow-buffer fill choice stuck at none
     - a flow row is always written whole, so no flow entry waits for a fill
   * - launch during initialization
     - no source holds an operation then: the ports are not ready, the
       register side takes no access, and the completion queue is reset

Quick-return revision
---------------------

The revision's bench is the base bench with ``eco/tb_quick_return.patch``
applied to a copy of ``tb/``, run against the revision's RTL. ``tb/`` stays
the base. The patch was written from the specification's chapter
Quick-return revision and the Interface document alone. It makes these
changes:

- the model keeps QUICK for each outcome and inserts the entry of an
  accepted deschedule at the head of its group when QUICK and the request's
  ``ts_req_quick`` are both set. A group that was empty joins the tail of its
  ready list, and one that held entries keeps its place there;
- a CONTROL write floats like a MASK write, from its announcement to
  ``reg_ack``, against every deschedule with ``ts_req_quick`` set, so both
  values are tried for a deschedule that issues while the write is in
  progress. A core reset clears QUICK in the model, and a register-port
  reset leaves it;
- snapshot writes carry the QUICK value that the bench last wrote, and the
  register run expects CONTROL to read QUICK in bit 0;
- the random runs write a random QUICK at each of their register writes in
  traffic;
- the directed run ends with the cases below, which ``+test=quick`` also
  runs alone, one group of them with ``+quick_case=NAME``.

Every case starts after a core reset, sets QUICK and checks the order in
which get-works of single contexts take the work, besides the model's checks
of every response and grant.

.. list-table::
   :header-rows: 1

   * - Name
     - Case
   * - ``bit``
     - CONTROL reads 0 after a core reset and 1 once written. A deschedule
       with ``ts_req_quick`` set returns its entry ahead of two queued ones,
       one with the bit clear appends it, and with QUICK cleared a
       deschedule with the bit set appends it too
   * - ``empty``
     - a quick deschedule into an empty group, which must join its ready
       list behind the group already listed
   * - ``pop``
     - a get-work of the only listed group (three entries, then one) and a
       quick deschedule into it, transferred 2 and 1 edges before, on the
       same edge and 1, 2 and 3 edges after. The get-work returns the
       returned entry only when the deschedule was transferred first, and
       the group then gives the rest in order; a group left empty by the pop
       must give the returned entry
   * - ``append``
     - add-works to the same group on the edges before and after a quick
       deschedule, and both after it, into a group that is empty or holds
       one entry. The group gives the returned entry, its own, then the
       appended ones in transfer order
   * - ``class``
     - a quick deschedule sent when ``reg_req`` rises for a CLASS write that
       moves the group to class 3. Contexts that see only class 3 must get
       the returned entry first, in either order of the two. Then a quick
       deschedule into an empty group followed by a CLASS write that moves
       it to class 4
   * - ``completion``
     - the release of an atomic flow head, whose parked successor joins a
       group by a completion, and a quick deschedule into that group on the
       next edge or the edge before, into a group that is empty or holds one
       entry. The returned entry must come first and the successor last
   * - ``flow``
     - a quick deschedule of an ordered flow head, behind which stands
       parked atomic work, and then ordered work whose switch waits. Once the
       returned head is taken again and released, the atomic successor must
       be queued and the waiting switch must be granted
   * - ``traffic``
     - QUICK written 16 times at random points of traffic in which 60% of
       tag-switch requests are deschedules and a third of those set
       ``ts_req_quick``, then the counters
   * - ``resets``
     - a core reset in traffic with QUICK set, after which CONTROL must read
       0 and a quick deschedule append; a CONTROL write asked for during a
       second core reset, taken once initialization ends, after which a
       quick deschedule must insert at the head; a register-port reset in
       traffic with QUICK set, with a CONTROL read asked for during it that
       must read 1 on its first edge after the reset, and head insertion
       afterwards

The workload run of the patched bench must still match the committed port
trace, since QUICK stays 0 there and the patch changes neither its stimulus
nor its CONTROL writes.

The patched bench was run against the revision's RTL, which is the base RTL
with ``eco/quick_return.patch`` applied to a copy of ``rtl/``. Its twelve
runs take about 26 s together in Verilator:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - ``+test=quick``, each group of cases alone
     - all nine pass
   * - ``test=workload``
     - passes, and matches the committed port trace cycle for cycle
   * - ``test=random`` seeds 1 to 3, ``ordering``, ``back_to_back``,
       ``review``, ``registers``, ``core_reset``, ``reg_reset``, ``limits``,
       ``directed``
     - pass (seed 3 failed at cycle 17,289 before the merge fix, below)

On the base RTL the patched bench fails seven of the eight groups of cases
that were run there, as it must, because the base ignores QUICK. Only
``empty`` passes, since a head insert into an empty group is the same
operation as a tail insert. ``flow`` was added later and was not run on the
base RTL.

The random run with seed 3 failed at cycle 17,289 until the merge of
outcomes was corrected, and the fault was the bench's. A get-work of context
23 returned a parked atomic entry of flow 0 that the model still held behind
other entries. A copy of the bench that prints the issued operations shows
what the revision did. A switch completion put a waiting entry back at the
tail of flow 0 in cycle 17,199, one cycle before the add-work of the atomic
entry issued, so two released entries stood ahead of it. Their leave
completions and the join completion of the atomic entry issued in cycles
17,277, 17,281 and 17,285. Each followed its cause after at most one port
operation plus one for each completion queued ahead of it, as the issue round
robin of the pipeline chapter allows.

The outcome that followed this order was merged with one that had reached
the same state by issuing both leave completions before the get-work of
context 1, an order that the issue cycles shown by later outputs ruled out.
The merge kept the earlier cause of each floating completion of the two
outcomes, so the bound of the join completion was counted from a cause that
the surviving history never had. The join completion then had to issue
before the get-work of context 18, which in fact issued one cycle ahead of
it, and the outcome set ran out. The bound itself was right. The merged
outcome now keeps the later of the two limits of each floating operation,
which admits exactly the places that either history allows, and the run
passes with the bound unchanged. The fix is in the base bench as well, since
the merge is shared, and ``eco/tb_quick_return.patch`` was made again
against it and applies with no offset or fuzz.

What the bench does not check
-----------------------------

- Scan shift, ``scan_out`` and the shift mode.
- On the quick-return revision, a CONTROL write cut by a core reset or a
  register-port reset. No case cuts one, because the model would have to
  learn the outcome by reading CONTROL back.
- On the base revision, that ``ts_req_quick`` is ignored by switches and
  releases, and that a written CONTROL bit 0 changes no deschedule (the
  register run only reads it back as 0).
- Stalls in random traffic and rule 2 outside the directed cases, and with
  them the order in which the write buffers retire and fill rows of one
  bank. The exact issue cycle of an add-work or of a completion without a
  grant.
- Orders of completions and register operations outside the bounds above:
  a completion issued later than the issue round robin allows, or
  completions issued out of their order of arising, fail a run even though
  the interface alone leaves the order free.
- The latency bounds for requests that follow other traffic by fewer than
  eight cycles; the bench cannot see whether an older operation waits.
- A register write cut by a register-port reset is read back and accepted
  as done or not done; it is only written to contexts that carry no traffic.
- Counter wrap at 32 bits, ``NUM_CLASSES`` other than the RTL's 20 (the bench
  reads it from STATUS), and mask bits above 31.
- Entry indices, except where a review case or the directed run builds them
  after a reset.
- Netlists; sign-off runs these same runs on them.

Open findings
-------------

The ports get 908.4 operations per 1,000 conflict-free cycles on the
sustained workload and 752.6 on atomic flows with work always waiting,
because completions share the one issue slot (design review S3). Counted
over every cycle in which a port request waits, conflict cycles included,
the rates are 877.7 and 750.0. These are figures, not checks, so the runs
pass.
