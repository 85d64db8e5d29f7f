Pipeline
--------

One operation issues per cycle and passes through three stages after its port
register. Every table is read at a fixed stage and changed at a fixed stage,
and a row that an older operation has changed but not yet written reaches a
younger one through a bypass, so each operation sees the effect of every
operation issued before it. The pipeline never stalls after issue: an
operation either issues with all that it needs or waits at issue.

In the tables below a request transferred on edge *t* sits in its port
register during cycle *t*, the first cycle in which it can issue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P0
     - *t*
     - port register, two-entry buffer, descriptor checks, flow index of the tag
   * - P1
     - issue
     - choice of operation, context check, class pick, entry allocation,
       entry-store write into its buffer, reads of the group row, the flow rows
       and the links row of a leaving entry
   * - P2
     - issue + 1
     - group, flow and links rows arrive with their bypasses; flow leave and
       enter, group append or pop, ready-list changes, context changes,
       successor match, grants, completions; reads of the links and entry-store
       rows of a popped head; flow rows, links fields and ready-list links into
       the write buffers
   * - P3
     - issue + 2
     - links and entry-store rows of the popped head arrive; group row into its
       write buffer; get-work response

Grants are registered at the end of P2 and responses at the end of P3. A
get-work that issues in the cycle after its transfer gives ``gw_rsp_valid``
at edge *t+4* and a tag-switch request ``ts_gnt_valid`` at edge *t+3*, against
the bounds of six and five in the interface chapter.

Issue
~~~~~

Four sources compete for the issue slot: the steps of a class move (below),
the completion queue, the register operation from the register port, and the
port operations. While a class move runs, only its steps issue. Otherwise,
while the completion queue holds four or more of its six entries, completions
take the slot, and else the completion queue, the register operation and the
ports take it round robin, starting after the source that issued last.

Port operations issue in the order of their transfers, and transfers taken on
one edge in the order add-work, packet-input, get-work, tag switch. The four
ports form one source rather than taking turns, so the issue order of port
operations is the order seen at the ports. An order
queue holds the port of every buffered request. An add-work with a valid
descriptor needs an entry: while no entry is free at the start of a cycle it
waits at the head of its port, and requests of the other ports that came later
issue past it. This keeps a release from being blocked by an add-work that
waits for the entry that the release would return.

Every transfer issues as one operation, including refused descriptors,
refused get-work requests and discarded tag-switch requests, which change no
table. Each takes the slot and counts in ISSUED, as does every completion and
every class read or write. A class write of ``NUM_CLASSES`` or more never
reaches the pipeline and does not count.

A request is judged at issue on the state of its context. A get-work with work
makes its context hold at issue, and a deschedule or release makes it idle
at issue, so a following get-work of that context is judged correctly. A
switch sets the context's state in P2, and a get-work sets the held entry's
flow and type in P3, so a tag-switch request of a context waits at issue while
that context's switch is in P2 or its get-work with work is in P2 or P3. It
also waits while its context waits for a switch to complete and the operation
in P2 leaves a flow, since that operation may complete the switch. These waits
arise only when a context sends a request before the response or grant of its
previous one.

Entries are allocated lowest index first. The free entries are a 1,024-bit map
and a two-entry queue holding the lowest free entries in order; a two-level
find-first over the map refills the queue by one entry per cycle. An entry
returned in P2 is handed directly to an add-work issuing in the same cycle when
it is the lowest free entry.

Reads and writes of each operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*L* is the flow that an entry leaves and *J* the flow that it enters, *g* the
group, *e* the entry, *h* the head popped from a group and *K* a class. Rows
in brackets are read or written only in the case stated in the last column.

.. list-table::
   :header-rows: 1

   * - Operation
     - P1
     - P2
     - P3
     - Condition
   * - add-work (either port)
     - allocate *e*; write entry *e* (all fields); read group *g*; read flow *J*
     - write flow *J*; [write links of old *J* tail, flow fields]; [write links
       of old *g* tail, group field]; [write ready link of *K* tail]
     - [write group *g*]
     - *J* only for ordered and atomic work; *g* changes unless atomic work
       is parked; links written when the flow or group was not empty; ready
       link when *g* was empty and its class *K* not
   * - get-work
     - read group *g* = head of the picked class
     - read links *h*, read entry *h*; [write ready link of *K* tail]
     - write group *g*; response
     - ready link when *g* keeps entries and its class holds other groups
   * - switch
     - write entry *e* (tag, type, flow); read flow *L*; read links *e*; read
       flow *J*
     - [write flow *L*]; [write flow *J*]; [write links of old *J* tail, flow
       fields]
     - 
     - *L* when the held entry is tagged, *J* when the new type is; *L* written
       if *e* is its head; *J* written if *e* left or was untagged
   * - deschedule
     - write entry *e* (group); read group *g*
     - [write links of old *g* tail, group field]; [write ready link of *K*
       tail]
     - write group *g*
     - as for the group part of add-work
   * - release
     - [read flow *L*; read links *e*]
     - [write flow *L*]
     - 
     - tagged entries only; *L* written if *e* is its head
   * - completion: queue parked entry
     - read group *g*
     - as deschedule
     - write group *g*
     - 
   * - completion: released entry leaves
     - read flow *L*; read links *e*
     - write flow *L*
     - 
     - 
   * - completion: waiting switch leaves
     - read flow *L*; read links *e*; [read flow *J*]
     - write flow *L*; [write flow *J*]; [write links of old *J* tail]
     - 
     - *J* when the new type is tagged
   * - class read
     - read group *g*
     - class read data
     - 
     - 
   * - class write
     - read group *g*
     - 
     - write group *g*
     - 
   * - move step
     - read group *h* = head of class *A*
     - [write ready link of *K* tail]
     - 
     - *K* is *A*, or the new class of the moved group; link when *K* holds
       other groups

A switch reads its new flow at issue even when it will wait; a flow read once
serves both *L* and *J* when they are the same flow. A get-work that finds no
work, and every refused or discarded request, reads and writes nothing.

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
     - P2
     - P3, ready links in P2
     - the P3 row of the same group, with the head just read from the links
       macro (group pop loop)
   * - flow
     - P2
     - P2
     - none: the next operation reads the row from the buffer (flow loop)
   * - links
     - P2 (leaving entry), P3 (popped head)
     - P2
     - none
   * - entry store
     - P3
     - P1
     - none
   * - class table (flops)
     - P1
     - P2
     - the class pick at issue sees the ready lists as the operation in P2
       leaves them (class rotation loop)
   * - context table (flops)
     - P1, P2
     - P1, P2, P3
     - none; tag-switch requests wait as described under Issue

The three loops close within one cycle. The flow loop runs from the flow and
links macro outputs through the buffer search, the head comparison and the
successor match over the 48 contexts into the context table, the completion
queue, the grant registers and the flow write buffer. The group pop loop runs
from the links macro output of the popped head to the next pop's links and
entry-store read addresses. The class rotation loop runs from the group macro
output through the ready-list update and the round-robin class pick to the
next group-table read address. How the RTL keeps these paths within the
period, without a stage of its own, is described in Timing restructuring.

Class moves
~~~~~~~~~~~

A class write of group *g* from class *A* to class *B* issues in cycle *t*
and changes the class field in P2 (*t+1*), as every class write does. When
the group row there, with its bypasses, shows that *g* holds queued work and
that its stored class *A* differs from *B*, *g* is on the ready list of *A*,
and the write starts a move. Issue stalls in *t+1*.

From *t+2* the issue stage issues only move steps, one per cycle and under
the bank rule like any other operation. A move step takes the group at the
head of the ready list of *A*, as the class pick of a get-work with *A* alone
in its mask would, and pops no entry. In P2 a group whose stored class is *A*
goes to the tail of the list of *A*. The group whose stored class is not *A*
is *g*: it goes to the tail of the list of *B*, and that step ends the move.
In the cycle in which the ending step is in P2, issue stalls, so the move
step chosen in that cycle does not issue. The class write is done in that
cycle, its acknowledge follows as for any class write, and ordinary issue
resumes in the next cycle.

With *g* at position *n* of the list of *A*, counted from 1 at the head, no
port operation, completion or other register operation issues for *n* + 2
cycles, plus one cycle for each step that the bank rule holds. The round-robin
class pointer does not change, and move steps count neither in ISSUED nor in
COMPLETIONS. The class write counts once, when it issues.

A move step is picked by the class pick of a get-work with its mask replaced
by *A*, so the class rotation loop gains no logic. The two stalls come from
the group row in P2 and reach issue by the same path as rule 4.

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

A row that is not in the buffer takes the lowest-numbered free entry. When two
such rows arrive in one cycle, the write listed first in the table below takes
the lower entry. An entry is free again only in the cycle after its row is
written to the macro.

A write can meet its row's entry in the cycle in which that entry retires.
The write then merges into the entry as usual, and the entry stays. The macro
receives the row as it was before the write, and the merged row retires in a
later cycle, so the write takes no new entry and the row is written twice.

Two writes to one row can arrive in one cycle in the group buffer and in the
links buffer. A buffer merges them into one entry, with the second write of
the table below merged over the first: the second write takes the entry that
the first found or took, and never takes one of its own.

In the group buffer the P3 row of a group meets the ready link that the
operation in P2 writes to the same group. The ready link belongs to the
younger operation, so it replaces the ready-list field of the P3 row. This
happens whenever two consecutive operations join groups to one class, and
whenever a get-work moves a group to the tail of its class and the next
operation joins another group behind it.

In the links buffer one operation writes two fields of one row. An ordered
add-work of *x* into group *g* and flow *J*, where the old tail of *g* and
the old tail of *J* are the same entry *t*, writes the group field and the
flow fields of row *t* in its P2. The two writes change different fields, and
the merged entry holds both.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Limit
     - Writes per cycle
   * - group
     - 8
     - 3
     - 2 (the P3 row, then a P2 ready link)
   * - flow
     - 8
     - 4
     - 2 (the P2 leave row, then the enter row)
   * - links
     - 8
     - 4
     - 2 (the P2 group field, then the flow fields)
   * - entry store
     - 4
     - 3
     - 1 (at issue)

The limit leaves room for every write of the operations already issued and of
the operation at issue, so a buffer never overflows.

Bank rule
~~~~~~~~~

In a cycle in which an operation is chosen for issue, it issues unless one of
the following holds. Rules 2 to 4 make the cycle a conflict cycle, counted in
CONFLICTS.

1. Initialization is running.
2. A write buffer holds more entries than its limit at the start of the cycle.
   The operation presents no read. A get-work in P2 still reads the links and
   entry-store rows of the head that it pops, so those two banks retire
   nothing in the cycle. Every other bank that holds a row retires one entry,
   or presents the read of a row with fields missing, by the order given
   under Write buffers.
3. The operation leaves flow *L* and enters flow *J*, both in one flow bank
   (*L*\ [1:0] equal to *J*\ [1:0]) and *L* not equal to *J*, and row *J* was
   not read for it in the previous cycle. The cycle reads row *J* alone,
   which is held for the operation, and the operation can issue in the next
   cycle.
4. The operation leaves a flow, and the operation in P2 is a get-work that
   pops entry *h* with *h*\ [1:0] equal to *e*\ [1:0]. The pop's links read
   keeps the bank, since its address comes from the group macro in the same
   cycle.

Rules 3 and 4 apply only to operations that pass their context check, so a
move step waits only under rule 2. Further waits are not conflicts, even
when a buffer is above its limit in the same cycle: the cycle in which a
class write in P2 starts a move, the cycle in which the step that ends it is
in P2, and the waits of a tag-switch request for its own context described
under Issue. The operation chosen in a cycle presents its reads even when it
does not issue, except under rule 2; under rule 3 it presents the read of
*J* only. Retirement uses only the banks left idle.

Issue is chosen only among sources with an operation ready, so a cycle in
which no source has one is neither an issue nor a conflict.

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

A class read or write reaches the issue stage as the register operation. The
csr holds its write flag, address and data from the cycle in which it takes
the access until the pipeline reports the operation done, which for a write
that moves a group is when the move ends. The csr takes a new access only in
a cycle in which no access is running, the synchronized request is high,
``core_ack`` is low and ``init_done`` is 1. A later access can therefore
never replace the address or data of a class operation that is still held.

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

Sustained rate
~~~~~~~~~~~~~~

On uniform random traffic the buffers stay far below their limits (each bank
of a table is idle in most cycles), so only rules 3 and 4 cost cycles. Take a
mix in which add-work, get-work and tag-switch requests are a third each, two
thirds of the entries are ordered or atomic, and a third of the tag-switch
requests are switches. Then:

- rule 4 hits an operation that leaves a flow (2/9 of operations) behind a
  get-work that pops (1/3) in the same links bank (1/4): 2/9 × 1/3 × 1/4 =
  0.019 cycles per operation;
- rule 3 hits a switch (1/9) from a tagged to a tagged type (4/9) between two
  flows of one bank (1/4): 1/9 × 4/9 × 1/4 = 0.012 cycles per operation.

The raw sustained rate is about 1 / 1.031 = 0.970 operations per cycle, and one
operation issues in every cycle that the bank rule allows.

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
     - six completions waiting to issue
