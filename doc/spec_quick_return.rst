Quick-return revision
---------------------

The quick-return revision (sign-off level ``wqm_eco``) lets firmware put
descheduled work back at the head of its group, so that the group gives it
out again before the work queued there. A deschedule inserts at the head
instead of the tail when its request sets ``ts_req_quick`` and the
quick-return bit of CONTROL is set. The bit resets to 0, which keeps tail
insertion. Everything else is shared with the base revision (``wqm``). With
the bit at 0 the revision gives the same port traces as the base, cycle for
cycle, whatever ``ts_req_quick`` carries.

The revision's RTL is the base RTL with the patch in ``eco/`` applied
(``make eco-rtl`` writes it to ``build/eco/rtl``). The
base keeps CONTROL bit 0 reserved and ignores ``ts_req_quick``, so its
netlist holds no head-insert logic, and the patch adds all of it.

Deschedules issue only in the port lane (pipeline chapter, Issue), so the
head insert is made by the port lane alone. The completion lane's join
completions and class writes change the group table exactly as in the base.

Control bit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Bit
     - Name
     - Reset
     - Base revision
     - Quick-return revision
   * - 0x0002 (CONTROL)
     - 0
     - QUICK
     - 0
     - reads 0, writes ignored
     - read and written; 1 enables head insertion
   * - 0x0002 (CONTROL)
     - 1
     - snapshot
     - none
     - writing 1 copies the counters, reads 0
     - as in the base, and a write with this bit set leaves QUICK unchanged

QUICK is a flop of ``wqm_csr`` on ``clk``. A CONTROL write with bit 1
clear loads it from write-data bit 0 in the cycle in which the csr decodes
the access, one cycle before ``core_ack`` rises. A CONTROL write with bit 1
set takes the snapshot and leaves QUICK unchanged, whatever bit 0 carries.
Base software writes 0x2 for a snapshot, and that write must not turn head
insertion off. Software that needs head insertion writes 0x1 once after a
core reset and can leave it set. A read of CONTROL returns QUICK in bit 0
and zeros above it.

The bit is read when a deschedule issues, not when it is transferred. A
deschedule transferred after ``reg_ack`` has risen for a CONTROL write
therefore sees the value written. For a deschedule that issues while the
register access is in progress, whether it sees the old or the new value is
free, as for a MASK write and a get-work. Clearing the bit affects only
deschedules that issue afterwards, and entries already queued at the head of
a group keep their places.

A core reset clears QUICK along with the rest of the core, so the revision
inserts at the tail until software writes the bit again. A CONTROL write that
a core reset cuts may or may not survive, by the rule of the interface
chapter for cut writes, so software reads CONTROL back after such a reset. A
register-port reset leaves QUICK unchanged, because the bit is held in the
core domain. A CONTROL write that the core had done before the register-port
reset stays done, even though ``reg_ack`` never rises for it, so QUICK can
change without an acknowledge. Software therefore reads CONTROL back after a
register-port reset that cut a CONTROL write.

Which deschedules insert at the head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - QUICK
     - ``ts_req_quick``
     - Insert into ``ts_req_group``
   * - accepted deschedule
     - 1
     - 1
     - head
   * - accepted deschedule
     - 1
     - 0
     - tail
   * - accepted deschedule
     - 0
     - any
     - tail
   * - switch, release, or a discarded request
     - any
     - any
     - none, the bit is ignored

The rule holds for every accepted deschedule, whatever the type of the held
entry. An untagged entry is in no flow. An ordered or atomic entry keeps its
place in its flow, because the head insert changes only the group list. A
held atomic entry is always the head of its flow, so its deschedule queues it
at once, here at the head of its group. A deschedule leaves no flow, so it
causes no completion and no successor match in either revision.

Head insertion is a property of the deschedule alone. Add-work and the join
completion always append at the tail. Atomic work that is parked behind the
head of its flow is held by no context and cannot be descheduled. When its
flow head leaves, its join completion queues it at the tail of its group even
while QUICK is set. An entry that was returned to a group head and is later
taken by get-work, switched and descheduled again is judged afresh by that
deschedule.

A deschedule from a context that does not hold an entry, or that waits on a
switch, is discarded and counted as refused in both revisions, whatever
``ts_req_quick`` carries.

Progress
~~~~~~~~

A group that holds entries is no longer first-in, first-out while QUICK is
set, and quick returns can hold back the rest of a group without bound. A
context that takes entry *e* from group *g* = [*e*, *Q*], quick-deschedules
it and takes it again keeps *Q* queued for as long as it repeats this, and
with *Q* every context that waits on its flow. The software rule that keeps
the block making progress is therefore amended for this revision, as the
interface chapter states under Progress. The hardware does nothing to limit
quick returns.

Head insert
~~~~~~~~~~~

A head insert of entry *e* into group *g* reads and writes the same tables
at the same stages as the tail insert of a deschedule, in the port lane. It
differs only in which links row it writes and which fields of the group row
change. *K* is the stored class of *g*. The row of *g* arrives in P2 with the
bypasses of the pipeline chapter, which include the P3 rows of both lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - *g* empty
     - *g* holds entries, head *h*
   * - P1
     - entry *e* group field into the entry-store buffer, read of group row
       *g*, context made idle
     - as for an empty group
   * - P2
     - row *g* with head *e*, tail *e* and non-empty 1; *g* joins the tail
       of the ready list of *K*, with the ready link of the old tail of *K*
       written when *K* holds other groups; grant
     - links row *e*, group-next field set to *h*, into the links write
       buffer; row *g* with head *e*, tail, ready link and class unchanged;
       grant
   * - P3
     - the port lane's group row *g* into the group write buffer
     - the port lane's group row *g* into the group write buffer

Into an empty group the head insert and the tail insert are the same
operation. Into a group that holds entries the tail insert writes the
group-next field of the old tail *t*, and the head insert that of *e*. The
other links fields of *e* (flow next, successor group and successor atomic)
keep their values, because the field is a partial write that the links write
buffer completes from the macro, as it does for the old tail's row. Each
insert writes one links row and one group row, as the port lane's group-field
write and P3 row in the order of writes under Write buffers, so the writes
per cycle and the limits of the write buffers are unchanged. Rule 2 of the
bank rule can fire in different cycles than in the base, because the links
write goes to bank *e*\ [1:0] rather than *t*\ [1:0], and the order of
retirement under Write buffers applies as written.

A head insert into a group that holds entries leaves the group where it is on
the ready list of *K*. The returned entry is the next entry that *g* gives,
and *g* gives it when a get-work reaches *g* in its turn, not earlier. A
head insert into an empty group joins *g* at the tail of the ready list like
any insert that makes a group non-empty.

The deschedule's grant, the DESCHEDULES and ISSUED counters, and the
response and grant latencies are those of the base. A descriptor returned by
get-work carries the group that the deschedule gave, at either end.

Meeting cases
~~~~~~~~~~~~~

Each operation sees the group list as every older operation left it, so a
head insert next to another operation on the same group has the outcome that
the two give one after the other in issue order. The head insert is always
the port lane's operation, and of two operations issued in one cycle the port
lane's is the older (pipeline chapter, Order of the lanes). A completion or
register operation issued beside a head insert is therefore applied after
it.

A head insert into *g* and a completion-lane operation on *g* (a join
completion, class read or class write of *g*) never issue in one cycle,
because both read row *g* at issue and the row lies in one bank. Rule 5 of
the bank rule gives the bank to the head insert unless the completion lane's
candidate has precedence, and a register operation always has it. The other
operation issues in a later cycle, and the port lane's wait counts in
CONFLICTS as any bank conflict does. The two then meet back to back in the
order in which they issued, as below.

An operation in P2 meets an operation issued a cycle before it in P3, in
either lane. Its group row takes that P3 row by a direct path (pipeline
chapter, Bypasses): the port lane's row takes the P3 row of either lane, and
the completion lane's row takes the port lane's P3 row, with the head that
the links macro has just given when that row belongs to a pop. Operations
issued further apart meet through the group write buffer with the same
outcome. None of these cases stalls beyond the bank rule and the class move.

In the table, *g* = [*a*, ..., *z*] lists the group from head to tail, *e*
and *e2* are returned by quick-return deschedules, and *x* is appended by
add-work or a tail deschedule in the port lane, or by a join completion in
the completion lane. "Next cycle" means that the younger operation issued in
the cycle after the older one.

.. list-table::
   :header-rows: 1

   * - Older operation
     - Younger operation on *g*
     - *g* after both
     - How the younger sees the older
   * - get-work pops *a* from [*a*, *b*, ..., *z*]
     - quick-return deschedule of *e*, next cycle
     - [*e*, *b*, ..., *z*]
     - the deschedule takes head *b* straight from the links macro output
       of *a* and writes it as the group-next field of *e*
   * - get-work pops the only entry *a*
     - quick-return deschedule of *e*, next cycle
     - [*e*], *g* back on the tail of the ready list of *K*
     - the row shows *g* empty
   * - quick-return deschedule of *e* into [*a*, ..., *z*]
     - get-work that picks *g*
     - returns *e*, leaves [*a*, ..., *z*]
     - the pop reads links row *e* in its P2 and finds group-next *a* in the
       links write buffer in P3
   * - quick-return deschedule of *e* into an empty group
     - get-work that picks *g*
     - returns *e*, *g* empty and off the ready list
     - as for a tail insert
   * - add-work or tail deschedule of *x* into [*a*, ..., *z*] or into an
       empty group
     - quick-return deschedule of *e*
     - [*e*, *a*, ..., *z*, *x*], or [*e*, *x*]
     - the row carries the tail and head that the append left
   * - join completion of *x* into [*a*, ..., *z*]
     - quick-return deschedule of *e*, next cycle
     - [*e*, *a*, ..., *z*, *x*]
     - the port lane's row takes the completion lane's P3 row
   * - join completion of *x* into an empty group
     - quick-return deschedule of *e*, next cycle
     - [*e*, *x*], *g* on the tail of the ready list of *K* once
     - the deschedule's P2 and the completion's ready-list join in P3 fall
       in one cycle. The row shows *g* holding *x*, so the deschedule writes
       the group-next field of *e* and no ready link, and *g* joins the list
       only by the completion
   * - quick-return deschedule of *e* into [*a*, ..., *z*] or into an empty
       group
     - append of *x* (add-work, tail deschedule or join completion)
     - [*e*, *a*, ..., *z*, *x*], or [*e*, *x*] with the group-next field of
       *e* set to *x*
     - the row carries the head *e* and the tail. A join completion into
       the group that the deschedule has just listed sees it non-empty and
       does not join it again in P3
   * - join completion of *x* into an empty group, then a get-work in the
       next cycle
     - quick-return deschedule of *e*, after the get-work
     - [*e*, *x*]
     - the get-work does not find *g* (pipeline chapter, Order of the
       lanes) and is served as if it issued before the completion, so it
       takes other work or finds none. The deschedule then sees [*x*]
   * - quick-return deschedule of *e*
     - quick-return deschedule of *e2*
     - [*e2*, *e*, *a*, ..., *z*]
     - as above
   * - quick-return deschedule of *e* into an empty group
     - CLASS write of *g*
     - *g* holds *e* and is listed, so a write of another class moves it
     - the completion lane's row takes the port lane's P3 row
   * - CLASS write of *g* without a move
     - quick-return deschedule of *e*
     - *e* at the head, and an empty *g* joins the ready list of its new
       class
     - the port lane's row takes the completion lane's P3 row, with the new
       class
   * - CLASS write of *g* that starts a move
     - quick-return deschedule of *e*
     - *e* at the head of *g*, on the ready list of the new class
     - the deschedule issues only after the move has ended (pipeline
       chapter, Class moves)

An append and a head insert of two different entries give the same group
list in either order. Where a join completion and a quick-return deschedule
of one group meet, the group list therefore does not depend on which of them
issues first, nor on whether rule 5 held one of them. Only the place of *g*
on its ready list can, when *g* was empty, and that order is free as for any
completion. A get-work that issues between them returns *e* if the deschedule
issued first, and otherwise the head that the completion left, so the rule of
the interface chapter for a get-work and a completion stands.

A head insert also meets operations of the completion lane on other groups
and rows, through the writes that are made without a read of their row:

- A head insert into an empty group *g* of class *K* writes, in P2, the
  ready link of the tail group of *K*, as a tail insert does. When the
  completion lane's operation of the same cycle is a join completion or class
  write of that tail group, the link reaches that operation's P2 row by the
  direct path of the pipeline chapter (Order of the lanes), and *g* stays on
  the ready list.
- A head insert into a group that holds entries writes the group-next field
  of links row *e* in P2. An ordered or atomic *e* is still in its flow, and
  when it is the tail of the new flow of a switch completion issued beside
  the deschedule, the completion writes the flow fields of the same row in
  the same cycle. The two writes change different fields and merge into one
  entry of the links write buffer (pipeline chapter, Write buffers), so the
  row keeps both. A join completion beside the deschedule never writes row
  *e*, because *e* is held and in no group.

A get-work that picks *g* in the same cycle as a head insert into *g* is
impossible, because both are port operations and the port lane issues one
operation per cycle. A class move step never meets a head insert, because
only move steps issue while a move runs.

Resets
~~~~~~

A core reset clears QUICK, the group lists, the operations in flight in both
lanes, the write buffers and the completion queue, so a head insert cut by
the reset leaves no trace, and neither does a join completion that was to
meet it. After initialization the
revision inserts at the tail until QUICK is written again. A register-port
reset leaves QUICK and the pipeline untouched, and a deschedule that issues
during it follows QUICK as before.

Changes to the RTL
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``wqm_port``
     - parameter ``QUICK`` with input ``quick_in``: a port flop of its own
       takes the pin beside the other port registers, and after the port
       registers it replaces data bit ``QUICK_FIELD`` when data bit
       ``QUICK_SELECT`` is set, on the way into the two-entry buffer and
       to the head that issue sees. The other instances tie the input to 0
       and leave the parameter at 0
   * - ``wqm``
     - the tag-switch port sets ``QUICK`` with tag bit 0 as the field and
       ``ts_req_op`` bit 0 as the select (a deschedule, or the discarded
       operation 3), and takes ``ts_req_quick`` on ``quick_in``
   * - ``wqm_csr``
     - QUICK flop with its write (bit 1 clear only), read and core reset
   * - ``wqm_issue``
     - ``p2_quick``, a register beside the port lane's P2 operation, loaded
       from the request's bit and QUICK when the port lane issues a
       deschedule, and cleared otherwise
   * - ``wqm_group``
     - head insert in the port lane's P2, selected by ``p2_quick``: the
       links row and data of the port lane's group-next write are the entry
       and the row's head, and the row's head and tail change as a head
       insert within an append. The completion lane's row is unchanged

The select is ``p2_quick`` alone and not its AND with ``append``, because
``append`` settles late in the cycle (it comes from the group row's compare
with the flow write buffer). The group-next write is made only under
``link_valid``, which holds ``append``, and the row's fields change only
within an append, so the outcome is the same.

A deschedule carries no tag, so the quick bit travels in tag bit 0 from the
port register on, and the two-entry buffer keeps its width. The pins of the
tag-switch port, ``ts_req_quick`` included, go straight into port flops, as
every core-fabric port requires, so the input path and its budget of
1,250 - 650 - 40 = 560 ps are the same as in the base. The multiplexer sits
between the port registers and the buffer slots and issue, in a path that
starts at a flop.

The revision adds three flops: the port flop of ``ts_req_quick``
(``u_ts_port.g_quick.capture_quick``), QUICK (``u_csr.quick_enable``) and
``u_issue.p2_quick``. The port flop sits on the ungated ``clk`` with the
other tag-switch port registers, QUICK with the csr's access registers, and
``p2_quick`` with the P2 operation registers, so all three join clock leaves
and scan chains that exist in the base. The added logic is 20 two-input multiplexers for the row and data of the
group-next write, the head and tail selects of the group row, the
multiplexer after the port register, one gate at issue, and the write enable
and read bit of QUICK, about 30 gates in all.

The operation registers of the two lanes are one packed array
(``op_t [LANES-1:0]``), and synthesis names their flops by bit of the whole
array (``u_issue.p2_ops[0]`` to ``u_issue.p2_ops[127]``, where bit 64 is the
completion lane's first bit). A field added to ``op_t`` would move every bit
of the completion lane's register up by one, so that 63 flops of the patched
netlist would carry the names of base flops with another function, while the
ECO pairs the two netlists by register name. The bit therefore has a register
of its own, and ``op_t`` is the base's (Design review, Q13).

Synthesis of the patched copy (``make eco-synth``, in ``build/eco/synth``)
gave 50,271 cells and 8,735 registers, against 50,343 cells and 8,732
registers for the base (``make synth``), both from the RTL of commit
``fd02308``, which issued every operation in one slot. There the operation
register was a single ``op_t`` (``u_issue.p2_op``), its new bit was
``u_issue.p2_op[64]`` and every other register kept its name. The
difference in cells comes mostly from synthesis mapping the whole block
anew for a changed text, so it is no measure of the change.

On the completion lane, ``make eco-synth`` gives 77,422 cells and 9,691
registers, against 78,295 cells and 9,688 registers from ``make synth`` of
the same tree. The three added registers are the three flops above, and
every other register keeps its name and its fate in synthesis. The cell
difference is again no measure of the change.

The head insert adds one timing path. In the cycle after a pop of the same
group, the head that the links macro gives (the group pop loop's input) also
drives the data of the links write for *e*. The patch takes this data from
``row.head`` of ``wqm_group``, the port lane's P2 row, which is the same net
that feeds the head field of the port lane's P3 group row. Each bit of that
net carries one more sink (the data multiplexer of the links write for *e*),
so in the layout the new sink is connected to the branch that feeds the P3
row's head field, or behind a buffer, and the branch toward the links macro
address keeps its load. The
path ends at a write-buffer register and not at a macro address, so the
group pop loop keeps its end points. The ECO run reports the loop's slack at
the slow corner before and after the change.
