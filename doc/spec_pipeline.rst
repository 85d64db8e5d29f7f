Pipeline
--------

Two operations can issue in each cycle, one in each of two lanes. The port
lane issues the port operations and the steps of a class move. The completion
lane issues completions and the register operations (class reads and
writes), so that neither takes a cycle from the ports. Both lanes pass through
the same three stages after the port register. Every table is read at a fixed
stage and changed at a fixed stage, and a row that an older operation has
changed but not yet written reaches a younger one through a bypass, so each
operation sees the effect of every operation issued before it. Of two
operations issued in one cycle, the port lane's is the older. The pipeline
never stalls after issue: an operation either issues with all that it needs
or waits at issue.

Completions are not folded into the operations that make them. The group or
flow row that a completion changes is known only in P2, from the links row of
the leaving entry, so a folded completion would read its rows in P2 and write
them a stage later, which would lengthen the flow and group loops. A chain of
released entries also needs one completion for each entry.

In the tables below cycle *t* is the cycle that edge *t* starts. A request
transferred on edge *t* sits in its port register during cycle *t* and can
issue in that cycle at the earliest, so its P0 and P1 can fall in one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P0
     - *t*
     - port register, two-entry buffer, descriptor checks, flow index of the tag
   * - P1
     - issue, *t* at the earliest
     - choice of each lane's operation, context checks, class pick, entry
       allocation, entry-store write into its buffer, and for both lanes the
       reads of the group row, the flow rows and the links row of a leaving
       entry
   * - P2
     - issue + 1
     - group, flow and links rows of both lanes arrive with their bypasses;
       flow leave and enter in each lane, group append or pop, the port
       lane's ready-list change, context changes, one successor match for
       each lane, grants, completions; reads of the links and entry-store
       rows of a popped head; flow rows, links fields and the port lane's
       ready link into the write buffers
   * - P3
     - issue + 2
     - links and entry-store rows of the popped head arrive; group rows of
       both lanes into their write buffer; the ready-list join of a join
       completion and its ready link; get-work response

Grants are registered at the end of P2 and responses at the end of P3. A
request taken on edge *t* that issues in cycle *t* has its P2 in cycle *t+1* and its P3 in
cycle *t+2*, so its grant is loaded on edge *t+2* and its response on edge
*t+3*. The interface chapter counts an output at the edge that samples it,
like a transfer, so ``ts_gnt_valid`` is high at edge *t+3* and
``gw_rsp_valid`` at edge *t+4*, against its bounds of five and six. A grant
that waits in the grant backlog (see Grants) leaves later.

Issue
~~~~~

The RTL before the completion lane issued completions in the one issue slot
that port operations use, as the Design review's case S3 records.

While a class move runs, the port lane issues only its steps (see Class
moves) and the completion lane issues nothing. Otherwise each lane chooses one
candidate in every cycle, and the bank rule decides which of the two issue.

The port lane's candidate is the oldest eligible port operation. Port
operations issue in the order of their transfers, and transfers taken on one
edge in the order add-work, packet-input, get-work, tag switch. The four ports
form one source rather than taking turns, so the issue order of port
operations is the order seen at the ports. An order queue holds the port of
every buffered request. An add-work with a valid descriptor needs an entry:
while no entry is free at the start of a cycle it waits at the head of its
port, and requests of the other ports that came later issue past it. This
keeps a release from being blocked by an add-work that waits for the entry
that the release would return.

The completion lane has two sources: the completion queue, whose head is its
oldest completion, and the register operation from the register port. When
both have an operation ready, they take the lane in turn, starting with the
one that did not issue last in the lane, and the source whose turn it is
stays the lane's candidate until it issues. A register operation therefore
waits for at most one completion, and a completion for at most one register
operation.

Precedence decides between the lanes, never between the two sources of the
completion lane. A completion has precedence when the queue holds five or
more completions at the start of the cycle, or when it has stood at the head
of the queue for eight cycles or more before the current one, so from its
ninth cycle at the head. A register operation always has
precedence. The lane with precedence gets a bank that both want (rules 4 and
5 of the bank rule).

Every transfer issues as one operation in the port lane, including refused
descriptors, refused get-work requests and discarded tag-switch requests,
which change no table. Each counts in ISSUED, as does every completion and
every class read or write, so ISSUED can rise by two in a cycle. A class write
of ``NUM_CLASSES`` or more never reaches the pipeline and does not count.

A request is judged at issue on the state of its context. A get-work with work
makes its context hold at issue, and a deschedule or release makes it idle
at issue, so a following get-work of that context is judged correctly. A
switch and a switch completion set the context's state in P2, and a get-work
sets the held entry's flow and type in P3. A tag-switch request of a context
therefore waits at issue in these cases:

- that context's switch is in P2, or its get-work with work is in P2 or P3;
- the context waits for a switch to complete and an operation of either lane
  in P2 leaves a flow, since that operation may complete the switch;
- a grant for the context waits in the grant backlog.

These waits arise only when a context sends a request before the response or
grant of its previous one. A request issued in the same cycle as its
context's switch completion is older than the completion, so it is judged on
the waiting state.

Entries are allocated lowest index first. The free entries are a 1,024-bit map
and a two-entry queue holding the lowest free entries in order; a two-level
find-first over the map refills the queue by one entry per cycle. An entry
returned in P2 by the port lane's operation is handed directly to an add-work
issuing in the same cycle when it is lower than every free entry. The wait
for a free entry comes first: an add-work that finds no entry free at the
start of a cycle does not issue in it, even when an entry is returned in
that cycle, and it can take that entry in the next cycle. An entry returned
by a leave completion joins the free entries at the end of the cycle, so it
can be allocated from the next cycle on.

Reads and writes of each operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*L* is the flow that an entry leaves and *J* the flow that it enters, *g* the
group, *e* the entry, *h* the head popped from a group and *K* a class. Rows
in brackets are read or written only in the case stated in the last column.

.. list-table::
   :header-rows: 1

   * - Operation
     - Lane
     - P1
     - P2
     - P3
     - Condition
   * - add-work (either port)
     - port
     - allocate *e*; write entry *e* (all fields); read group *g*; read flow *J*
     - write flow *J*; [write links of old *J* tail, flow fields]; [write links
       of old *g* tail, group field]; [write ready link of *K* tail]
     - [write group *g*]
     - *J* only for ordered and atomic work; *g* changes unless atomic work
       is parked; links written when the flow or group was not empty; ready
       link when *g* was empty and its class *K* not
   * - get-work
     - port
     - read group *g* = head of the picked class
     - read links *h*, read entry *h*; [write ready link of *K* tail]
     - write group *g*; response
     - ready link when *g* keeps entries and its class holds other groups
   * - switch
     - port
     - write entry *e* (tag, type, flow); read flow *L*; read links *e*; read
       flow *J*
     - [write flow *L*]; [write flow *J*]; [write links of old *J* tail, flow
       fields]
     - 
     - *L* when the held entry is tagged, *J* when the new type is; *L* written
       if *e* is its head; *J* written if *e* left or was untagged
   * - deschedule
     - port
     - write entry *e* (group); read group *g*
     - [write links of old *g* tail, group field]; [write ready link of *K*
       tail]
     - write group *g*
     - as for the group part of add-work
   * - release
     - port
     - [read flow *L*; read links *e*]
     - [write flow *L*]
     - 
     - tagged entries only; *L* written if *e* is its head
   * - move step
     - port
     - read group *h* = head of class *A*
     - [write ready link of *K* tail]
     - 
     - *K* is *A*, or the new class of the moved group; link when *K* holds
       other groups
   * - join completion
     - completion
     - read group *g*
     - [write links of old *g* tail, group field]
     - write group *g*; [write ready link of *K* tail]
     - *g* is the group of the parked entry; links written when *g* was not
       empty; ready link when *g* was empty and its class *K* is not empty
       in P3
   * - leave completion
     - completion
     - read flow *L*; read links *e*
     - write flow *L*
     - 
     - 
   * - switch completion
     - completion
     - read flow *L*; read links *e*; [read flow *J*]
     - write flow *L*; [write flow *J*]; [write links of old *J* tail, flow
       fields]
     - 
     - *J* when the new type is tagged; links written when *J* was not empty
   * - class read
     - completion
     - read group *g*
     - class read data
     - 
     - 
   * - class write
     - completion
     - read group *g*
     - 
     - write group *g*
     - 

A switch reads its new flow at issue even when it will wait; a flow read once
serves both *L* and *J* when they are the same flow. A get-work that finds no
work, and every refused or discarded request, reads and writes nothing.

A join completion changes its group in P2 like a deschedule, but it joins the
ready list of its class in P3, from fields registered at the end of P2. This
keeps the completion lane out of the class rotation loop (see Loop timing),
and its effect on the order of operations is given under Order of the lanes.

Bypasses
~~~~~~~~

Every write goes into the write buffer of its table, which is searched by
every read of that table when the macro data arrives: the buffer's fields
replace the macro's. A write made in the same cycle in which a younger
operation's read arrives reaches it directly.

.. list-table::
   :header-rows: 1

   * - Table
     - Read arrives
     - Written
     - Direct path
   * - group
     - P2, both lanes
     - P3 rows of both lanes; ready links in P2 (port lane) and in P3
       (join completion)
     - the P3 row of the same group from either lane, the port lane's with
       the head just read from the links macro (group pop loop). The ready
       link that a join completion writes in P3, onto the row that it
       targets. The ready link that the port lane writes in P2, onto the
       completion lane's P2 row when that row's group is the class tail
       that the port lane links
   * - flow
     - P2, both lanes
     - P2, both lanes
     - none: the next operation of either lane reads the row from the buffer
       (flow loop)
   * - links
     - P2 (leaving entries of both lanes), P3 (popped head)
     - P2, both lanes
     - none
   * - entry store
     - P3
     - P1, port lane
     - none
   * - class table (flops)
     - P1
     - P2 (port lane), P3 (join completion)
     - the class pick at issue sees the ready lists as the join completion
       in P3 and then the port lane's operation in P2 leave them (class
       rotation loop)
   * - context table (flops)
     - P1, P2
     - P1, P2 (both lanes), P3
     - none; tag-switch requests wait as described under Issue

The three loops close within one cycle. The flow loop runs, in each lane,
from the flow and links macro outputs through the buffer search, the head
comparison and the successor match over the 48 contexts into the context
table, the completion queue, the grant registers and the flow write buffer.
The group pop loop runs from the links macro output of the popped head to the
next pop's links and entry-store read addresses. The class rotation loop runs
from the group macro output through the ready-list update and the round-robin
class pick to the next group-table read address. How the RTL keeps these
paths within the period, without a stage of its own, is described in Timing
restructuring and, for the second lane, under Loop timing.

Order of the lanes
~~~~~~~~~~~~~~~~~~

Within a cycle the port lane's operation is the older. A completion has no
issue point that the ports show, and placing it after the port operation lets
that operation be judged at issue on the context states that it reads. An
operation issued in cycle *t+1*, in either lane, sees every write of both
operations issued in cycle *t*, through the write buffers and the direct
paths above, as a single lane would.

Rule 5 of the bank rule keeps the two operations of one cycle from both
reading one row, since a row lies in one bank. A flow row that a lane holds
from a pre-read is covered too, because a lane uses its held row only for a
same-bank switch (rule 3), whose own read of *L* takes the same bank in the
cycle of issue. Rule 5 does not
keep one lane from writing a row that the other reads, because two kinds of
write are made without a read of their row: the links fields of an old tail
and the ready link of a class tail. The operations of one cycle can still
meet as follows.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - One links row written by both lanes in one cycle (the group field as
       the old tail of one lane's group, the flow fields as the old tail of
       the other lane's new flow)
     - both writes merge into one buffer entry, since they change different
       fields
   * - A ready link that the port lane writes in P2 to the group row that
       the completion lane's operation of the same cycle read (a port
       operation joins a group behind class tail *g*, beside a join
       completion or class write of *g*)
     - the link reaches the completion lane's P2 row of *g* by the direct
       path under Bypasses, so the completion's P3 row carries it. Without
       the path that full row would land over the link, and the joining
       group would fall off the ready list
   * - One ready list changed in one cycle by the port lane's operation in P2
       and a join completion in P3
     - the join completion issued a cycle earlier, so its group joins first
       and the port lane's change follows. When both add a group at the tail,
       the join completion writes the ready link of the old tail, and the
       port lane writes the ready link of the completion's group, which meets
       that group's P3 row in the buffer and is merged last
   * - A get-work issued in the cycle after a join completion
     - its class pick does not see the group that the completion adds to a
       ready list. The outcome is that of the get-work before the completion
       when the completion's group would have changed the pick, and that of
       the completion first otherwise. The completion lane's operation
       issued beside the get-work, and every operation issued later, is
       served as if the join completion came before it
   * - Contexts
     - in P2 the operations of one cycle change at most four contexts, all
       different: the port operation's own, the context that its successor
       match grants, the switch completion's own, and the context that the
       completion's successor match grants
   * - A request of a context whose switch completion issues beside it
     - the request is older and is judged on the waiting state, so it is
       refused or discarded. A tag-switch request in the next cycle waits as
       under Issue
   * - Entries
     - none: a completion's entry is parked, released or held by a waiting
       context, and no port operation can name it
   * - Two successor matches
     - each lane's leaving operation matches its own successor. The two
       flows differ, so the successors and the contexts found differ. The
       completions made enter the queue port lane first, and the grants are
       ordered as under Grants
   * - Free entries
     - a release and a leave completion can each return an entry in one
       cycle. Only the port lane's is handed over in that cycle (see Issue)
   * - Released flags
     - a release behind the head sets one flag and a leave completion clears
       another. The successor lookups of both lanes read the flags as they
       stood at the start of the cycle, which is exact because neither
       lane's successor can be the other lane's entry

Bank rule
~~~~~~~~~

In each cycle every lane has at most one candidate, chosen as under Issue.
A candidate presents the reads that the table above lists for it at P1,
whether or not it issues, except as the rules below say. A get-work in P2
presents the links and entry-store reads of the head that it pops, and these
always get their banks, because their addresses come from the group macro in
the same cycle. Where both candidates present a read in one bank of one
table, the bank goes to the port lane's candidate unless the completion
lane's has precedence. A write buffer retires only into banks that no read
uses.

A candidate issues unless one of the following holds.

1. Initialization is running, or a class move holds issue (see Class
   moves). During initialization no candidate presents a read.
2. A write buffer holds more entries than its limit at the start of the
   cycle. Neither candidate issues or presents a read. A get-work in P2 still
   reads the links and entry-store rows of the head that it pops, so those
   two banks retire nothing in the cycle. Every other bank that holds a row
   retires one entry, or presents the read of a row with fields missing, by
   the order given under Write buffers.
3. The candidate is a same-bank switch, that is, it leaves flow *L* and
   enters flow *J*, both in one flow bank (*L*\ [1:0] equal to
   *J*\ [1:0]) and *L* not equal to *J*, and its lane does not hold row
   *J* for it. The lane reads row *J* alone in this cycle and holds it,
   with the buffer's fields over the macro's, for the candidate, which can
   issue from the next cycle on.
   Each lane has its own held row. It keeps the row while the same operation
   stays its candidate, and every write of that row that enters the flow
   buffer meanwhile is applied to the held row as well. A same-bank switch
   whose lane holds row *J* issues from the held row and presents its reads
   of *L* and of the links row, but no read of *J*. A candidate that enters
   *J* and is not a same-bank switch in the cycle of issue presents its read
   of *J* whether or not its lane holds row *J*, and that read takes part in
   rule 5.
4. The candidate leaves a flow, and the get-work in P2 pops entry *h* with
   *h*\ [1:0] equal to *e*\ [1:0]. When the candidate is a completion with
   precedence, a get-work in the port lane that passes its context check
   does not issue either, with or without work, so that no pop is in P2 in
   the next cycle.
5. The other lane's candidate took a bank in which this candidate presented a
   read.
6. The candidate is a switch or a release of tagged work in the port lane,
   the completion queue holds five or more completions at the start of the
   cycle, and no join completion issues beside it.

Rules 3, 4 and 6 apply only to operations that pass their context check, and
a refused or discarded request presents no read, so a move step waits only
under rules 1 and 2.

Several holds can apply to one candidate in one cycle. Whether it presents
its reads does not depend on which of them apply. A candidate presents its
reads, or under rule 3 its pre-read of *J* in their place, in every cycle
except during initialization and under rule 2. It does so also while a class
move holds issue, while rule 6 holds it, and while a tag-switch request waits
for its own context (see Issue). These reads take part in rule 5 as if the
candidate issued, and a pre-read row whose bank the lane gets is held as
under rule 3. A tag-switch request that waits for its own context is judged
on the context's flow, type and entry as they stand in each cycle, which the
older operation can still change. Its pre-read of *J* can therefore be made
on the old flow. The held row is then used at issue only if the request is
still a same-bank switch on the context's flow in that cycle.

Whether a cycle counts in CONFLICTS is decided by the first hold in the
table below that applies to the port lane's candidate, even when a buffer is
above its limit in the same cycle.

.. list-table::
   :header-rows: 1

   * - Order
     - Hold
     - Counts in CONFLICTS
   * - 1
     - rule 1
     - no
   * - 2
     - the wait of a tag-switch request for its own context
     - no
   * - 3
     - rule 6
     - no
   * - 4
     - rules 2 to 5
     - yes

For example, with five completions queued, a tagged switch from flow 4 to
flow 8 (both in flow bank 0) beside a completion with precedence that reads
flow bank 0 presents its pre-read of flow 8. It loses the bank under rule 5,
so it holds no row, and the cycle does not count, because rule 6 holds it.

Every cycle counted under rules 2 to 5 has two accesses to one bank or a full
write buffer, except the wait of a get-work under the second clause of rule
4. That get-work may need no bank that anything else uses, and it still
counts, because it keeps a pop out of the links bank that a completion with
precedence needs in the next cycle. A completion or register operation that
waits is never a conflict. A cycle in which the port lane has no candidate is
neither an issue nor a conflict.

Rule 6 is the one wait of a port operation that is neither a bank conflict
nor a wait for its own context. It arises only when completions have backed
up to the high mark, and without it the completion queue has no bound (see
Completion queue). Releases out of order on ordered flows can keep five or
more completions queued for hundreds of cycles and so hold the tag-switch
port, and by transfer order the later requests, without a bank conflict (see
the interface chapter's Stalls and throughput), and a completion store with
one pending flag per flow, which would remove the rule, is not part of this
revision.

Write buffers
~~~~~~~~~~~~~

Each table has one write buffer whose entries each hold one row and the
fields written to it. A write to a row already in the buffer merges into its
entry. An entry retires to its own bank in any cycle in which no read is
presented to that bank, at most one entry per bank and cycle. A row with every
field written is written to the macro. A row with fields missing, which only
a partial write leaves (a links field, a ready link, or an entry-store write of
a switch or deschedule), is first read from the macro in one such cycle and
written in a later one. In each bank the lowest-numbered complete entry goes
first. Without a complete entry, the lowest-numbered entry that is not already
waiting for its read presents that read.

A row that is not in the buffer takes the lowest-numbered free entry. When
several such rows arrive in one cycle, they take free entries in the order of
the writes listed in the table below, lowest first. A write to a row that an
earlier write of the same cycle has taken merges into that entry. An entry is
free again only in the cycle after its row is written to the macro.

A write can meet its row's entry in the cycle in which that entry retires.
The write then merges into the entry as usual, and the entry stays. The macro
receives the row as it was before the write, and the merged row retires in a
later cycle, so the write takes no new entry and the row is written twice.

Two writes to one row in one cycle can come from a single operation. An
ordered add-work into group *g* and flow *f* whose old tails are the same
entry writes that entry's group-next field and its flow fields to the links
buffer in one cycle. The two writes change different fields and merge into
one entry.

Two writes to one field of one row in one cycle occur only in the group
buffer, where a P3 row meets a ready link written in the same cycle by a
younger operation. The ready link replaces the ready-list field of the P3 row.
This happens whenever two operations next to each other in issue order join
groups to one class, or a get-work moves a group to the tail of its class and
the next operation joins another group behind it. With two lanes the next
operation can be the completion lane's operation of the same cycle, whose
ready link comes a cycle later in P3, or the port lane's operation of the
next cycle, whose ready link comes in P2.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Limit
     - Writes per cycle, in order
     - Writes still to come
   * - group
     - 16
     - 5
     - 4 (port lane P3 row, completion lane P3 row, join completion ready
       link, port lane ready link)
     - 11
   * - flow
     - 12
     - 4
     - 4 (port lane leave row and enter row, then the completion lane's)
     - 8
   * - links
     - 10
     - 4
     - 3 (port lane group field and flow fields, then the completion lane's
       field)
     - 6
   * - entry store
     - 4
     - 3
     - 1 (at issue, port lane)
     - 1

A buffer at its limit must still take every write of the operations already
issued and of the two that issue in that cycle, with no retirement counted,
because the bank rule cannot promise an idle bank. The last column counts
those writes. For the group buffer they are the three P3 writes of the pair
in P3 and the four writes of each of the pairs in P2 and at issue. For the
flow and links buffers, which are written only in P2, they are the writes of
the pairs in P2 and at issue. The limit is the number of entries less that
count, so no buffer overflows.

Completion queue
~~~~~~~~~~~~~~~~

A completion is made in P2 by the successor match of an operation that
leaves a flow, in either lane. Each operation makes at most one, so at most
two arise in a cycle. They enter the queue at the end of P2, the port lane's
first, and can issue from the next cycle on, which is the second cycle after
the cause issued at the earliest. The queue holds eight and issues from its
head only, so completions issue in the order in which they arose.

A flow has at most one completion pending, for its head, because the head
does not change again until that completion has issued. A chain of released
entries empties one entry per completion, and each leave completion of such a
chain makes the next.

The queue cannot overflow. Let *n* be the number of completions in the queue
at the start of a cycle and *s* the number that the operations in P2 add at
its end, at most two. In a cycle that starts with *n* of five or more, the
operations that issue add no more completions than leave the queue. A leave
or switch completion can make one, and rule 6 then keeps the port lane from
issuing an operation that leaves a flow. A join completion makes none, and
the port lane may then issue one that leaves a flow. If no completion issues,
the port lane issues no operation that leaves a flow. So *n* + *s* does not
grow in such a cycle. A cycle that starts with *n* of four or less can end
with at most 4 + 2 completions in the queue and two more on their way, so
*n* + *s* never exceeds eight. An assertion in the issue unit checks the
bound, and nothing after issue waits for the queue.

Rule 6 is needed. Take 48 contexts that each hold the head of a flow with a
long chain of released entries behind it. The contexts release their heads,
one per cycle. Each release makes a leave completion, and each leave
completion that issues makes the next one of its chain, so the completion
lane only keeps the chains going while every release adds one more
completion. Without rule 6 the queue would have to hold one completion for
every such flow.

A completion with precedence issues unless rule 1 or 2 holds it, rule 3 holds
it for its pre-read cycle, or rule 4 holds it for one cycle. It therefore
issues at the latest in the tenth cycle after it reached the head of the
queue, not counting cycles under rules 1 and 2. A register operation that
takes the lane's turn in between adds one cycle, and the completion then
loses its held row and can meet rules 3 and 4 once more, so the bound is
then the twelfth cycle. A register operation waits for at most one
completion, and no other register operation can come between them, so the
register operation issues within eleven cycles of being ready, not counting
cycles under rules 1 and 2.

In the drain case of the Design review (case S2), 300 flows each hold A, B
and C, with B and C released behind A. Each release of an A makes a leave
completion for B, whose issue makes one for C, so 600 completions issue in
the completion lane beside the port operations. Releases wait under rule 6
only while five or more completions are queued, the queue stays within its
bound, and every entry is free at the end.

Grants
~~~~~~

The operation of each lane in P2 can owe two grants: its own (a switch that
completes, a deschedule, a release, or a switch completion) and one for a
context that waits for the head of the flow that the operation left. Up to
four grants are therefore owed in one cycle, each to a different context.
The grant port keeps its two lanes. Grants that do not fit wait in the grant
backlog, which holds one flag for each context.

In a cycle that starts with the backlog empty, the grants owed in P2 are
taken in this order: the port lane's own, the port lane's successor grant,
the completion lane's own, the completion lane's successor grant. The first
goes to grant lane 0 and the second to grant lane 1 at the end of the cycle,
and the others set their contexts' flags. In a cycle that starts with the
backlog not empty, the grant lanes carry the first two flagged contexts in
round-robin order, starting after the later, in that order, of the
contexts last sent from the backlog (context 47 after a reset) and counting up with wrap-around, lane 0 first.
Every grant owed in such a cycle sets its flag.

A context owes at most one grant at a time, because its tag-switch requests
wait at issue while its flag is set, so the backlog cannot overflow. A
context sent from the backlog before another lies behind the round-robin
pointer until the pointer has passed that other context, so at most 47
grants leave the backlog ahead of any grant in it, two in each cycle. A grant
that enters the backlog at the end of cycle *t* is therefore carried by the
grant lanes at the edge that ends cycle *t+24* at the latest, at most 24
cycles after it would have left without the backlog.

Class moves
~~~~~~~~~~~

A class write of group *g* from class *A* to class *B* issues in the
completion lane in cycle *t* and changes the class field in P2 (*t+1*), as
every class write does. When the group row there, with its bypasses, shows
that *g* holds queued work and that its stored class *A* differs from *B*,
*g* is on the ready list of *A*, and the write starts a move. Issue stalls in
*t+1* in both lanes.

From *t+2* the port lane issues only move steps, one per cycle and under the
bank rule like any other operation, and the completion lane issues nothing.
A move step takes the group at the head of the ready list of *A*, as the
class pick of a get-work with *A* alone in its mask would, and pops no entry.
In P2 a group whose stored class is *A* goes to the tail of the list of *A*.
The group whose stored class is not *A* is *g*: it goes to the tail of the
list of *B*, and that step ends the move. In the cycle in which the ending
step is in P2, issue stalls in both lanes, so the move step chosen in that
cycle does not issue. The class write is done in that cycle, its acknowledge
follows as for any class write, and ordinary issue resumes in the next cycle.

The list of *A* is taken as it stands at the end of *t+1*, after the port
lane's operation of cycle *t* and any join completion in P3. With *g* at
position *n* of that list, counted from 1 at the head, no port operation,
completion or other register operation issues for *n* + 2 cycles, plus one
cycle for each step that the bank rule holds. The round-robin class pointer
does not change, and move steps count neither in ISSUED nor in COMPLETIONS.
The class write counts once, when it issues.

A move step is picked by the class pick of a get-work with its mask replaced
by *A*, so the class rotation loop gains no logic. The two stalls come from
the group row in P2, of the completion lane for the class write and of the
port lane for the ending step, and reach issue by the same path as rule 4.

Ports
~~~~~

Each request port has its port register, taken straight from the pins, and a
two-entry buffer behind it. The head of the port is the older buffered request,
or the request in the port register when the buffer is empty. A port holds at
most two requests that have not issued. ``*_ready`` is a flop that is low in a
cycle exactly when the port holds two such requests, counting one transferred
on the edge that starts the cycle, so ready falls only on the edge of a
transfer that fills the port and rises in the cycle after an issue empties a
place. Ready is low during a core reset and the 256 cycles of initialization.

Register operations
~~~~~~~~~~~~~~~~~~~

A class read or write reaches the completion lane as the register operation.
The csr holds its write flag, address and data from the cycle in which it
takes the access until the pipeline reports the operation done, which for a
write that moves a group is when the move ends. The csr takes a new access
only in a cycle in which no access is running, the synchronized request is
high, ``core_ack`` is low and ``init_done`` is 1. A later access can therefore
never replace the address or data of a class operation that is still held.

A register operation has precedence over the port lane, and in its own lane
it waits for at most one completion (see Issue and Completion queue). It is
rare enough (one access takes at least eight ``reg_clk`` cycles) that the
conflict cycles it causes in the port lane are few.

A register-port reset does not stop a class operation that the csr has taken.
The operation completes without an acknowledge. An access raised in the first
cycle after the reset ends is taken by the bridge at the third ``reg_clk`` edge
after ``reg_rst_n`` rises, and the csr serves it once the class operation has
finished, so its ``reg_ack`` comes later than the usual three edges.

A request that stays high through a register-port reset is a new access. The
bridge takes it at the third ``reg_clk`` edge after ``reg_rst_n`` rises,
because the synchronized acknowledge has fallen by then. A write is then done
a second time and ``reg_ack`` rises again. This holds for an access that was
acknowledged before the reset and for one that the core had done without an
acknowledge.

Initialization and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither lane issues during the 256 cycles of initialization. A core reset
empties the write buffers, the completion queue and the grant backlog, ends
any class move, clears both lanes' held rows and the age of the queue's head,
gives the completion lane's first turn to the completion queue, and sets the
backlog's round-robin pointer to context 47. Every other state of the lanes is in the pipeline registers,
which a core reset clears. A register-port reset changes nothing in the
lanes.

Loop timing
~~~~~~~~~~~

A loop from a macro output to a macro address has 1,250 ps less 40 ps of
uncertainty, 240 ps of clock to output (218 ps typical, derated 10%) and
55 ps of setup, less 5% derate, which leaves about 860 ps for logic and wire.
The figures below are the worst slacks of P9 in Timing restructuring. The
completion lane adds no logic in series with a loop, only inputs to the
selects at its ends, and the RTL must keep every select of a late signal
at the last level.

The flow loop (links macro to context rows and completions, +111.0 ps) gains
a second writer. Each lane has its own flow rows, links row, head comparison
and successor match, and rule 5 keeps the two lanes off one row, so no result
of one lane feeds the other's comparison. The two successor matches run side
by side over the same 48 context rows. The lanes meet only at the ends of the
loop, where the late inputs are the two lanes' valid signals:

- flow write buffer: the entry that each of the four writes takes is worked
  out from the buffer's registers for every combination of the earlier writes
  of the cycle, and the late valid signals only select among them;
- completion queue: the port lane's completion goes to place *n* and the
  completion lane's to place *n* or *n* + 1, chosen by the port lane's late
  push;
- grant registers: the backlog's two round-robin picks come from registers,
  and the four owed grants meet a select of four that the registered
  emptiness of the backlog steers;
- context rows: each row ORs the hits of the two lanes into its clock enable.

Each end gains about one 2:1 select.

The group pop loop (popped-head registers and links macro to group macro,
+106.4 and +140.8 ps) gains a second writer in the completion lane's P3 row.
That row holds no macro data, because a join completion's append and a class
write's class field are registered at the end of P2. It joins the sources of
the P2 row (the port lane's P3 row, the write buffer and the macro) with a
select made from group compares of registers, and the head that the links
macro gives keeps its place at the last level. The ready link that a join
completion writes in P3 enters the row's ready-list field in the same way,
with its select from the class table's registered tail. The ready link that
the port lane writes in P2 enters the ready-list field of the completion
lane's P2 row, which feeds only the registers of that lane's P3 and so lies
on no loop. Its select compares the completion's registered group with the
class tail that the port lane links, and whether the port lane writes the
link, which comes late from its own group row, is applied at the last level.

The class rotation loop (group macro to group macro, +49.7 ps) is left as it
is. A join completion changes the class table in P3, from the class,
group and emptiness registered at the end of its P2, and that change is
applied to the class state before the pick's outcome logic, which starts from
registers. The completion lane's group row therefore never reaches the class
pick, and a second row-driven candidate for the pick, which the loop has no
slack for, is avoided. The port lane's group row gains the completion lane's
P3 row as a fourth source. Its class and emptiness tests come from registers,
so the per-source tests of the pick gain one early input and the select
among the sources stays where it is.

The issue decision (port registers and P2 rows to most state) gains the
completion lane's candidate. The bank of every read is known from registers,
except the group bank of a get-work, which comes from the class pick. Each
macro bank takes its read address by a priority that the registered
precedence steers, so no issue decision reaches a macro address, as before.
The two lanes' conflict compares run in parallel with the port lane's own
rules and join the issue decision at its last level. The completion lane's
issue decision drives only state: the queue pop, the turn of the lane and the
pipeline registers.

Sustained rate
~~~~~~~~~~~~~~

On uniform random traffic the buffers stay far below their limits (each bank
of a table is idle in most cycles), so only rules 3 and 4 cost the port lane
cycles. Take a mix in which add-work, get-work and tag-switch requests are a
third each, two thirds of the entries are ordered or atomic, and a third of
the tag-switch requests are switches. Then:

- rule 4 hits an operation that leaves a flow (2/9 of operations) behind a
  get-work that pops (1/3) in the same links bank (1/4): 2/9 × 1/3 × 1/4 =
  0.019 cycles per operation;
- rule 3 hits a switch (1/9) from a tagged to a tagged type (4/9) between two
  flows of one bank (1/4): 1/9 × 4/9 × 1/4 = 0.012 cycles per operation.

The raw rate of the port lane is about 1 / 1.031 = 0.970 port operations per
cycle, and one port operation issues in every cycle without a conflict, apart
from the waits of rule 6 and of early tag-switch requests, which this traffic
does not cause. Completions issue in the other lane and are not counted in
it.

A completion costs the port lane a cycle only when it has precedence and wins
a bank. In this mix a switch completion, the completion with the most reads,
finds one of its banks taken in a given cycle with a probability of about
0.35, so it reaches precedence by waiting eight cycles with a probability
below 0.35\ :sup:`8`, about 2 × 10\ :sup:`-4`. Completions arose in about one
cycle in eleven on the sustained workload (908.4 of every 1,000 issued
operations were port operations in the bench run ``workload`` of run 12), so
such cycles are about 2 × 10\ :sup:`-5` of all cycles, and a queue that
drains about one completion per cycle does not come near the high mark of
rule 6.

On atomic flows with work always waiting, each item costs an add-work, a
get-work and a release at the ports and a join completion in the completion
lane. Only rule 4 costs cycles there, for the release (1/3) behind a pop
(1/3) in one links bank (1/4), so the raw rate of the port lane is about
1 / 1.028 = 0.973 port operations per cycle. The join completion reads only
a group row, which a release does not read, so it issues beside the next
release at the latest.

Memories
--------

The tables live in 20 single-port macros behind their wrappers. Each macro
returns the row in the cycle after its address, returns the old row during a
write, and writes a whole row, so no field is written without its row having
been read, either by the operation itself or by its write buffer.

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Bank
     - Instances
     - Row
   * - entry store
     - 4 x ``wqm_sram_256x128``
     - entry[1:0]
     - ``u_entry/u_store_bank0..3``
     - descriptor 108:0 (pointer, tag, type, group), flow index 118:109
   * - links
     - 4 x ``wqm_sram_256x32``
     - entry[1:0]
     - ``u_entry/u_links_bank0..3``
     - group next 9:0, flow next 19:10, successor's group 30:20, successor
       atomic 31
   * - group table
     - 8 x ``wqm_sram_256x64``
     - group[2:0]
     - ``u_group/u_table_bank0..7``
     - head 9:0, tail 19:10, ready-list link 30:20, class 36:31, non-empty 37
   * - flow table
     - 4 x ``wqm_sram_256x32``
     - flow[1:0]
     - ``u_flow/u_table_bank0..3``
     - head 9:0, tail 19:10, non-empty 20

The row within the bank is the index shifted right by the bank bits. Each
wrapper holds its macro as ``u_macro``. After a core reset the group and flow
tables are written with zeros, one row of every bank per cycle, in 256 cycles;
the entry store and links hold no state that is read before it is written.

The links row of an entry also carries the group of the entry that follows it
in its flow and whether that entry came in as atomic work. When a flow's head
leaves, the successor match thus learns from the one links read whether the
new head is parked atomic work and which group it joins, without reading the
entry store. These twelve bits replace the ingress sequence of the plan's
memory table, which nothing reads.

The successor-atomic bit is written whenever an entry joins a flow behind
another, and it is set only by an add-work of atomic work, which is parked.
A switch to atomic work, whether it joins at once or when its wait to leave
the old flow ends, writes the bit as 0, because its context waits for the
head and the entry must not also be queued in a group. The successor match
takes the first that applies, in this order: the new head was released, its
context waits to leave the flow, its context waits for the head, the bit is
set. A context that waits for the head is therefore granted even if the bit
were set. The flow row has no atomic-holder field:
which context holds the head is found by the successor match, and no
operation reads the holder.

The other state is in flops, each row behind its own clock gate.

.. list-table::
   :header-rows: 1

   * - State
     - Contents
   * - context table
     - for each of 48 contexts: state (idle, holding, waiting to leave,
       waiting for the head), held entry, flow, type, class mask
   * - class table
     - for each class: ready-list head, tail and non-empty, and whether the
       list holds a single group; the class last served
   * - class move
     - whether a move runs, and the class whose list it walks
   * - released entries
     - one flag for each entry released behind the head of its flow
   * - free entries
     - the 1,024-bit map and its two-entry queue
   * - completion queue
     - eight completions waiting to issue, how long the head has waited,
       and the completion lane's turn
   * - grant backlog
     - one flag for each context whose grant waits, and the round-robin
       pointer
   * - held rows
     - one pre-read flow row for each lane, with its flow index
