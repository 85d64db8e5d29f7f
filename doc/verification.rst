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
       engines, the register master, the port trace, and the class
       ``tb_tests`` that holds the runs
   * - ``tb/wqm_tb_tests.svh``
     - the runs, included into ``tb_tests``
   * - ``tb/wqm_tb_directed.svh``
     - the directed run, which brings the write buffers to their last entry
       or past their limit and releases entries across whole blocks of 32,
       included after the runs
   * - ``tb/wqm_tb_lane.svh``
     - the completion-lane cases, which end the directed run
   * - ``tb/wqm_tb_early.svh``
     - the early-request cases, tag switches sent before the previous
       response or grant, which end the directed run
   * - ``tb/wqm_tb_classes.svh``
     - the run of classes 32 to 39, for the build at 40 classes
   * - ``tb/wqm_tb_model.sv``
     - the model of the interface rules and the set of outcomes still open
   * - ``tb/wqm_tb_pkg.sv``
     - encodings, the flow index of a tag, and the bench's random source
   * - ``tb/wqm_tb_checks.sv``
     - the idle check of a clock gate, which the bench's model of the
       clock-gate cell instantiates when ``WQM_BENCH_CHECKS`` is defined
   * - ``tb/wqm_tb_macros.sv``
     - the read check of the SRAM macro models and the bind statements that
       place it, for ``make bench`` and ``make bench-sim`` only
   * - ``tb/bench.mk``
     - ``make bench`` (Verilator), ``make bench-sim`` (four-state
       simulator), ``make bench-trace``, ``make bench-classes40``
   * - ``eco/tb_quick_return.patch``
     - the quick-return revision's changes to the bench, applied to a copy of
       ``tb/`` (Quick-return revision, below)
   * - ``tests/cases/workload_trace.hex``
     - the committed port trace of the sustained workload
   * - ``tests/cases/make_workload_trace.py``
     - turns the trace that the bench prints into that file

The runs and the register accesses they make are methods of the class
``tb_tests`` rather than tasks of the module. Verilator copies a module's task
into every place that calls it, and with the runs as module tasks the test
process became one C++ function of 17.5 MB, which an optimized build had not
compiled after 30 minutes. A method is compiled once, the largest generated
file is now under 1 MB, and the bench builds at ``-O1`` on four threads in
about a minute. The runs give the same output, line for line, either way.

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

Completions and register operations issue in the completion lane, beside the
port operations, at points that the ports do not show. The model therefore
keeps the set of every outcome that the interface allows for what has been
seen so far. A completion or register write that is still floating is tried
before each later port operation that it can meet on a group, flow, class
list or context. Outcomes that reach the same state are merged, and an
outcome is dropped when an output contradicts it. A run fails when no outcome
is left. The set is bounded by these rules, taken from the pipeline chapter:

- completions issue in the order in which they arise, at the earliest in the
  second cycle after their cause, and a completion is younger than the port
  operation issued in its cycle;
- a completion can follow the first two port operations after its cause. It
  follows a later one only if something can have held it in the cycle of the
  port operation before: a completion still ahead of it, a read of the port
  lane's candidate in one of its banks (rule 5), a pop in P2 after a get-work
  with work (rule 4), its own pre-read (rule 3) or a register operation
  waiting for the lane. The bench knows the flow and group banks and treats
  every links read as a possible conflict, since it does not know entry
  numbers. With seven or more completions open, at most two of them are
  still being made in P2, so the queue holds five and its head has
  precedence, and rule 5 cannot hold it. A join completion can also follow a
  get-work, which does not see the group that a join completion of the cycle
  before adds;
- at most 1 + 13 × (*q* + 1) port operations pass a completion with *q*
  completions queued ahead of it, because a completion issues by the
  twelfth cycle after it reaches the head. A completion that no port
  operation settles is applied once that many cycles and 48 more have
  passed;
- completions and register operations take no cycle of the port lane. A
  response leaves exactly four cycles after issue, so between two port
  operations whose issue cycles the responses show, the port operations
  taken between them and any class move placed there must fit the free
  cycles;
- a grant of the issuing operation leaves exactly three cycles after issue,
  except that grants owed beside a completion can wait in the grant backlog.
  While a completion that can owe a grant is open in any outcome, and for 64
  cycles after, grants do not show issue cycles, a grant reached by a head
  need not leave with the grant of its cause, and no latency bound is
  checked;
- a register write is applied between its announcement and ``reg_ack``;
- a CLASS write that moves a group holding work holds the port lane for
  *n* + 2 consecutive cycles, *n* being the group's place on its old ready
  list, and the completions still queued then wait as long.

The model follows the rule that a CLASS write moves a group that holds work
to its new class at once. The groups ahead of it on the old ready list go to
that list's tail in order, the group joins the tail of the new class's list,
and the round-robin pointer stays. A get-work therefore never meets a group
of another class, and the model fails a run if one does.

At most 4,096 outcomes are kept. Beyond that the outcomes whose floating
operations went earliest are kept, and a failure after such a cut says so.
A cut can drop the outcome that the design took, so a failure after it is not
proof of a fault. Outcomes that differ only in the number of completions are
merged and keep that number as a range, and a merged outcome keeps the freer
bound of each floating operation.

Each bound must be as tight as the pipeline chapter allows, because every
placement that it admits without need multiplies the outcomes. With one
issue slot, a completion could pass only one port operation and one more for
each completion ahead of it. In the completion lane it waits while the port
lane's candidates read its banks, for up to eight cycles, and the bench does
not know the links bank of an entry, so every tagged release or switch may
hold a leave or switch completion. On the lane's RTL the atomic phase of the
workload reaches 2,250 outcomes, and the round after the traced window
passed 4,096 until new work there avoided the groups and flows of open
outcomes, as in the random runs (``steer_limit``). The other runs peak at
1,988 outcomes (``back_to_back``). The holds are needed: with a completion
kept after at most the first two port operations after its cause, the random
runs with seeds 1 and 3 and the ordering run fail on the lane's RTL.

Checks
------

In every cycle after initialization:

- every get-work response (context, status, descriptor, and zero data unless
  the status is 0) and every grant matches an open outcome;
- each accepted tag-switch request gets exactly one grant, a discarded one
  none, and a waiting switch none before the operation that completes it;
- the grant of a switch that reaches the head of its flow leaves in the same
  cycle as the grant of the operation that caused it while no grant can be
  in the backlog, one grant uses lane 0, and two grants in a cycle go to two
  contexts;
- at most one context holds atomic work of a flow, counted from its response
  or grant to its next request;
- a response leaves at most six cycles and a grant at most five cycles after
  its request, for requests taken with no other transfer in the eight cycles
  before, nothing floating and no grant that can be in the backlog; every
  response and grant comes within 2,000 cycles;
- ready falls only in the cycle after a transfer on its port, and ready,
  response and grant valids are never unknown;
- every clock gate except that of CYCLES has its enable low in each idle
  cycle, as the register chapter states under Clock gates.

The bench counts a cycle as idle when the core is out of initialization,
neither reset is asserted, no request port has valid high, ``reg_req`` and
``reg_ack`` are low, and the model holds a single outcome with no response,
grant, completion or register operation open, and all of this has held for
the 32 cycles before. Those 32 cycles cover the retirement of the write
buffers and the last completions, which the ports do not show. Every run
waits for 16 idle cycles after it drains and before its last counter
snapshot, so the check acts in every run. The check is an instance in the
bench's model of the clock-gate cell, ``tb/models/ICGx1_ASAP7_75t_L.v``,
present when the bench's define ``WQM_BENCH_CHECKS`` is set. It reads the
cell's own enable pin and the bench's idle flag, so it needs no names of the
design and also runs on the netlist that the mutants check simulates. The
gate of CYCLES is recognized by its instance name (index 0 of ``g_counter``).

``make bench`` and ``make bench-sim`` also bind a read check into each SRAM
macro model (``tb/wqm_tb_macros.sv``). Every read of a row that was written
since the run began must return, bit for bit, the data of the last write to
that row. The sign-off command refuses a bench that binds into the design,
so its own bench runs leave this file out.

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
counts are those on the RTL with the completion lane with the cases added
for the mutants (the grant backlog's pointer, the switch held by rule 6, the
ready link merged with a P3 row, and the idle cycles at the end of every
run), and include the initial reset and, where a run resets the core, every
initialization. Times are Verilator's, from the bench check of the sign-off
command on that RTL and bench (``make function``, in
``build/signoff/wqm.function``), which builds the C++ at ``-O1``. The twelve
runs took 60 s together there, with a load of about 10 on the 15 cores of
the machine, against the 40 s that sign-off asks for (see Open findings). In
the four-state simulator the runs before the lane's cases took 72 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Cycles
     - Seconds
   * - ``test=workload``
     - sustained workload, figures and port trace (below)
     - 14,679
     - 15.4
   * - ``test=random`` (seeds 1 to 3)
     - eight phases of random mixes: rates, hold times, hot groups and
       flows, a sparse phase for latency, mask and class writes in traffic;
       seeds 1 and 3 use six groups, four flows, mostly atomic work and invalid
       descriptors; seed 3 runs ``reg_clk`` at 9.93 ns
     - 18,738 to 19,023
     - 1.4 to 3.3
   * - ``test=ordering``
     - releases from the tail of an ordered flow forward; switches out of one
       ordered flow and into one atomic flow asked in scrambled order, which
       must complete in flow order; ordered and atomic work in one flow; then
       sixteen contexts on two groups and two flows
     - 5,351
     - 1.8
   * - ``test=back_to_back``
     - the bank-rule cases (below); two add-works on one edge to one group
       and flow; add-work and get-work on one edge; get-works of two contexts
       on consecutive edges; M3 (two empty groups of one class filled in
       consecutive cycles); one entry through every operation; a stream of
       one operation per cycle spread over every bank, and the same stream on
       one group bank and one flow bank, which fills the write buffers; hot
       groups and flows from 24 contexts
     - 12,399
     - 7.2
   * - ``test=review``
     - one case for each of R1 to R8 and M1, each after a core reset so that
       entries are numbered from 0; completions arising faster than they
       issue; the port rate of atomic flows; class writes of groups that hold
       work, the last two also with completions running
     - 77,103
     - 6.0
   * - ``test=registers``
     - ID, STATUS, CONTROL, unused addresses, every MASK, MASK_HIGH (which
       reads 0 and ignores writes at 32 classes or fewer), CLASS with values
       in and out of range, counters holding between snapshots, masks and
       classes changed in traffic, an empty mask
     - 54,919
     - 5.2
   * - ``test=core_reset``
     - core reset three times in traffic with ports stalled and requests
       open; requests on all four ports waiting when initialization ends;
       R9: a counter read and a MASK write cut by a core reset at 0 to 40
       cycles after ``reg_req`` rises (below)
     - 25,599
     - 1.3
   * - ``test=reg_reset``
     - register-port reset at each phase of a MASK write and while
       ``reg_ack`` is high or falling, with core traffic running; an access
       asked for during the reset, taken on its first edge after it;
       ``reg_clk`` at 10.07 ns
     - 7,341
     - 1.0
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
     - 65,151
     - 3.2
   * - ``test=directed``
     - the flow and links write buffers filled from two banks, discarded
       requests between appends to one flow bank, get-works after a class
       move with four rows for the group buffer, group rows held in their
       buffer by reads of their bank, group rows of both lanes up to entry
       13 of the group buffer, completions arising faster than they issue,
       released entries across two blocks of 32 entries, an add-work beside
       a CLASS write of its empty group, a ready link that merges with the
       P3 row of its group, the completion-lane cases and the early-request
       cases (below); ``+lane`` and ``+early`` run those alone
     - 58,231
     - 7.9 (``make bench``)
   * - ``test=directed +early``
     - the early-request cases of the directed run alone (below); ``+form``
       and ``+switch_type`` run one case
     - 11,479
     - 0.4 (``make bench``)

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
issue cycles of the 300 releases of A, read from their grants, are held to
the lower bound of queued completions described under Completion lane. The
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
has a gap of exactly six cycles plus the conflict cycles counted. The write
itself issues in the completion lane, and the port lane then stalls for a
cycle, issues the four move steps and stalls while the last is in P2. The
slot case is then repeated while a chain of 24 leave completions runs in the
completion lane and a join completion adds group 38 to class 3 around the
write, and the gap must still be exactly six cycles plus the conflict
cycles. The third time the moved group stands twelfth on a list of groups 140
to 152, with the same chain running, so the gap must be fourteen cycles plus
the conflict cycles, and the completion at the head of the queue stands there
through the move for longer than the eight cycles that give it precedence.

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
  flow buffer fills to its eighth entry of twelve. Ordered work then added
  behind each moved entry must wait for it, and atomic work added to each
  emptied flow must be queued at once. The case runs for the bank pairs 0
  and 1, 1 and 2, 2 and 3, and 3 and 0.
- Entries 4m are the tails of groups 64 to 71 and entries 4m+1 the atomic
  tails of flows 200 to 207. Eight ordered add-works on consecutive edges
  append to both, so each writes two partial links rows, in banks 0 and 1,
  and the links buffer fills to its eighth entry of ten with a flow link.
  Each added entry must be popped after its group tail and wait behind its
  flow tail.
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
- Groups 5, 13 and on, all in group bank 5, hold one entry each, and
  add-works on consecutive edges append to them. Every issue reads bank 5,
  so no row retires while the next ones arrive, and the row of the *k*-th
  append is in the buffer from the start of cycle *k* + 3. Eight appends
  leave at most five rows waiting, which the limit of five allows, so
  CONFLICTS must not move. With twelve, the ninth finds six rows and waits
  three cycles while the bank retires, and the twelfth waits three more, so
  CONFLICTS must rise by exactly six. Get-works on consecutive edges then
  take every entry, each group's first entry and then the appended one,
  through the same bank.
- Six heads, each with three entries released behind it, are released on
  consecutive edges. Each released entry leaves as a completion that finds the
  next, so the completion queue reaches its high mark of five.
- Fillers, parked as atomic work behind one held head, take the entries
  below a block of 32 (416 to 447, then 992 to 1023). In each round one flow
  runs from a head through all but one entry of the block, each held and
  waiting to switch, and a second flow from another head through the
  released entry and the one after it. The released entry's context sends a
  second release, which is discarded, and the two heads are then released.
  Every switch must complete and the released entry must leave. Each block
  has two rounds, with entries 30 and 0 released.
- Every entry is put in use, entries 0 and 1 in group 204, entry 260 in group
  203 and the rest in group 200. Entries 0, 1 and 260 are fetched and
  released in that order with no add-work waiting, so the first two fill the
  queue of free entries and entry 260 returns into its map word. Four
  add-works then take the three free entries, the fourth waits in its port,
  and FREE must read 0.
- Group 207 of class 3 loses its only entry to a get-work, and an add-work to
  it is taken one, two or three edges later, so that its group row comes from
  the P3 row, from the group write buffer or from the macro. A context that
  sees class 3 alone must then get the added entry, because the group joins
  the ready list of its own class whatever the source of its row.
- Group 1034 of class 7 leaves the ready list with its ready link still
  naming group 1038, which followed it there. Add-works on consecutive edges
  then fill the empty groups 1034 and 1041 of class 7, so that the P3 row of
  1034 and the ready link from 1034 to 1041 reach the group buffer in one
  cycle and must merge into one entry. A get-work on the next edge pops 1034
  while both writes are in the buffer, and the next get-work of class 7 must
  find 1041 at the head of the list, not a group made from both links.

Build at 40 classes
~~~~~~~~~~~~~~~~~~~

The sign-off command builds the bench at the design's own ``NUM_CLASSES``
(20). ``make bench-classes40`` builds it again in ``build/tb/classes40`` with
``WQM_TB_CLASSES`` defined as 40, which sets the parameter of ``dut``, and
passes only when every one of its runs ends with ``BENCH PASS``. CI runs it
as the step ``classes40``. Its runs are ``test=classes40``,
``test=registers`` and ``test=random`` with seed 2, whose 48 groups take
classes 0 to 39, so that work of classes 32 to 39 is served while MASK and
MASK_HIGH of contexts 40 to 47 change in traffic.

``test=classes40`` fails on any other class count. It makes these checks in
order:

- Group 77 is placed in class 38 and given one untagged entry. MASK[3] is
  written with all ones, and a get-work of context 3 must return the entry.
  MASK_HIGH[3] must then still read 0xFF.
- For contexts 5, 6, 7, 46 and 47, MASK and MASK_HIGH are written in turn
  and read back. Bits above class 39 read 0, and a write of either word
  leaves the other word as it was.
- Context 8, whose MASK_HIGH lacks class 38, gets status 1 while group 77
  holds an entry, and context 9, with class 38 alone, gets the entry.
- Groups 78 and 79 are placed in classes 32 and 39. Contexts with one of
  these classes alone get each group's entry, and a context with every other
  class gets status 1.
- After a core reset, MASK and MASK_HIGH of every context read all ones, and
  a context whose masks were not written gets work of class 38.

Completion lane
---------------

The directed run ends with the cases of the completion lane, each after a
core reset so that entries are numbered from 0 (the class move while
completions run is in the review run, after the slot case). Each case takes its requests
on chosen edges, so that a completion and a port operation meet in a known
cycle, and checks the outcome that the pipeline chapter gives for that cycle
as well as the model's. In the table, *s* is the cycle in which the release
that makes the completion is taken, and the completion can issue from
*s* + 2.

.. list-table::
   :header-rows: 1

   * - Case
     - Timing
     - Expected
   * - join completion into group 412, add-work to the same group (holding
       an entry, or empty)
     - add-work taken at *s* + 1 to *s* + 4
     - the add-work's entry comes first when it is taken by *s* + 2, since
       in the same cycle the port lane takes the group's bank (rule 5)
   * - join completion into empty group 414, add-work to empty group 417 of
       the same class
     - add-work at *s* + 2 or *s* + 3
     - the group whose operation issued first is first on the ready list,
       also when the join completion joins in P3 and the add-work in P2 of
       the same cycle
   * - join completion into group 412, the class's tail, add-work to empty
       group 417 of the same class
     - add-work at *s* + 2 or *s* + 3
     - both groups stay listed, 412 first (the port lane's ready link meets
       the completion's row of 412)
   * - join completion into empty group 420 of class 5, get-work of a
       context that sees class 5 alone
     - get-work at *s* + 1 to *s* + 4
     - no work up to *s* + 3, since a get-work in the cycle after the join
       completion does not see its group, and the parked entry from
       *s* + 4
   * - the same with group 420 holding an entry
     - get-work at *s* + 2 or *s* + 3
     - the get-work pops the held entry, and the parked one follows
   * - leave completion of entry 1, get-work popping entry 5 or entry 6
     - get-work at *s* + 1
     - the grant that the completion owes to a context waiting for the head
       leaves at *s* + 6 behind entry 5 (rule 4, links bank 1) and at
       *s* + 5 behind entry 6
   * - releases of contexts 1, 5, 20 and 40, and a release of context 10
       before its grant
     - on consecutive edges from *s*
     - four grants owed at *s* + 3 and four at *s* + 4; grants leave for
       context 1 at *s* + 3, 5 at *s* + 4, 20 and 21 at *s* + 5, 2 and 3
       at *s* + 6, 10 and 11 at *s* + 7, 40 and 41 at *s* + 8, none more
       than 24 cycles late, and context 10 gets both its grants

Further cases:

- Flow rows of both lanes. Eight switches from flows of flow bank 0 to
  empty flows of bank 1 are taken on consecutive edges, while two chains of
  switch completions move entries from flows 66 and 70 (bank 2) to empty
  flows of bank 3. Four flow rows are written in most cycles and no bank is
  idle, so rule 2 must stop both lanes (CONFLICTS rises, by five on the
  lane's RTL), and atomic work added afterwards to each flow that was entered
  must be queued at once.
- The completion queue at its high mark. The heads of flows 200 to 207 each
  have six released entries behind them, and their releases are asked for on
  consecutive edges. Without rule 6 the eight chains of leave completions
  would need more than four places in the queue. The release grants give
  their issue cycles, from which the bench takes a lower bound of the
  completions queued at each release (below), which must not exceed four.
  Refused get-works follow the releases, so that the model settles the
  completions that it holds open. On the lane's RTL the releases issue over
  40 cycles, and the bound reaches four.
- A switch held past its pre-read, in the same case. Between the seventh and
  eighth releases, context 8 switches its ordered head of flow 216 to flow
  220, in the same flow bank, where context 9 holds an ordered entry. Rule 3
  has the switch read row 220 first, and rule 6 then holds it for many
  cycles, while its own read of flow 216 and the completions' reads of flows
  200 and 204 pass through that bank. The held row must stay the row that was
  read, so the switch joins flow 220 behind context 9's entry. After both
  contexts release, FREE must read 1,024. A held row reloaded from the bank's
  later reads would lose context 9's entry, which then never leaves.
- Precedence (rule 5). Two heads in flows 200 and 204 have twelve released
  entries each, and ordered work is added to flow 240 in every cycle while
  they are released. Every flow read is in flow bank 0, so a completion loses
  the bank to the port lane until it has precedence, and the port lane must
  then wait at least once (six conflict cycles on the lane's RTL).
- A grant sent alone from the backlog. Releases on consecutive edges owe
  three grants in one cycle (two on the grant lanes, context 2 to the
  backlog) and four in the next, all to the backlog, which sends context 2
  alone. Its round robin then starts after context 2, so contexts 3 and 12
  leave a cycle before contexts 0 and 1, at fixed cycles after the first
  release.
- The backlog's pointer kept while the backlog is empty. Context 5
  releases the head of flow 16, behind which context 2 waits to leave, and
  two edges later context 20 releases the atomic head of flow 17 with context
  21 waiting for it. Grants to 20, 21 and 2 are owed in one cycle, so context
  2 is sent alone from the backlog, which leaves the pointer at context 2.
  After the backlog has been empty for some cycles, four releases as in the
  case of four grants owed in each of two cycles, with other contexts, leave
  12 and 3 in the backlog first and 30, 6, 0 and 1 in the next cycle. The
  round robin from context 2 sends 3 and 12 together, which moves the pointer
  to 12, so 30 and 0 must leave seven cycles after the first release and 1
  and 6 eight cycles after it.
- Core resets in mid-traffic: five cycles after the first release of the
  grant case, with grants in the backlog; six cycles after six releases that
  start chains of released entries; and some 60 cycles after a CLASS write
  that moves group 1199 from the tail of a list of 200 groups, during the
  move. Requests on all four ports wait through each initialization and
  must be taken on its first edge, the counters must agree with the model
  afterwards, and the CLASS write must read back as written or as 0.

Each release of a flow head that has *L* released entries behind it starts a
chain of *L* completions, each made in P2 by the one before. At the start of
cycle *t*, each chain started by a release issued from cycle *t*\ :sub:`1`
to *t* − 2 still holds a completion in the queue, unless it has finished or
its next completion is being made in P2. Finished chains took *L* issues of
the completion lane each, in cycles *t*\ :sub:`1` + 2 to *t* − 1, and at
most one completion is being made. The bench takes, at each release, the
largest such bound over every earlier release *t*\ :sub:`1`, and fails the
run when it exceeds four. The 300-flow drain of the review run applies the
same check to its releases of A (*L* = 2).

Early requests
--------------

A tag-switch request sent before its context's previous response or grant
waits at issue, and while it waits the context's flow and type are still
those of the older operation. The early-request cases take such a switch into
a flow whose head has just been released, so that leave completions of that
flow run beside it. Each case is built after a core reset and runs once with
the switch to atomic and once to ordered work. In the table, *r* is the edge
that takes context 1's release of the head H of the new flow, behind which
four ordered entries B1 to B4 are released.

.. list-table::
   :header-rows: 1

   * - Case
     - Timing
     - Expected
   * - context 7 last held work of flow 52 and released it; a get-work
       returns untagged e; a switch of e to flow 48, the flow of H (both in
       flow bank 0); an ordered add-work X into flow 48 on the packet-input
       port
     - get-work at *r* + 2, response at *r* + 6, switch at *r* + 4,
       add-work at *r* + 5
     - the ordered switch is granted at *r* + 8; the atomic one at
       *r* + 14, once B4 has left, since flow 48 keeps its bank from B2 in
       cycles *r* + 4 to *r* + 6
   * - context 7 holds ordered e, the only entry of flow 60; switches of e
       to ordered work of empty flow 57 (flow bank 1), then to flow 56, the
       flow of H (bank 0, as flow 60)
     - switches at *r* + 3 and *r* + 4, the second before the first one's
       grant
     - the first switch is granted at *r* + 6, the second at *r* + 8
       (ordered) or *r* + 13 (atomic)

While the later switch waits, it is judged on the context's old flow, which
shares a bank with its new flow, so it pre-reads the new flow's row under rule
3 and takes the bank from the leave completion of B2. At issue it leaves no
flow in that bank, so it reads the row again and keeps the bank, and the
completion follows it. A row kept from the wait would let both write the
flow's row in one cycle, and the switched entry would drop out of the flow.
Every case checks the edges of its transfers, the response and each grant, and
that the release of H is granted at *r* + 3. Context 7 must get exactly one
grant per switch, and its release afterwards must be granted. Once every entry
is released, FREE must read 1,024 and the counters must agree with the model.
A switch that is not granted by *r* + 60 fails the run, after a release of
context 7 has shown whether the context is still taken as waiting.

The issue cycles of the leave completions show at the ports only through the
atomic cases' grants, and only when the switch joins its flow. The ordered
cases are the same up to the switch's type, and their timing is checked
through the transfers, the response and the switch's grant.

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
write buffer above its limit) for appends to one group bank, none for eight
and six conflict cycles for twelve, and at least one conflict cycle where
both lanes write flow rows in every cycle. In the precedence case it predicts
at least one conflict cycle under rule 5, and where a leave completion meets
a pop it predicts the cycle of the completion's grant (rule 4). The random
runs and the workload do not predict stalls: there the bench checks only that
ready falls after a transfer, that CONFLICTS does not exceed CYCLES, and the
latency of requests taken alone.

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
after the traced window, between the second snapshot and a third. In that
round new work avoids the groups and flows of open outcomes (see Model and
outcomes), which the traced window does not do.

The table gives the bench run ``workload`` on the frozen RTL (24283b7), with
one issue slot, whose figures other than the raw port rate are also those of
run 12, and on the RTL with the completion lane (20c8152), against the
committed trace taken from that RTL (see Port trace). With the lane ISSUED
counts the operations of both lanes, so ``ops_per_kcycle`` can pass 1,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - One slot
     - Lane
   * - ``ops_per_kcycle``
     - 1000 × ΔISSUED / (ΔCYCLES − ΔCONFLICTS)
     - 1000.0
     - 1134.8
   * - ``raw_ops_per_kcycle``
     - 1000 × ΔISSUED / ΔCYCLES
     - 959.3
     - 1087.4
   * - ``conflict_cycles``
     - ΔCONFLICTS
     - 223
     - 229
   * - ``window_cycles``
     - ΔCYCLES
     - 5,480
     - 5,480
   * - ``port_ops_per_kcycle``
     - 1000 × (ΔISSUED − ΔCOMPLETIONS − CLASS operations) / (ΔCYCLES −
       ΔCONFLICTS), over the round after the traced window
     - 908.4
     - 1000.0
   * - ``raw_port_ops_per_kcycle``
     - 1000 × (ΔISSUED − ΔCOMPLETIONS − CLASS operations) / (ΔCYCLES −
       cycles with no request offered), over the same round
     - 877.7
     - 950.4
   * - ``cycles``
     - cycles of the whole run
     - 14,519
     - 14,679

The workload offers a request in every cycle, so its raw port rate counts
conflict cycles as cycles in which a request waits. On the lane's RTL it is
close to the estimate of 0.970 in the pipeline chapter (sustained rate), and
the port operations fill every cycle free of conflicts. The run gives the
activity for power.

The raw port rate counts the same port operations per 1,000 cycles in which
a port request waits, conflict cycles included. A cycle is left out only when
no request port has valid high at its rising edge, and the bench prints how
many were left out (none in the round after the traced window, so the
denominator there is all 2,600 cycles).

The atomic case of the review run gives ``atomic_port_ops_per_kcycle`` and
``atomic_raw_port_ops_per_kcycle``, defined as above over 2,600 cycles: 752.6
and 750.0 on the frozen RTL (641 completions), and 1000.0 and 971.9 on the lane's
RTL (770 completions, 73 conflict cycles), against the estimate of 0.973 in
the pipeline chapter. The completion stress drains its 300 flows in 2,808
cycles with one slot and 1,980 with the lane.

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

The completion lane changes the port trace by design. Completions no longer
take the issue slot, so a port operation issues in a cycle that a completion
used to take, and a port has a free place earlier. The trace of the frozen RTL
first differs from the lane's at cycle 2,665 after initialization, where the
packet-input port is ready in a cycle in which the frozen RTL held every port
full, and the stimulus follows the outputs from there on. The committed trace was therefore taken
again, once, from the RTL of commit 20c8152 (the completion lane with its
cycle-exact timing restructuring), on which every run passes, with
``make bench-trace``. That RTL's egress assertions were moved into generate
blocks for synthesis at the same time, which changes no output. Restructuring
that is cycle-exact must match this trace from now on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (24283b7), old trace
     - Lane (20c8152), new trace
   * - ``port_ops_per_kcycle``
     - 908.4
     - 1000.0
   * - ``raw_port_ops_per_kcycle``
     - 877.7
     - 950.4
   * - ``atomic_port_ops_per_kcycle``
     - 752.6
     - 1000.0
   * - ``atomic_raw_port_ops_per_kcycle``
     - 750.0
     - 971.9

The frozen figures are those of run 12 and the bench runs ``workload`` and
``review`` on that RTL. The lane figures are from the same runs in the
function check of the lane (see Runs). ``TRACE_OUT`` sends a trace to another
file and ``WORKLOAD_TRACE`` makes the workload run compare against another
file, so that a change of the stimulus can be checked against a trace in the
build folder before it is committed:

.. code-block:: sh

   make bench-trace TRACE_OUT=build/tb/workload_trace.hex
   make bench WORKLOAD_TRACE=build/tb/workload_trace.hex

``make bench-trace`` runs the workload with ``+trace_print`` and writes
``tests/cases/workload_trace.hex`` through
``tests/cases/make_workload_trace.py``, which refuses a log without
``BENCH PASS``.

Base runs on the quick-return revision
--------------------------------------

The base bench (``tb/`` without the revision's patch) was built on the
patched copy of the RTL with the simulator command of ``make eco-bench``,
with ``tb/`` in place of the patched copy, and its twelve runs of
``design.json`` were run unchanged. The bench never sets CONTROL bit 0
outside the registers run, and its random traffic sets ``ts_req_quick`` on
30% of its tag-switch requests and at random while no request is valid, so
these runs check that the revision with QUICK at 0 behaves as the base. On
the completion lane (commit 61692a3 with the rebased ``eco/`` patches) 11
runs pass, and the workload run matches the committed port trace in all
9,200 cycles of the trace. The registers run fails at its check "CONTROL
quick-return bit is reserved" (register 0002 reads 00000001 at cycle 871),
because the revision keeps the bit that the base ignores. That failure is
the revision's specified behaviour. The runs that set QUICK are the
quick-return bench runs below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``test=workload``
     - passes, port trace equal in all 9,200 cycles
     - 23.3 s
   * - ``test=random`` seeds 1, 2 and 3
     - pass
     - 2.6, 2.0 and 5.7 s
   * - ``ordering``, ``back_to_back``, ``review``
     - pass
     - 2.5, 11.7 and 11.7 s
   * - ``registers``
     - fails as expected (CONTROL bit 0 reads 1)
     - 0.2 s
   * - ``core_reset``, ``reg_reset``, ``limits``, ``directed``
     - pass
     - 3.3, 1.3, 6.5 and 18.0 s

The times are wall-clock times of single runs on the shared 15-core machine
while the model checker and other jobs ran, so they are longer than those of
the same runs below.

Mutants
-------

On the RTL with the completion lane, the sign-off draw of 30 mutants over
all modules and 20 in control logic gives 28 and 19 caught, against bars of
26 and 14, so the mutants check passes. These counts come from ``signoff run``
with ``--only bench,coverage,mutants`` on both revisions with the bench of
commit d55ee92 (run function-d55ee92); the release runs 19 and 20, with the
bench before the last two cases below, gave 27 and 18. The command did not try the survivors for
differences that no output uses, because the design is too large for that
analysis, so every survivor counts.

Before the cases below, the same draw left eight survivors over all modules
and three in control logic. Each new check or case catches these:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - the clock gates of free-map words 4 and 30 held open, and in
       control logic the clock gate of flow-buffer entry 2 held open
     - the idle check of the clock gates (Checks), in the first idle cycles
       of the first run. The check is also the first to fail for two
       control mutants that other runs caught before (the spare hit of
       free-map word 18 held high, and a counter's gate enable inverted)
   * - the grant backlog's pointer taking its low bit set while the
       backlog is empty
     - the backlog's pointer case of the completion lane: the grant to
       context 0 leaves eight cycles after the first release instead of
       seven
   * - the port lane's held flow row reloaded in every cycle that the
       completion lane's enter write does not hit it, and missing that
       write
     - the switch held by rule 6 in the high-mark case: FREE reads 1,022
       instead of 1,024 after both releases, because the held row of flow
       220 was reloaded from the bank's later reads
   * - bit 6 of class 7's tail inverted where the group buffer compares a
       ready link with the older writes of its cycle
     - the ready link merged with the P3 row of its group (directed run):
       the ready link takes an entry of its own, and the get-work after it
       finds a group made from both links
   * - class bit 0 read as 0 by the port lane from group-buffer entry 13
       (draw over all modules)
     - group rows of both lanes (directed run): group 1034, refilled while
       its row is in entry 13, joins class 12 instead of 13, and context 40
       finds no work where it must get the refilled entry
   * - in control logic, the look-ahead of the class round robin inverted
       for class 1 where the stay-joined decision takes the class from the
       completion lane's P3 row
     - the add-work beside a CLASS write of its empty group (directed run):
       in phase 0 the get-work after the add-work finds no work

Run function-d55ee92 confirms the last two as caught on both revisions. Three
survivors are left, two in the draw over all modules and one in control
logic.

Neither of the two new cases checks from the ports that it reached the state
it aims at (entries 11 and 13 of the group buffer filled, or the add-work
issued in the cycle after the CLASS write). A change of the pipeline's timing
could leave them passing without reaching that state, so they must be
checked again with these mutants after any such change.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run sees it
   * - a reserved tag-switch operation (3) taken as a release by the
       decode of its kind (draw over all modules)
     - it changes no output. Operations 0 to 2 decode as before, and for
       operation 3 only the flag that the operation leaves a flow changes.
       The operation is refused at issue, and every use of that flag is
       qualified by the operation being accepted. A simulation of the design
       with and without the mutant, every output compared on both edges of
       ``clk`` whether valid or not, found no difference in the twelve runs
       or in a run of 40 rounds in which 16 contexts that hold ordered and
       atomic work send 1,920 reserved operations with random tag, type,
       group and quick bit
   * - bit 57 of the read data of group macro 1 stuck at 1 (draw over all
       modules)
     - it changes no output, because the group row uses bits 37:0 of the
       macro word and the group table writes zeros above them. The read
       check of ``make bench`` catches it: with bit 57 of every read forced
       to 1 in a copy of the model, the ordering run fails at cycle 2 in
       Verilator and at cycle 5 in the four-state simulator. The sign-off
       command's bench cannot carry that check (Checks), and its mutants
       check simulates a flattened netlist in which the read register of
       the model has no name
   * - entry 11 of the group buffer taken as filling where its merged data
       is formed (control logic)
     - the mutant changes only the data that entry 11 offers while it is
       not filling, which then takes the bank's read data in the fields
       that the entry does not hold. Those bits are never held: a write to
       the macro takes only a complete entry, whose data the merge leaves
       as it is, a lookup masks the stored data by the held fields, and a
       later fill replaces the unheld fields. This was reasoned from the
       RTL and not proved. The group-rows case catches the stronger form in
       which the whole fill step of entry 11 is forced (its fields too): the
       ready link of group 1026 is then written to the macro at once over
       the other fields of the bank's last read, and a get-work that should
       take the entry of group 1026 gets one of group 1065. That form was
       applied by hand to a copy of the RTL; the sign-off draw changes only
       the data

On the frozen RTL the bars were met with 26 and 15 (run ci-24283b7). The
directed run catches most of the mutants that the other runs miss: the flow
buffer's last entry retiring to a wrong row, the links buffer's last entry
keeping an old row address, reads presented by a reserved tag-switch
operation and by a context after a get-work with no work, the released flag
of one entry written with every other flag of its block, and a retire that
leaves its flag set.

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
   * - ``lane``
     - ten cases where a head insert meets a join completion issued in the
       completion lane. The release of an atomic flow head makes a join
       completion of its parked successor into group 76, and a quick
       deschedule into group 76 is taken one edge before the edge on which
       the completion can first issue, on that edge, and one and two edges
       after it, into a group that is empty or holds one entry (eight
       cases). On the shared edge the deschedule takes the group's bank and
       the completion issues a cycle later. One edge after it, the
       deschedule's P2 meets the completion's P3 row and its ready-list join.
       Group 77 of the same class is listed before both, and the class must
       give group 77's entry, the returned entry, the entry already in group
       76 and then the successor, so group 76 is listed once. In two more
       cases a get-work of a context that sees only that class is taken one
       or two edges after the completion can issue, and the deschedule on
       the edge after the get-work. One edge after, the get-work finds no
       work and the group then gives the returned entry and the successor.
       Two edges after, the get-work takes the successor and the group then
       gives the returned entry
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

``make eco-bench`` builds the patched bench on the revision's RTL, which is
the base RTL with ``eco/quick_return.patch`` applied to a copy of ``rtl/``,
and runs the twelve runs of ``design.json``. On the completion lane (commit
61692a3) the build and the twelve runs took 2 min 34 s with three simulator
build threads, and the runs 63 s together:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
     - Time
   * - ``test=workload``
     - passes, QUICK clear, and matches the committed port trace in all
       9,200 cycles
     - 22.2 s
   * - ``test=random`` seeds 1 to 3, ``ordering``, ``back_to_back``,
       ``review``, ``registers``, ``core_reset``, ``reg_reset``, ``limits``
     - pass
     - 29.7 s together
   * - ``test=directed``, which ends with every quick-return case
     - passes
     - 11.2 s
   * - ``+test=quick``, each of the ten groups of cases alone
       (``+quick_case=NAME``)
     - all ten pass, ``lane`` with its ten completion cases among them
     - 0.2 to 0.7 s each

The same patched bench, built on the base RTL of the lane (``rtl/``
unpatched), fails nine of the ten groups, as it must, because the base
ignores QUICK. Only ``empty`` passes, since a head insert into an empty group
is the same operation as a tail insert. The ``lane`` group stops at its
second case (group 76 holding work, the deschedule one edge before the
completion can issue, cycle 2,932), where the base returns the entry already
queued instead of the returned one. Its first case passes on the base RTL,
because the deschedule into the empty group goes ahead of the completion and
the tail insert gives the same order, and a group stops at its first failing
case, so its later cases were not run there one by one.

Two meetings with the completion lane have no bench case: the head insert
beside a switch completion that writes the flow fields of the same links row
(Design review, Q12), and a CLASS write of the group ready in the same cycle
as the deschedule, which the bench cannot time to the cycle.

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
  bank. The exact issue cycle of an add-work, and of a completion outside
  the completion-lane cases.
- Orders of completions and register operations outside the bounds above:
  a completion issued later than those bounds allow, or completions issued
  out of their order of arising, fail a run even though the interface alone
  leaves the order free.
- The order of grants in the backlog, their lanes, and their 24-cycle bound
  outside the grant case of the directed run, and the wait of a tag-switch
  request while its context's grant is in the backlog, which shows only as
  a later grant.
- The completion queue's bound itself, which only the RTL's assertion sees.
  The bench checks the lower bound of queued completions described under
  Completion lane, which rule 6 keeps at four or less.
- A class write of the class's tail group beside an add-work that links a
  group behind it, whose register access the bench cannot time to the
  cycle, and a register-port reset during a class move.
- The latency bounds for requests that follow other traffic by fewer than
  eight cycles; the bench cannot see whether an older operation waits.
- A register write cut by a register-port reset is read back and accepted
  as done or not done; it is only written to contexts that carry no traffic.
- Counter wrap at 32 bits, and ``NUM_CLASSES`` other than 20 and 40 (the
  bench reads it from STATUS). At 40 classes only the three runs above are
  made, outside the sign-off command.
- A MASK_HIGH write cut by a core reset or a register-port reset. The reset
  cases cut MASK writes alone, and ``wqm_regs_tb`` does the same.
- Entry indices, except where a review case or the directed run builds them
  after a reset.
- Netlists; sign-off runs these same runs on them.
- Clock gates outside idle cycles as the bench counts them. A gate that opens
  without need during traffic, or in the 32 cycles that settle after it, is
  not seen.
- SRAM read data in the sign-off command's runs. The read check is bound in
  only by ``make bench`` and ``make bench-sim``.

Open findings
-------------

On the frozen RTL the ports get 908.4 operations per 1,000 conflict-free
cycles on the sustained workload and 752.6 on atomic flows with work always
waiting, because completions share the one issue slot (design review S3). On
the RTL with the completion lane both figures are 1000.0, which meets the two
rate goals of the limits. These are figures, not checks, so the runs pass
either way.

On the RTL with the completion lane every run passes, the workload against
the trace taken again from that RTL (see Port trace). The cases of the
completion lane fail on the frozen RTL, as they must: the group buffer's
eight appends count three conflict cycles there (limit three), the class
write's gap is seven cycles, and a join completion goes ahead of an add-work
taken in the cycle in which it issues.

In run 21 the sign-off command timed the twelve runs at 30.6 s (base) and
31.0 s (revision) of RTL simulation (``rtl_simulation_s``) and gave no note
against the 40 s that it asks for. Its earlier bench checks, the two
function checks with the cases added for the mutants at loads of about 10
and 16, took 60 to 63 s together and gave that note. The idle check of the
clock gates costs about 4% per cycle: the registers run took 5.5 and 5.7 s
of CPU without ``WQM_BENCH_CHECKS`` and 5.8 s twice with it, run one after
the other. The cases added for the mutants lengthen the directed run by
3,680 cycles, and every run ends with about 48 idle cycles more. Before
the runs became methods of a class and the model was made cheaper, the same
runs took about 80 s (the workload alone 29.8 s, now 15.4 to 18.6 s), and
the runs now hold more cases. About two thirds of the time is the model's set of outcomes where completions float: each
outcome is copied for every place that a floating completion can take, and
the copies are merged again by their digest. The atomic phases of the
workload, the directed run and the back-to-back run make most of these
copies. The rest is the RTL itself, at 55 to 65 µs a cycle with its 270
gated clocks, as the limits run shows (65,103 cycles in 4.3 s). The model's
changes keep its output the same line for line: the rows that an outcome
changed are held in slots inside the outcome rather than in associative
arrays, outcomes are dropped and merged in place, the digest combines the
words of each context before it mixes them, and the rows that every outcome
agrees on go to the shared base in every cycle. The remaining 15 s would take
fewer cycles in those phases, which changes the stimulus and the committed
trace, or a model that shares rows between its outcomes, and neither is done.
