Operations
----------

The block keeps every entry in at most three kinds of list. A group list is a
first-in, first-out list of the entries queued in one group, linked through the
group-next field of the links rows. In the quick-return revision a deschedule
can also insert at the head of a group list (chapter Quick-return revision). A flow list holds the ordered and atomic
entries of one flow in the order in which they joined it, linked through the
flow-next field. A ready list holds the non-empty groups of one class, linked
through the ready-list link of the group rows, with its head and tail in the
class table. The context table records what each of the 48 contexts holds or
waits for. Operations change these lists in issue order, so each sees the
lists as every older operation left them. Up to two operations issue in a
cycle, a port operation and beside it a completion or register operation,
and the port operation is the older of the two. How the pipeline achieves
that is described in the pipeline chapter.

Entry and context states
~~~~~~~~~~~~~~~~~~~~~~~~

An entry is in exactly one of the states below. Its state decides which lists
it belongs to.

.. list-table::
   :header-rows: 1

   * - State
     - Group list
     - Flow list
     - Held by a context
     - Leaves the state by
   * - free
     - no
     - no
     - no
     - add-work
   * - queued
     - yes
     - if ordered or atomic
     - no
     - get-work
   * - held
     - no
     - if ordered or atomic
     - yes
     - switch, deschedule, release
   * - parked
     - no
     - yes, behind the head
     - no
     - join completion
   * - released
     - no
     - yes, behind the head
     - no
     - leave completion

A context is idle, holding, waiting to leave or waiting for the head. A
context that waits to leave has switched an entry that is not yet the head of
its flow. A context that waits for the head has switched its entry to atomic
work and joined a flow that was not empty. A waiting context holds its entry
in the held state and is busy, so its get-work requests are refused and its
tag-switch requests are discarded.

Atomic work is queued or held only at the head of its flow. It follows that at
most one context holds atomic work of a flow and that no context is ever bound
to atomic work that it cannot process.

Effect on the lists
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Flow list
     - Group list and ready list
     - Context
   * - add-work, untagged
     - none
     - joins the tail of its group
     - none
   * - add-work, ordered
     - joins the tail of its flow
     - joins the tail of its group
     - none
   * - add-work, atomic
     - joins the tail of its flow
     - joins the tail of its group if the flow was empty, else parked
     - none
   * - get-work
     - none
     - pops the head of the group at the head of the chosen class, and the
       group moves to the tail of the ready list, or leaves it when empty
     - holding
   * - switch
     - leaves its flow at the head, or waits to, and then joins the tail of
       the new flow if the new type is ordered or atomic
     - none
     - holding, or waiting
   * - deschedule
     - none, the entry keeps its place
     - joins the tail of the given group, or its head in the quick-return
       revision when the request's quick bit and QUICK are set
     - idle
   * - release
     - leaves at the head, or stays as released
     - none
     - idle
   * - class write
     - none
     - a listed group moves to the tail of its new class, and the groups
       ahead of it to the tail of the old class
     - none

A group joins the tail of the ready list of its stored class when it becomes
non-empty. An add-work of atomic work to a non-empty flow leaves the group
list and the ready list alone.

A switch to the flow that the entry is already in leaves at the head and joins
again at the tail, like a switch between two flows. A switch to atomic work in
a flow that holds other entries makes its context wait for the head, so the
context holds the entry only once every entry ahead of it has left.

Successors and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~

When the head of a flow leaves, the next entry of the flow becomes its head
and the successor match decides what that entry was waiting for. The links row
of the leaving entry carries what the match needs about the next entry: its
index, its group and whether it came in as atomic work. The match over the 48
contexts finds a context that holds the next entry and waits.

.. list-table::
   :header-rows: 1

   * - New head
     - Outcome
     - Issues as
   * - parked atomic work
     - joins the tail of its group, queued
     - join completion
   * - released entry
     - leaves the flow and becomes free, and its own successor is matched in
       turn
     - leave completion
   * - held, its context waits to leave
     - leaves the flow and continues its switch
     - switch completion
   * - held, its context waits for the head
     - the context holds it and gets its grant
     - nothing, the grant leaves with the causing operation
   * - queued, or held by a holding context
     - nothing
     - nothing

A flow has at most one completion pending, for its head, because the head
does not change again until that completion has issued. Completions issue in
a lane of their own beside the port operations, so they take no cycle from
the ports, and they issue in the order in which they arose. A port operation
that issues between a cause and its completion sees the head already changed
and the completion not yet done. A chain of released entries empties one
entry per completion.

Grants
~~~~~~

An accepted switch, deschedule or release gets exactly one grant. Deschedule
and release grant at once. A switch grants when it completes, either at once
or from the completion or successor match that lets it complete. One
operation sends at most two grants: its own and that of a context waiting for
the head of the flow that the operation left. The two operations of one
cycle can therefore owe four grants, and those that the two grant lanes
cannot carry wait in a backlog, as the pipeline chapter describes under
Grants.

Class changes
~~~~~~~~~~~~~

A class write changes the class field of the group row. A group on no ready
list joins its new class when it next becomes non-empty. A group that holds
queued work is on the ready list of its old class, and the write moves it
before any other operation issues. The groups ahead of it on the old list go
to the tail of that list in their order, and the group leaves the list and
joins the tail of the ready list of its new class. The round-robin class
pointer does not change. A write that keeps the class, or of a value of
``NUM_CLASSES`` or more, changes no list.

Every group on a ready list therefore belongs to the class of that list, and
a get-work is served only by classes in its context's mask. A ready list is
linked in one direction, so a group cannot leave the middle of its list
without the row of its predecessor. The write walks the old list from its
head instead, one group per cycle, as the pipeline chapter describes under
Class moves.

Add-work without a free entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An add-work that finds no free entry waits at the head of its port, and
requests of the other ports that were taken after it issue ahead of it.
Keeping strict transfer order here deadlocks the block (see the findings
below), because the release that would free an entry waits behind the
add-work that needs it. Whether a get-work taken after a waiting add-work can
return that add-work's entry is therefore free.

Progress and the software rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A waiting context waits only for entries ahead of its own entry in the one
flow that its entry is in at that moment. The wait-for relation therefore has
no cycle, and the head of any flow that has waiters behind it is never itself
waiting. That head is held by a context that is not waiting, has a
completion pending (parked, released, or held by a context that waits to
leave), or is queued in a group. Only the last case needs a context to fetch
it with a get-work.

The interface allows request sequences in which every context waits while
such heads sit in groups, so the block cannot guarantee progress on its own.
The protocol model finds one with three contexts and no deschedule at all.
An ordered entry is queued at the head of a flow. Each of the three contexts
gets other work (an untagged entry, or the head of another flow) and switches
it to atomic work in that flow. Each joins behind the queued entry and waits
for the head, and no context is left to fetch it. A deschedule of the head of
an ordered flow, followed by switches of the entries behind it, reaches the
same state. The review's fix for atomic work (atomic work is queued only at
the head) removes the atomic form of this case but not these.

Software must therefore keep to the rule that the interface chapter states
under Progress: at least one context never issues a switch, keeps every class
that holds work in its mask, and finishes each piece of work that it gets
with a release or a deschedule. With the rule, the
protocol model shows that from every reachable state a sequence of requests
exists after which no context waits and every request has been answered.

Findings of the model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Model
     - Decision
   * - Every context can wait while the head that it waits for is queued in
       a group (switches to atomic work, or a deschedule of an ordered head)
     - protocol
     - software rule above
   * - With strict transfer order, an add-work that waits for a free entry
       blocks the release that would free one
     - protocol
     - later requests of other ports pass a waiting add-work
   * - A stage-three group row and a younger operation's stage-two ready link
       written to one group row in one cycle lose the ready link when the
       row lands last, and a group falls off its ready list. It happens when
       two consecutive operations put groups on one ready list, or one of
       them is a get-work that keeps its group.
     - pipeline
     - the write buffer merges the younger write last

Decisions
~~~~~~~~~

These points were fixed while the model was written, where the interface
chapter leaves room.

- Every transfer issues as one operation and counts in ISSUED, including
  refused descriptors, refused get-work requests and discarded tag-switch
  requests.
- A class write counts as one operation, however many groups its move
  passes. The steps of the move are not operations.
- Mask writes change the context table directly and are not register
  operations. Class reads and writes are.
- Completions of different flows may issue in any order. The models allow
  every order, so the completion queue may serve them in any order too. It
  serves them in the order in which they arose.
- Completions and class reads and writes issue in a lane of their own, beside
  the port operation of the same cycle, which is the older. A completion that
  needs a bank that the port operation uses waits, unless completions have
  backed up or it has waited long, and a class read or write takes the bank.
