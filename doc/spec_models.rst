Verification models
-------------------

Three models stand beside the RTL. A Python reference model gives the outcome
of every operation in issue order. Two Murphi models, checked exhaustively
with Rumur, cover the tag and order protocol and the pipeline that carries it.
``make model-test`` runs the tests of the reference model, and ``make model``
builds and runs the Murphi models in ``build/model``. Rumur comes from the
Debian package ``rumur``, which ``make model`` installs when it is missing.
The generated C is compiled with ``-O2 -mcx16``, and the checkers run with
four threads unless ``MODEL_THREADS`` says otherwise.

Reference model
~~~~~~~~~~~~~~~

The reference model applies operations in issue order, one call each, and
keeps completions in a queue until the caller issues them. The caller places
them between port operations, which covers every order that the interface
chapter leaves free. It keeps the entries with lowest-first allocation, the
group, flow and ready lists, the round-robin pointer, the class move of a
CLASS write, the context table, the grants, the refused cases, and the
registers MASK, MASK_HIGH, CLASS, CONTROL and the counters with their snapshot. CYCLES
and CONFLICTS depend on timing, which the model does not keep, and read as no
value. An add-work that finds no free entry returns no result and leaves the
caller to issue it later. The constructor option ``quick_return`` gives the
quick-return revision, in which CONTROL bit 0 is kept and a deschedule with
its quick bit inserts at the group head. Without the option the model is the
base revision and ignores both.

Its tests work the review cases R1 to R9 as directed cases, checking their
outcome at the ports (the model has no timing, so R2, R3 and R9 are covered
only in part), the three model findings M1 to M3, the refused requests, the
registers, class moves and the quick-return revision. The quick-return
tests check CONTROL bit 0 in each revision, its clearing by a core reset
and a snapshot write that leaves it unchanged, a spare context whose quick
returns hold back a flow head until it returns its work to the tail, that
both the request's bit and the control bit are needed, the ready-list
join of an empty group and the unchanged place of a listed one, the head
insert of an atomic flow head, a join completion that appends at the tail
while the bit is set, switches and releases that ignore the bit, stacked head
inserts, and a join completion and a head insert in either order. Three seeds
of random traffic run the base model, the base model with random quick bits
and the revision with the control bit clear, and require the same answer to
every request from all three; three more run the revision with the bit set
and check the rules after every operation. One class move test
changes the class of a listed group and then clears its old class from every
mask, and a context of the new class must still get the group's work. A random
test runs six seeds of 1,200 operations each over five groups, five tags in
four flows and six contexts, one of which keeps to the software rule. After
every operation it checks that each flow leaves in ingress order, that atomic
work is held or queued only at its head and by at most one context, that every
entry is in exactly the lists its state names, that every grant goes to a
context owed one, and that every group on a ready list has that list's class.
At the end it checks the counters, and that the block drains until every entry
is free and every list empty. The 49 tests take about 4 s.

Protocol model
~~~~~~~~~~~~~~

The protocol model (``wqm_protocol.m``) holds the block's lists as the
interface chapter describes them and contexts that send requests and check
every answer against their own state. A response or grant that a context does
not expect in its state is an error. A request issues when it is sent, and
its answer reaches the context in the same step. The checker therefore does
not see requests and answers in flight, which the block cannot see either,
since a context sends nothing while it waits. The one place where requests
in flight matter, an add-work waiting for a free entry, keeps its own slot.
Completions issue in any order between requests and between each other.
Allocation takes any free entry rather than the lowest, which includes
lowest-first and lets the checker treat entries, groups and flows as
symmetric.

It checks these properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - atomic work is queued or held only at the head of its flow, and no
       two contexts hold atomic work of one flow
   * - data
     - every entry is in exactly the group, flow and ready lists that its
       state names, each list runs from its head to its tail, each held
       entry belongs to the context that holds it, and every group on a
       ready list has that list's class
   * - order
     - every entry leaves its flow at the head and in the order in which it
       joined (a rank kept beside the lists)
   * - grants
     - at most two grants per operation, each to a context that waits for one
   * - deadlock
     - from every reachable state, a sequence of requests exists after which
       no context waits and no request waits (liveness)

The full size (three contexts, two groups, two flows, four entries and two
classes) does not finish within five minutes, so ``make model`` runs it in
two parts.

.. list-table::
   :header-rows: 1

   * - Run
     - Contexts, groups, flows, entries, classes
     - Register writes
     - States
     - Time
   * - ``protocol_order``
     - 3, 2, 2, 4, 1
     - none
     - 205,687
     - 28 s
   * - ``protocol_classes``
     - 3, 2, 2, 3, 2
     - class writes, mask writes of context 0
     - 345,120
     - 48 s

In both runs context 2 keeps to the software rule of the operations chapter
and has every class in its mask. In the second run context 0 starts with class
0 alone and has its mask written, and context 1 has class 1 alone. The first
run has every collision of three contexts on one flow and one group with four
entries, which R5 and M1 need. The second adds classes, masks and the class
move of a CLASS write, at three entries. Neither covers a class change with
four entries in use.

Two further runs drop a rule of the design and pass only when the checker
reports the case that the rule prevents.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Expected error
     - States
   * - ``protocol_no_spare``
     - every context may switch
     - every context waits and no completion is pending (M1)
     - 210,013
   * - ``protocol_strict_order``
     - requests never pass a waiting add-work
     - a waiting add-work can never get an entry (M2)
     - 278

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``wqm_pipeline.m``) follows the stages of the pipeline
chapter cycle by cycle, in both lanes. In each cycle the port lane is offered
one port operation or none, and the completion lane's candidate is the head
of the completion queue. At issue an operation reads the group row, the flow
rows and the leaving entry's links row. Stage two makes the list updates, the
successor match, grants and completions, and reads the popped head. Stage
three writes the group row, joins a join completion's group to the ready
list and gives the response. The model holds the four tables as macros that
return a row in the cycle after its address, a write buffer for each table
with partial rows that are read from the macro in an idle cycle before they
are written and with writes that merge into a row in the cycle in which it
retires, the bypass of buffered fields over macro data, the direct paths of
the group table, the class and context tables, the completion queue with the
age of its head and its precedence, the grant backlog with its round-robin
pointer, and bank rules 2 to 6 with a held flow row for each lane.
A context is offered a request only once the response or grant of its
previous one has left, so the model has no tag-switch request that waits for
its own context, and no held row made during such a wait. Design review
case D1 is covered by the early-request cases of the bench run ``directed``
alone.

Every operation also runs at once, at issue, on a sequential copy of the
tables, in the order of the lanes: the port operation first, then the
completion beside it. The copy records what each of the operation's reads
must return, and the pipeline's read, after its bypasses, must equal it field
for field when it arrives. Grants, completions, the popped head and the
allocated entry must match as well, no bank may see two reads in one cycle,
and whenever both lanes are empty the macros under their buffers and the
ready list must equal the copy. A freed entry's links and store rows are made
undefined in both copies, so any use of a field that was never written since
allocation is an error. From every state the pipeline must be able to drain
(liveness), which includes an empty completion queue and grant backlog.

The sequential copy follows the two exceptions that the pipeline chapter
states. A join completion that makes its group non-empty joins the copy's
ready list after a get-work of the next cycle whose pick the group would have
changed, and before every other operation. With one class that is the case
when the list is empty. An entry that a completion frees is not given to an
add-work of the next cycle.

The lanes add these checks:

- both lanes read their stage-two rows before either writes, so a row that
  one lane writes without reading it (the ready link of a class tail, the
  links fields of an old tail) reaches the other lane's row of the same cycle
  only by a direct path of the pipeline chapter;
- the successor match of the completion lane must find the same context and
  released flag as at the start of the cycle, since both matches read them
  as the cycle began;
- a completion with precedence may wait at most two cycles outside rule 2
  (its pre-read under rule 3 and one cycle under rule 4), which is the
  bound of the tenth cycle at the head in the model's scale;
- a grant that enters the backlog at the end of cycle *t* leaves by the end
  of cycle *t* + *n*, where *n* is the number of contexts divided by the
  grant lanes and rounded up (24 in the design, 2 in the model), and no
  context owes two grants at once.

The popped head's links row arrives in stage three, and a completion issued
beside the get-work can have written its flow fields in stage two before
that. The get-work uses only the group link of that row, so the model
compares that field alone.

The size is two contexts, three entries in two links and store banks, two
flows and one class, with each group in a bank of its own. The write-buffer
limits are scaled to one entry so that rule 2 fires, the grant port to one
lane so that two grants owed in one cycle fill it, and the precedence of a
completion to a high mark of two queued completions or two cycles at the
head of the queue. Bank rule 3 needs two flows in one bank, while the two
lanes can use flows in one cycle only with the flows in two banks, so the
runs take one or the other. The model with two groups and every operation
does not finish within five minutes, so ``make model`` runs it in parts.
Tagged work in two groups with two contexts passed 1.2 million states with
its queue of states still growing, so it runs with one context.

``pipeline_flows`` also takes a high mark of one, so that every queued
completion has precedence. A run of it with the high mark of two took
3,684,720 states and 308 s with two threads on the loaded machine, past the
limit. A completion that waits without precedence and loses a bank to the
port lane is therefore checked in ``pipeline_switches`` and
``pipeline_lane_groups``, and the precedence of age in
``pipeline_switches``. Rule 6 can decide only where a completion and a
switch or release use different flow banks, since otherwise rule 5 holds the
port operation first, so only ``pipeline_lane_banks`` reaches it.

.. list-table::
   :header-rows: 1

   * - Run
     - Size and operations
     - Covers
     - States
     - Time
   * - ``pipeline_flows``
     - one group and three entries, with ordered and atomic add-work into
       one flow, get-work, switches to atomic work in either flow, release
       and every completion; both flows in one bank, and every queued
       completion has precedence (a high mark of one)
     - flow loop, successor match, rules 3 to 5 with two links banks and a
       held row in each lane, the get-work held under rule 4, partial links
       writes, chains of three entries, the grant backlog, the late
       ready-list join
     - 2,017,956
     - 185 s
   * - ``pipeline_switches``
     - as ``pipeline_flows`` at two entries in one links bank, with switches
       to ordered work as well
     - switches to ordered work, and draining with tagged work
     - 867,918
     - 225 s
   * - ``pipeline_groups``
     - two groups and three entries, with untagged add-work, get-work,
       deschedule, switches to untagged work and release
     - group pop loop, ready list, partial store writes, the meeting of a
       group row with a ready link
     - 109,952
     - 30 s
   * - ``pipeline_lane_banks``
     - as ``pipeline_flows``, with the two flows in two banks
     - both lanes changing flows, links rows and contexts in one cycle, a
       release and a completion freeing entries in one cycle, rule 6
     - 1,301,617
     - 102 s
   * - ``pipeline_lane_groups``
     - as ``pipeline_flows`` with two groups and one context
     - a join completion beside a port operation that joins another group
       to the ready list behind it (the direct path of the ready link)
     - 178,831
     - 22 s
   * - ``pipeline_merge``
     - as ``pipeline_groups``, with an older row write landing over a
       younger ready link in the same cycle
     - must fail (M3)
     - 43
     - below 1 s
   * - ``pipeline_lane_link``
     - as ``pipeline_lane_groups``, without the direct path of the port
       lane's ready link to the completion lane's group row
     - must fail: the join completion's row lands over the link
     - 6,343
     - 1 s
   * - ``pipeline_lane_bank_rule``
     - as ``pipeline_flows``, without rule 5
     - must fail: two reads of one bank
     - 1,978
     - below 1 s
   * - ``pipeline_late_join``
     - as ``pipeline_flows``, with the join completion's group on the
       ready list for a get-work of the next cycle
     - must fail: the get-work finds no work where the copy has some
     - 3,083
     - 1 s

The drain property is left out of ``pipeline_flows``, because Rumur's pass
over it took four times as long as the search already in the model with one
lane, and of ``pipeline_lane_banks``, which is of the same size. Neither was
run with it. The other passing runs check it.

Each lane run must also reach the cases of the lane that its size allows.
They are Rumur cover properties, selected for each run in ``model.mk``, and a
case that a run does not reach fails that run.

.. list-table::
   :header-rows: 1

   * - Case
     - Reached in
   * - both lanes issue in one cycle
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``,
       ``pipeline_lane_groups``
   * - rule 5 holds a completion
     - ``pipeline_switches``, ``pipeline_lane_groups``
   * - rule 5 holds a port operation
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``,
       ``pipeline_lane_groups``
   * - rule 6 holds a port operation
     - ``pipeline_lane_banks``
   * - a get-work waits behind a completion with precedence (rule 4)
     - ``pipeline_flows``, ``pipeline_lane_banks``
   * - a completion with precedence waits
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``
   * - a grant waits in the backlog
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``
   * - both lanes owe grants in one cycle
     - ``pipeline_flows``, ``pipeline_lane_banks``
   * - a completion issues with its pre-read flow row
     - ``pipeline_flows``, ``pipeline_switches``
   * - a join completion joins the ready list in stage three beside a port
       operation in stage two
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``,
       ``pipeline_lane_groups``
   * - a get-work is served before the join completion of the cycle before
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``,
       ``pipeline_lane_groups``
   * - an add-work issues while an entry freed by a completion waits to be
       free
     - ``pipeline_flows``, ``pipeline_switches``, ``pipeline_lane_banks``,
       ``pipeline_lane_groups``

No run reaches two completions made in one cycle, which needs two flows
with two entries each, or four grants owed in one cycle, which needs four
contexts.

The pipeline model leaves these out:

- register operations, so the completion lane's turn between its two
  sources, the register operation's precedence and the bounds of the
  completion queue with a register operation between are not checked
- tagged work in two groups, add-work into the second flow (switches reach
  it), and a deschedule or a switch to untagged work of an entry that is in a
  flow, which the protocol model covers at the level of the lists
- class moves and their steps, since there is one class
- the bound of the completion queue and the part of rule 6 in it, since two
  flows allow at most two pending completions
- tagged work in two groups with two contexts, add-work into the second flow
  (switches reach it), and a deschedule or a switch to untagged work of an
  entry that is in a flow, which the protocol model covers at the level of
  the lists
- the issue arbitration of the port lane, which the model replaces by a free
  choice of the operation offered in each cycle, including none
- requests of a context sent before the answer to its previous one, and the
  issue waits that they cause, including the wait for a grant in the backlog
- the round-robin order of the backlog among more than two contexts
- a group-table bank shared by two groups, since each group has its own bank
  here to keep the model symmetric, so only the flow table and the links and
  store tables see two rows in one bank
- the buffer limits of the real design, whose arithmetic the pipeline
  chapter gives
- progress of the protocol, which the protocol model checks (the pipeline
  model has the deadlock of M1 in its state space and does not report it)

Quick-return runs
~~~~~~~~~~~~~~~~~

The constant ``QUICK_RETURN`` adds the head insert of the quick-return
revision to the pipeline model. Each deschedule then carries a quick bit of
its own, chosen freely, and CONTROL bit 0 is taken as set, since the model
has no register port. Deschedules are port operations, so the head insert is
made in the port lane only, as in the RTL. A deschedule with the bit writes,
in stage two, the group-next field of its own links row with the head of the
group row as the bypasses of both lanes give it, and the group row with the
entry as head. Into an empty group it does what the tail insert does. The
sequential copy keeps the entry that the last head insert put at each group
head, and the next get-work of that group must return it. A copy of
``pipeline_quick_groups`` whose head insert leaves the head of a listed group
alone, in both copies, fails that check after 152 states.
``TAGGED_DESCHEDULES`` allows deschedules of ordered and atomic work, and
``SWITCHES`` set to false leaves switches out.

The runs must reach the cases below, as the lane runs must reach theirs
(cover bits in ``model.mk``).

.. list-table::
   :header-rows: 1

   * - Case
     - Reached in
   * - a head insert reads its group row beside a join completion of that
       group in stage three (the completion issued a cycle before)
     - ``pipeline_quick_flows``
   * - a join completion reads its group row beside a head insert into that
       group in stage three (the head insert issued a cycle before)
     - ``pipeline_quick_flows``
   * - a head insert and a join completion of its group are the two lanes'
       candidates in one cycle, so that rule 5 lets one issue
     - ``pipeline_quick_flows``
   * - a head insert meets the late ready-list join of its group (the
       completion's stage three beside the head insert's stage two)
     - ``pipeline_quick_flows``
   * - a head insert reads its group row beside a pop of that group in
       stage three that leaves entries
     - ``pipeline_quick_groups``, ``pipeline_quick_flows``
   * - a get-work returns the entry of a head insert
     - ``pipeline_quick_groups``, ``pipeline_quick_flows``

``pipeline_quick_flows`` also reaches these lane cases: both lanes issue in
one cycle, rule 5 holds a completion and holds a port operation, a join
completion joins the ready list beside a port operation, a get-work is
served before the join completion of the cycle before, and an add-work
issues while a completion's entry waits to be free. ``pipeline_quick_groups``
has untagged work only, so it makes no completions.

.. list-table::
   :header-rows: 1

   * - Run
     - Size and operations
     - States
     - Time
   * - ``pipeline_quick_groups``
     - as ``pipeline_groups``, with head and tail deschedules
     - 322,082
     - 86 s
   * - ``pipeline_quick_flows``
     - one group and three entries, ordered and atomic add-work into one
       flow, get-work, head and tail deschedules of every type, release and
       every completion, no switches, a high mark of two
     - 409,909
     - 66 s
   * - ``pipeline_quick_stale``
     - as ``pipeline_quick_groups``, with a head insert that takes the
       group head as it was before a pop of the same group in stage three
       wrote it
     - must fail: the deschedule issued in the cycle after the pop reads a
       stale head, after 148 states
     - below 1 s

Both passing runs check the drain property. The stale run stands for RTL in
which the group-next data of a head insert bypasses the direct path of the
pop. In the run recorded here its counterexample has three add-works to one
group, two get-works of it, and a head insert into that group in the cycle
after the second get-work.

The quick-return runs leave out the register port and CONTROL bit 0, head
inserts that meet a class write or a class move (the model has neither),
head inserts of tagged work into two groups, and switches in the tagged run.
Without switches no completion writes the flow fields of a descheduled
entry's links row, so the meeting of a head insert with a switch completion
in one links row is not checked. It needs four entries, and a trial run as
``pipeline_flows`` with head and tail deschedules of every type (switches
included, three entries, three checker threads) passed 5.26 million states in
279 s with 0.39 million still queued, and the time limit stopped it.
``pipeline_flows`` covers switches without head inserts. Every base run
has the same state count with the constants added, because a deschedule then
always takes the tail.

Model runs and their figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above come from ``make model`` with two checker threads
(``MODEL_THREADS=2``) on the project's 15-core machine, which other jobs
shared, so the times vary from run to run. The two passing protocol runs
come from an earlier ``make model`` of the same protocol model. States are
counted after symmetry reduction, and times are the checker's own, without
generating and compiling the C, which takes one to three minutes for each
pipeline run. That ``make model``, without the two passing protocol runs,
took 43 minutes, most of it in generating and compiling the C.
Every passing run finished within five minutes, found no error and reached
its lane cases, and every run that drops a rule found its counterexample.
The checker searches with several threads, so a run that finds a
counterexample stops after a number of states that varies from run to run,
and its trace varies too.

The quick-return runs come from ``make model`` with three checker threads
(``MODEL_THREADS=3``) on the merged tree of the completion lane (commit
61692a3 with the quick-return constants added to the lane's pipeline model),
on the same shared machine. That ``make model`` ran every run and took 63.7
minutes, most of it in generating and compiling the C, three to five
minutes for each pipeline run. Every passing run found no error and reached
its cover cases, and every run that drops a rule found its counterexample.
The base runs had the same state counts as in the tables above, and the
checker's times were 148 s for ``pipeline_flows``, 203 s for
``pipeline_switches``, 26 s for ``pipeline_groups``, 65 s for
``pipeline_lane_banks``, 27 s for ``pipeline_lane_groups``, 24 s for
``protocol_order`` and 46 s for ``protocol_classes``. The runs that must
fail stopped after 111,793 states (``protocol_no_spare``), 371, 95, 5,963,
671, 942 and 148 states, each in 6 s or less, in the order of the tables.
The copy of ``pipeline_quick_groups`` that leaves the head of a listed
group alone and the trial run with switches were generated, compiled and
run by hand in the same way, outside ``make model``, with three checker
threads.
