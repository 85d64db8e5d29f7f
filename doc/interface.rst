Interface
=========

Honeyeater-WQM takes work descriptors from the packet engines and the
packet-input unit, keeps them in 2,048 group lists and 1,024 flow order lists,
and hands them to 48 thread contexts on request. This chapter specifies what
is seen at the ports and registers. The pipeline that produces it is in the
specification's chapters on operations and the pipeline.

Clocks and ports
----------------

Every port except the register port is sampled and driven on the rising edge
of ``clk``. The register port is on ``reg_clk``, which is asynchronous to
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``aw_valid``, ``aw_ready``
     - in, out
     - 1, 1
     - engine add-work handshake
   * - ``aw_data``
     - in
     - 128
     - descriptor
   * - ``pi_valid``, ``pi_ready``
     - in, out
     - 1, 1
     - packet-input add-work handshake
   * - ``pi_data``
     - in
     - 128
     - descriptor
   * - ``gw_req_valid``, ``gw_req_ready``
     - in, out
     - 1, 1
     - get-work request handshake
   * - ``gw_req_ctx``
     - in
     - 6
     - requesting context, 0 to 47
   * - ``gw_rsp_valid``
     - out
     - 1
     - one-cycle response pulse
   * - ``gw_rsp_ctx``
     - out
     - 6
     - context of the response
   * - ``gw_rsp_status``
     - out
     - 2
     - 0 work, 1 no work, 2 refused
   * - ``gw_rsp_data``
     - out
     - 128
     - descriptor when the status is 0, else zero
   * - ``ts_req_valid``, ``ts_req_ready``
     - in, out
     - 1, 1
     - tag-switch request handshake
   * - ``ts_req_ctx``
     - in
     - 6
     - requesting context
   * - ``ts_req_op``
     - in
     - 2
     - 0 switch, 1 deschedule, 2 release, 3 reserved
   * - ``ts_req_tag``, ``ts_req_type``
     - in
     - 32, 2
     - new tag and type of a switch
   * - ``ts_req_group``
     - in
     - 11
     - group of a deschedule
   * - ``ts_req_quick``
     - in
     - 1
     - quick-return bit of a deschedule: ignored by the base revision; in
       the quick-return revision a deschedule with this bit set inserts at
       the head of its group while CONTROL bit 0 is set
   * - ``ts_gnt_valid``
     - out
     - 2
     - one-cycle grant pulse on each of two lanes
   * - ``ts_gnt_ctx``
     - out
     - 12
     - context of lane 0 in bits 5:0, of lane 1 in bits 11:6
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - register-port clock (10 ns) and reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase handshake
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 16, 32
     - access, word address and write data, stable while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and eight chains; ``scan_en`` is 0 in functional mode

A request port transfers on a ``clk`` edge at which both valid and ready are
high. Ready does not depend on valid in the same cycle. A requester may
raise valid while ready is low, and must then hold the request stable until
it transfers. Responses and grants have no ready: each request gets at most
one response or grant, and the engines always take them.

Descriptor
----------

``aw_data``, ``pi_data`` and ``gw_rsp_data`` carry a descriptor.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - pointer
     - work pointer, carried and never interpreted
   * - 95:64
     - tag
     - flow tag
   * - 97:96
     - type
     - 0 ordered, 1 atomic, 2 untagged, 3 reserved
   * - 108:98
     - group
     - group, 0 to 2,047
   * - 127:109
     - reserved
     - must be zero

Ordered and atomic work belongs to the flow whose index is the tag folded
to ten bits: ``tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'b0, tag[31:30]}``.
Untagged work belongs to no flow. Different tags can share a flow, and are
then ordered together.

An add-work descriptor whose reserved bits are not zero or whose type is 3
is taken from the port, discarded and counted in the refused counter.

A descriptor returned by get-work holds the pointer as added, and the tag,
type and group that the entry has at the time of the response (a switch
changes the tag and type, a deschedule the group). Its reserved bits are
zero.

Entries, groups and flows
-------------------------

The block holds at most 1,024 entries. An entry is taken from the free
entries when an add-work issues and returns to them when it leaves its last
list. Free entries are handed out lowest index first: after a core reset
the first add-works get entries 0, 1, 2 and so on. While no entry is free,
add-work operations wait at the head of their port and the port's ready
falls once its buffer is full.

Each group is a first-in, first-out list of queued entries, except that in
the quick-return revision a deschedule can return its entry to the head
(Tag switch below). Each group
belongs to one of ``NUM_CLASSES`` scheduling classes (20 in this revision),
class 0 after a core reset. Each class keeps a ready list of its non-empty
groups in the order in which they became non-empty, were last served or were
moved by a class write (see Get-work).

Each flow is a list of its ordered and atomic entries in the order in which
they joined it. Entries leave a flow only from its head. An atomic entry is
queued in its group, or held by a context, only while it is the head of its
flow, so at most one context holds atomic work of a flow.

An entry is in exactly one of these states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - in no list
   * - queued
     - in its group, and in its flow unless untagged
   * - held
     - held by one context, and in its flow unless untagged
   * - parked
     - in its flow only: atomic work added behind the flow's head
   * - released
     - in its flow only: released by its context behind the flow's head

Contexts
--------

Each of the 48 contexts is idle, holding one entry, or waiting for a
switch to complete. A context sends its next request only after its
previous request has transferred. It need not wait for the response or
grant.

A request is judged on the state of its context when it issues, not when
its response or grant leaves. A get-work that finds work makes its context
hold the entry at once, and a deschedule or release makes it idle at once.
A context that sends its next request before the response or grant of the
previous one is therefore served as if it had waited, except that a
tag-switch request waits at issue until its context's previous operation
has made its change (at most two cycles), and while its context's previous
grant waits to leave (see Grants).

Progress
~~~~~~~~

A context that waits on a switch sends no get-work, so the block can stop
with every context waiting while the entry that would let them complete is
queued in a group. For example, contexts 0 to 47 each hold an untagged
entry, ordered entry Q of flow *f* is queued, and each context switches its
entry to atomic work of flow *f*: every switch waits behind Q, and only a
get-work could take Q. Software must therefore keep at least one context
that never sends a switch, has every class in use in its mask, and ends its
work with a release or a deschedule. With that rule every queued entry is
eventually taken, and every waiting switch completes.

In the quick-return revision, with CONTROL bit 0 set, quick returns can hold
back the rest of a group without bound. For example, a context that takes
entry *e* from group *g* = [*e*, *Q*], returns it to the head and takes it
again keeps *Q* queued, and with it every context that waits on the flow of
*Q*. The rule is therefore amended for that revision. The spare context
sends its deschedules with ``ts_req_quick`` at 0. When it holds the head of
a flow on which other contexts wait, it ends that work with a release or
with a switch to ordered or untagged work, not with a deschedule. That
switch completes at once, because the entry already heads its flow, and it
is the only switch that the spare context may send.

Operations
----------

Port operations issue in the order in which their transfers were taken.
Transfers taken on the same edge issue in the order add-work, packet-input,
get-work, tag switch. Each operation sees the effect of every operation that
issued before it.

There is one exception. An add-work that finds no free entry waits at the
head of its port, and requests of the other ports taken after it issue ahead
of it. Otherwise a release that would free an entry could be stuck behind it.
Whether a get-work taken after a waiting add-work can return its entry is
then free, and a waiting add-work does not count as an older operation that
waits to issue in the latency bounds below.

Every transfer issues as one operation and counts in ISSUED, including
refused descriptors, refused get-work requests and discarded tag-switch
requests.

Completions (described below) and register operations issue in a lane of
their own, beside the port operations, so they take no cycle from the ports.
Such an operation is younger than the port operation that issues in the same
cycle. The point at which it issues is not visible at the ports, so where an
outcome depends on it the order is free, as stated with each case.

Add-work
~~~~~~~~

The descriptor is stored in a free entry. Ordered and atomic work joins the
tail of its flow. Ordered and untagged work joins the tail of its group at
once (queued). Atomic work joins its group at once only if its flow was
empty, and is otherwise parked until it reaches the head of its flow. A
group that becomes non-empty joins the tail of its class's ready list.

Get-work
~~~~~~~~

A get-work from a context outside 0 to 47, or from a context that is not
idle, gets status 2 (refused) and changes nothing.

Otherwise the class is chosen round robin: starting after the class that
was last served by any get-work (class ``NUM_CLASSES-1`` after a reset), the
first class in the context's mask whose ready list is not empty. The group
at the head of that list gives its head entry, which becomes held by the
context. The group moves to the tail of the ready list if it still holds
entries, and leaves the list otherwise. The response has status 0 and the
entry's descriptor. If no class in the mask has a non-empty ready list, the
response has status 1 and the context stays idle.

A CLASS write to a group that holds queued work moves the group at once.
The groups ahead of it on the ready list of its old class go to the tail of
that list in their order, and the group joins the tail of the ready list of
its new class. The class last served does not change. A write to a group
without queued work, or of the class that the group already has, changes no
ready list. Every group on a ready list thus belongs to that list's class.
While the group moves, no other operation issues: for a group at position
*n* of its old class's list, counted from 1 at the head, that is *n* + 2
cycles, plus one for each bank conflict of the move.

The response leaves at most six cycles after the request transferred: a
request taken on edge *t* gives ``gw_rsp_valid`` high at edge *t+6* at the
latest, when no older operation waits to issue, no class move runs and no
bank conflict stalls the pipeline.

Tag switch
~~~~~~~~~~

A tag-switch request from a context outside 0 to 47, from a context that
holds no entry, or with operation 3, is discarded, counted in the refused
counter, and gets no grant. A switch to type 3 is treated the same way.

*Switch* moves the held entry to tag ``ts_req_tag`` and type
``ts_req_type``. If the entry is in a flow, it must first leave that flow
from the head: if entries are ahead of it, the context waits. Once it has
left, or at once if it was untagged, the entry's tag and type change, and
ordered or atomic work joins the tail of its new flow. A switch to ordered
or untagged completes then. A switch to atomic completes when the entry is
the head of its new flow, at once if the new flow was empty. The context
holds the entry again when the switch completes, and receives a grant.
A switch to the same flow also leaves at the head and joins again at the
tail.

*Deschedule* returns the held entry to group ``ts_req_group`` at its tail
(the entry's group becomes that group). The entry keeps its place in its
flow. The context becomes idle and receives a grant at once. An atomic entry
that is descheduled is still the head of its flow, so it is queued again.

In the quick-return revision a deschedule that issues while CONTROL bit 0
(QUICK) is set, and whose request has ``ts_req_quick`` set, returns the entry
to the head of the group instead. A group that was empty joins the tail of
its class's ready list as usual. A group that held entries keeps its place on
its ready list, and the next get-work served from it returns the descheduled
entry. Add-work
and completions always append at the tail, and switches and releases ignore
``ts_req_quick``. With QUICK at 0 the revision behaves as the base revision.
The specification's chapter Quick-return revision gives the stages and every
meeting of a head insert with another operation on the same group.

*Release* ends the work. If the entry is untagged, or is the head of its
flow, it leaves the flow and becomes free. Otherwise it becomes released and
leaves when it reaches the head. The context becomes idle and receives a
grant at once in both cases.

Successors and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~

When the head of a flow leaves, the next entry, if any, becomes the head,
and what it was waiting for completes:

- a parked atomic entry joins the tail of its group (queued);
- a released entry leaves the flow and becomes free, and its successor is
  treated the same way in turn;
- an entry whose context waits to leave this flow by a switch leaves it,
  and continues its switch as above;
- an entry whose context switched it to atomic and waits for the head gets
  its grant.

Completions that change table rows (the first three) issue as operations of
their own, in the order in which they arose, at the earliest in the second
cycle after the operation that caused them. Port operations can issue between
the cause and the completion. A get-work issued in the cycle after a
completion that queues atomic work in an empty group does not find that group
on its class's ready list yet. The last case needs no table row, and its
grant is owed in the same cycle as that of the operation that caused it, if
that operation sends one.

Grants
~~~~~~

Every accepted tag-switch request gets exactly one grant. Up to two grants
leave in one cycle, one on each lane. When only one leaves it uses lane 0.
When two leave in one cycle, which context is on which lane is free.

A port operation and the completion beside it can each complete a switch and
hand the head of a flow to a waiting context, so up to four grants can be
owed in one cycle. Those that the two lanes cannot carry wait and leave in
later cycles, two in each, in the order that the specification's pipeline
chapter gives. A waiting grant leaves at most 24 cycles later than it would
have left otherwise, and while it waits, tag-switch requests of its context
wait at issue.

A grant that needs no waiting leaves at most five cycles after its request
transferred (``ts_gnt_valid`` high at edge *t+5* for a request taken at edge
*t*), when no older operation waits to issue, no class move runs, no bank
conflict stalls the pipeline, no earlier grant waits to leave and the request
is not held while completions are backed up (rule 6 of the bank rule, see
Stalls and throughput). A switch
that waits gets its grant no earlier than the operation that lets it
complete.

Meeting cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two add-works to one group on one edge
     - add-work port first, packet-input second, in group and flow order
   * - Add-work and get-work on one edge, same group
     - the add-work issues first and its entry can be returned
   * - Get-work requests of two contexts on consecutive edges
     - served in transfer order, each from the state the other left
   * - Back-to-back operations on one group, flow, class or entry
     - each sees the previous one's result, and none stalls for it. The
       exception is a get-work issued in the cycle after a completion that
       queues atomic work in an empty group, which does not yet find that
       group (see Successors and completions)
   * - A second request from a busy context
     - get-work: refused; tag switch: discarded, no grant
   * - Get-work and a completion that queues atomic work
     - order free: the get-work may or may not return that entry
   * - Release of the head and get-work of the parked successor
     - the parked entry is queued by a completion; order free as above
   * - Register write of a group's class and a get-work on that group
     - order free; the get-work is served either by the old class, before
       the group moves, or by the new one, never by a class outside its
       context's mask
   * - Register write of a context's mask and a get-work of that context
     - order free
   * - Completion of a waiting switch and a port operation on its new flow
     - order free: the switched entry may join the new flow before or after
       the other entry
   * - Completion of a waiting switch and a second request of its context
     - order free: the request is discarded or refused while the switch
       waits, and judged on the held entry once it has completed
   * - A port operation and a completion that both read one group or flow
       row in one cycle
     - they never issue together. The completion waits, or takes the bank
       when completions have backed up or it has waited eight cycles, and
       then the port operation waits a cycle (a bank conflict). A class read
       or write always takes the bank
   * - A port operation that joins a group to a ready list behind the
       list's tail group, beside a completion or class write that changes
       that tail group in the same cycle
     - they issue together and both take effect, the port operation first:
       the joining group stays on the ready list, and the tail group's row
       has the completion's or the class write's change
   * - Two grants in one cycle
     - lane assignment free
   * - More than two grants owed in one cycle
     - two leave, and the others leave in later cycles (see Grants)
   * - Quick-return deschedule and an append (add-work, tail deschedule or
       join completion) on one group, in either order
     - the returned entry heads the group and the appended one is its tail.
       Only the group's place on its ready list depends on the order, and a
       group that was empty is listed once
   * - Quick-return deschedule and a join completion on one group, both
       ready to issue in one cycle
     - they never issue together. The deschedule goes first and the
       completion waits, unless the completion takes the bank as above, and
       the deschedule then waits a cycle (a bank conflict). The group holds
       the returned entry at its head and the completion's entry at its tail
       in either case
   * - Join completion that queues atomic work in an empty group, a get-work
       in the next cycle, then a quick-return deschedule into that group
     - the get-work does not find the group, as for back-to-back operations
       above. The group then gives the returned entry first and the atomic
       entry after it
   * - Get-work and a quick-return deschedule on one group, back to back
     - each sees the other's result. A get-work served from that group after
       the deschedule returns the descheduled entry
   * - Quick-return deschedule and a CLASS write of its group
     - order free. The returned entry heads the group, and the group ends on
       the ready list of the new class, moved there by the write if the
       deschedule listed it first
   * - CONTROL write of QUICK and a deschedule
     - order free; a deschedule transferred after ``reg_ack`` rose for the
       write sees the new value

Stalls and throughput
---------------------

One port operation issues per cycle, and a completion or register operation
can issue beside it. Port operations stall for a bank conflict, during
initialization, and while the ports hold no request that can issue. A bank
conflict is a cycle in which the port operation needs a single-port bank that
another access needs in the same cycle, or a write buffer is full. It also
includes a cycle in which a get-work waits only to keep its pop out of a
links bank that a completion with precedence needs in the next cycle (rule 4
of the bank rule), even when nothing else uses the get-work's own group
bank. The bank rule is in the specification's pipeline chapter, which also
gives the order in which a wait below and a bank conflict of the same cycle
are counted. Three further waits are not bank conflicts:

- a class move (see Get-work), apart from the bank conflicts of its steps;
- the wait of a tag-switch request sent before its context's previous
  response or grant;
- the wait of a switch or release of tagged work while five or more
  completions wait to issue, unless the completion beside it queues atomic
  work, which keeps their number bounded.

The first two arise only when software changes a class or sends a request
early. The third can arise in ordinary traffic when entries of ordered flows
are released out of order. It then holds the tag-switch port, and by
transfer order every later request, without a bank conflict. For example,
six ordered flows each have a held head with 100 released entries behind it,
and the six contexts release their heads in cycles 0 to 5. Each flow then
keeps one completion pending until its released entries have all left, so
five stay queued and every switch or release of tagged work waits. With
such a request at the head of the tag-switch port, no port operation issues
for about 588 cycles. A completion store with one pending flag per flow
would remove this wait. It is not part of this revision.

Each request port holds at most two requests that have not issued. Its
ready is a register that is low in a cycle exactly when the port holds two
such requests, counting one transferred on the edge that starts the cycle.
Ready therefore falls on the edge of the transfer that fills the port and
rises in the cycle after an issue frees a place.

The counters give the figures of a run: cycles, operations issued (port
operations, completions and register operations, up to two in a cycle), and
conflict cycles. Port operations are ISSUED less COMPLETIONS and the class
reads and writes.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable. The block raises ``reg_ack`` when the access is done; read data is
valid on ``reg_rdata`` while ``reg_ack`` is high. The requester then lowers
``reg_req``, and the block lowers ``reg_ack``. A new access may start once
``reg_ack`` is low. Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x57514D01
   * - 0x0001
     - STATUS
     - R
     - bit 0 initialization done; bits 13:8 ``NUM_CLASSES``
   * - 0x0002
     - CONTROL
     - R/W
     - bit 0 QUICK: reserved in the base revision (reads 0, writes
       ignored); in the quick-return revision read, 0 after a core reset,
       and written only by a write with bit 1 clear. Bit 1 snapshot:
       writing 1 copies every counter into its read register at once
       (reads 0), and in the quick-return revision leaves QUICK unchanged
   * - 0x0010
     - CYCLES
     - R
     - core cycles since initialization ended
   * - 0x0011
     - ISSUED
     - R
     - operations issued (port operations, completions, register operations)
   * - 0x0012
     - CONFLICTS
     - R
     - cycles in which a port operation was stalled by a bank conflict,
       including a get-work held for a completion with precedence (see
       Stalls and throughput)
   * - 0x0013
     - ADDS
     - R
     - add-work operations stored
   * - 0x0014
     - GETS
     - R
     - get-work responses with work
   * - 0x0015
     - EMPTY
     - R
     - get-work responses with no work
   * - 0x0016
     - REFUSED
     - R
     - refused get-works, discarded tag-switch requests and descriptors
   * - 0x0017
     - SWITCHES
     - R
     - switches accepted
   * - 0x0018
     - DESCHEDULES
     - R
     - deschedules accepted
   * - 0x0019
     - RELEASES
     - R
     - releases accepted
   * - 0x001A
     - COMPLETIONS
     - R
     - completion operations issued
   * - 0x001B
     - FREE
     - R
     - free entries
   * - 0x0100 to 0x012F
     - MASK[c]
     - R/W
     - classes 31:0 of context c's mask (bits ``NUM_CLASSES-1``:0 with 32
       classes or fewer); every class set after a core reset. A write leaves
       classes 32 and up as they were
   * - 0x0140 to 0x016F
     - MASK_HIGH[c]
     - R/W
     - classes ``NUM_CLASSES-1`` to 32 of context c's mask, in bits
       ``NUM_CLASSES-33``:0; every class set after a core reset. A write
       leaves classes 31:0 as they were. With 32 classes or fewer it reads
       zero and ignores writes
   * - 0x1000 to 0x17FF
     - CLASS[g]
     - R/W
     - class of group g; a write of a value of ``NUM_CLASSES`` or more is
       ignored. A write to a group that holds queued work moves the group to
       the new class's ready list (see Get-work) and is acknowledged once
       the group has moved

Counters are 32 bits, wrap, and clear on a core reset. They read the value
copied by the last snapshot. Other addresses read zero and ignore writes.
Bits of MASK and MASK_HIGH above the last class read zero and are ignored on
write.
A class read or write goes through the pipeline as a register operation, so
it is ordered with port operations in the way that completions are.

Resets
------

``rst_n`` and ``reg_rst_n`` each reset their own domain, and either may be
asserted alone, at any time, for at least four cycles of its own clock.

Core reset
~~~~~~~~~~

The reset is synchronized in two stages, so it takes effect on the third
``clk`` edge after ``rst_n`` falls and ends on the third edge after it
rises. From then until the 256 cycles of initialization after it end (the
group and flow tables are cleared), ``aw_ready``, ``pi_ready``,
``gw_req_ready`` and ``ts_req_ready`` are low, ``gw_rsp_valid`` and
``ts_gnt_valid`` are low, and every entry, group, flow, context and counter
returns to its reset state: all entries free, all lists empty, all contexts
idle, masks all ones, group classes 0, CONTROL bit 0 (QUICK) 0. The first
transfer can be taken on
the first edge at which ready is high after initialization; STATUS bit 0 is
then 1.

A register access that the core had not yet done when the core reset
started, or that starts during it, is done after initialization, and
``reg_ack`` then rises once. A write that the core had already done is
undone by the reset like all other core state, and is done again only if
``reg_req`` is still high when initialization ends. Whether a write cut by
a core reset survives is therefore free: the register holds the value
written or its reset value. Read data that the core had already handed over
does not change, because the core's read-data register has no reset.

Register-port reset
~~~~~~~~~~~~~~~~~~~

From the third ``reg_clk`` edge after ``reg_rst_n`` falls until it rises
again, ``reg_ack`` is low, and the core side abandons
any access that it has not yet done. An access that the core has done stays
done. After ``reg_rst_n`` rises, a new access is taken once the core side
has seen the old request end, which takes a few cycles of each clock. The
core keeps running, and no other port sees the register-port reset.
CONTROL bit 0 (QUICK) of the quick-return revision keeps its value. A write
that the core has done when the reset cuts it lands without ``reg_ack``, so
after a register-port reset that cut a CONTROL write, software reads CONTROL
back to learn QUICK.
