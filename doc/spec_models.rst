Verification models
-------------------

Three models stand beside the RTL. A Python reference model gives the outcome
of every operation in issue order. Two Murphi models, checked exhaustively
with Rumur, cover the tag and order protocol and the pipeline that carries it.
``make model-test`` runs the tests of the reference model, and ``make model``
builds and runs the Murphi models in ``build/model``. Rumur comes from the
Debian package ``rumur``, which ``make model`` installs when it is missing.
The generated C is compiled with ``-O2 -mcx16`` and the checkers run with four
threads.

Reference model
~~~~~~~~~~~~~~~

The reference model applies operations in issue order, one call each, and
keeps completions in a queue until the caller issues them. The caller places
them between port operations, which covers every order that the interface
chapter leaves free. It keeps the entries with lowest-first allocation, the
group, flow and ready lists, the round-robin pointer, the class move of a
CLASS write, the context table, the grants, the refused cases, and the
registers MASK, CLASS, CONTROL and the counters with their snapshot. CYCLES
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
     - 25 s
   * - ``protocol_classes``
     - 3, 2, 2, 3, 2
     - class writes, mask writes of context 0
     - 345,120
     - 35 s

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
     - 117,777
   * - ``protocol_strict_order``
     - requests never pass a waiting add-work
     - a waiting add-work can never get an entry (M2)
     - 343

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``wqm_pipeline.m``) follows the stages of the pipeline
chapter cycle by cycle. At issue an operation reads the group row, the flow
rows and the leaving entry's links row. Stage two makes the list updates, the
successor match, grants and completions, and reads the popped head. Stage
three writes the group row and gives the response. It holds the four tables as
macros that return a row in the cycle after its address, a write buffer for
each table with partial rows that are read from the macro in an idle cycle
before they are written and with writes that merge into a row in the cycle in
which it retires, the bypass of buffered fields over macro data, the
direct path of the stage-three group row to a stage-two read, the class and
context tables, the completion queue, and bank rules 2 to 4 with the flow row
held between the two cycles of rule 3. It has no other stall.

Every operation also runs at once, at issue, on a sequential copy of the
tables. The copy records what each of the operation's reads must return, and
the pipeline's read, after its bypasses, must equal it field for field when
it arrives. Grants, completions, the popped head and the allocated entry must
match as well, no bank may see two reads in one cycle, and whenever the
pipeline is empty the macros under their buffers must equal the copy. A
freed entry's links and store rows are made undefined in both copies, so any
use of a field that was never written since allocation is an error.
Back-to-back operations on one group, flow or entry are among the explored
cases, and since the only stalls are the bank rules, the model shows that
they need no stall of their own. From every state the pipeline must be able
to drain (liveness).

Its size is two contexts, three entries in two links and store banks, two
flows in one flow bank and one class. The write-buffer limits are scaled to
one entry so that rule 2 fires. The model with two groups and every operation
does not finish within five minutes, so ``make model`` runs it in three parts.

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
       and every completion
     - flow loop, successor match, rules 3 and 4 with two links banks,
       partial links writes, chains of three entries
     - 1,669,540
     - 43 s
   * - ``pipeline_switches``
     - as ``pipeline_flows`` at two entries in one links bank, with switches
       to ordered work as well
     - switches to ordered work, and draining with tagged work
     - 354,373
     - 33 s
   * - ``pipeline_groups``
     - two groups and three entries, with untagged add-work, get-work,
       deschedule, switches to untagged work and release
     - group pop loop, ready list, partial store writes, the meeting of a
       group row with a ready link
     - 120,114
     - 15 s
   * - ``pipeline_merge``
     - as ``pipeline_groups``, with an older row write landing over a
       younger ready link in the same cycle
     - must fail (M3)
     - 43
     - below 1 s

The drain property is left out of ``pipeline_flows``, because Rumur's pass
over it takes four times as long as the search there, which leaves too little
margin to the five-minute limit on a shared machine. The other two runs check
it. A single run of ``pipeline_flows`` with the drain property found no error
in 209 s.

The pipeline model leaves these out:

- tagged work in two groups, add-work into the second flow (switches reach
  it), and a deschedule or a switch to untagged work of an entry that is in a
  flow, which the protocol model covers at the level of the lists
- class moves and their steps, since there is one class
- register operations and the register port
- the issue arbitration, which the model replaces by a free choice of the
  operation offered in each cycle, including none
- requests of a context sent before the answer to its previous one, and the
  issue waits that they cause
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
has no register port. A deschedule with the bit writes, in stage two, the
group-next field of its own links row with the head of the group row as the
bypasses give it, and the group row with the entry as head. Into an empty
group it does what the tail insert does. The sequential copy keeps the
entry that the last head insert put at each group head, and the next
get-work of that group must return it. A copy of ``pipeline_quick_groups``
whose head insert leaves the head of a listed group alone, in both copies,
fails that check after 149 states. ``TAGGED_DESCHEDULES`` allows
deschedules of ordered and atomic work, and ``SWITCHES`` set to false leaves
switches out.

.. list-table::
   :header-rows: 1

   * - Run
     - Size and operations
     - Covers
     - States
     - Time
   * - ``pipeline_quick_groups``
     - as ``pipeline_groups``, with head and tail deschedules
     - a head insert meeting a pop, an append, another head insert and the
       ready-list join of its group in adjacent stages and through the
       buffers, partial links writes of the inserted entry, draining
     - 344,194
     - 57 s
   * - ``pipeline_quick_flows``
     - one group and three entries, ordered and atomic add-work into one
       flow, get-work, head and tail deschedules of every type, release and
       every completion, no switches
     - a head insert meeting a join completion of parked atomic work, the
       deschedule of an atomic flow head, draining
     - 532,428
     - 52 s
   * - ``pipeline_quick_stale``
     - as ``pipeline_quick_groups``, with a head insert that takes the
       group head as it was before a pop of the same group in stage three
       wrote it
     - must fail: the deschedule issued in the cycle after the pop reads a
       stale head
     - 781
     - below 1 s

The stale run stands for RTL in which the group-next data of a head insert
bypasses the direct path of the pop. Its counterexample has two get-works
of one group and a head insert into that group in the next cycle.

The quick-return runs leave out the register port and CONTROL bit 0,
head inserts that meet a class move (there is one class), head inserts of
tagged work into two groups, and switches in the tagged run, since a switch
changes no group list. ``pipeline_flows`` covers switches without head
inserts. Every base run has the same state count as before the constants
were added, because a deschedule then always takes the tail.

Model runs and their figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above come from ``make model`` with four checker threads on the
project's 15-core machine, which other jobs shared. States are counted after
symmetry reduction, and times are the checker's own, without generating and
compiling the C, which takes about two minutes for each pipeline run. A clean
``make model`` took 12.0 minutes. Every passing run finished within five
minutes and found no error, and every run that drops a rule found its
counterexample. The checker searches with several threads, so a run that
finds a counterexample stops after a number of states that varies from run
to run, and its trace varies too.

The quick-return runs and a repeat of every other run come from ``make
model`` with three checker threads (``MODEL_THREADS=3``) on the same shared
machine, which took 18.6 minutes. The passing base runs had the same state
counts as in the tables above, and times within 15 s of them. The figures of
``pipeline_quick_flows`` come from a later run of that model alone, with the
drain property, which the first run had lacked.
