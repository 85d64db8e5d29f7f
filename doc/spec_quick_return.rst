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
at the same stages as the tail insert of a deschedule. It differs only in
which links row it writes and which fields of the group row change. *K* is
the stored class of *g*.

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
     - group row *g* into the group write buffer
     - group row *g* into the group write buffer

Into an empty group the head insert and the tail insert are the same
operation. Into a group that holds entries the tail insert writes the
group-next field of the old tail *t*, and the head insert that of *e*. The
other links fields of *e* (flow next, successor group and successor atomic)
keep their values, because the field is a partial write that the links write
buffer completes from the macro, as it does for the old tail's row. Each
insert writes one links row and one group row, so the limits of the write
buffers are unchanged. Rule 2 of the bank rule can fire in different cycles
than in the base, because the links write goes to bank *e*\ [1:0] rather than
*t*\ [1:0], and the order of retirement under Write buffers applies as
written.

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
the two give one after the other in issue order. None of these cases stalls.
Two operations never share a stage. An operation in P2 meets the one issued a
cycle before it in P3, where the group row passes by the direct path, and
operations issued further apart meet through the group write buffer with the
same outcome.

In the table, *g* = [*a*, ..., *z*] lists the group from head to tail, *e*
and *e2* are returned by quick-return deschedules, and *x* is appended by
add-work, a tail deschedule or a join completion.

.. list-table::
   :header-rows: 1

   * - Older operation
     - Younger operation on *g*
     - *g* after both
     - How the younger sees the older
   * - get-work pops *a* from [*a*, *b*, ..., *z*]
     - quick-return deschedule of *e*
     - [*e*, *b*, ..., *z*]
     - issued in the cycle after the get-work, the deschedule takes head *b*
       straight from the links macro output of *a* and writes it as the
       group-next field of *e*
   * - get-work pops the only entry *a*
     - quick-return deschedule of *e*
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
   * - append of *x* to [*a*, ..., *z*] or to an empty group
     - quick-return deschedule of *e*
     - [*e*, *a*, ..., *z*, *x*], or [*e*, *x*]
     - the row carries the tail and head that the append left
   * - quick-return deschedule of *e* into [*a*, ..., *z*] or into an empty
       group
     - append of *x*
     - [*e*, *a*, ..., *z*, *x*], or [*e*, *x*] with the group-next field of
       *e* set to *x*
     - as above
   * - quick-return deschedule of *e*
     - quick-return deschedule of *e2*
     - [*e2*, *e*, *a*, ..., *z*]
     - as above
   * - quick-return deschedule of *e* into an empty group
     - CLASS write of *g*
     - *g* holds *e* and is listed, so a write of another class moves it
     - as for a tail insert
   * - CLASS write of *g*, with or without a move
     - quick-return deschedule of *e*
     - *e* at the head; an empty *g* joins the ready list of its new class
     - the row carries the new class; no deschedule issues while the move
       runs

An append and a head insert of two different entries give the same group
list in either order. Where a join completion and a quick-return deschedule
of one group meet, the group list therefore does not depend on which of them
issues first. Only the place of *g* on its ready list can, when *g* was
empty, and that order is free as for any completion. A get-work that issues
between them returns *e* if the deschedule issued first, and otherwise the
head that the completion left, so the rule of the interface chapter for a
get-work and a completion stands.

A get-work that picks *g* in the same cycle as a head insert into *g* is
impossible, because one operation issues per cycle. A class move step never
meets a head insert, because only move steps issue while a move runs.

Resets
~~~~~~

A core reset clears QUICK, the group lists and every operation in flight, so
a head insert cut by the reset leaves no trace. After initialization the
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
   * - ``wqm_pkg``
     - operation field ``quick``, placed above the other fields so that the
       existing bits of the pipeline registers keep their positions
   * - ``wqm_issue``
     - ``quick`` of a deschedule set from the request's bit and QUICK at
       issue
   * - ``wqm_group``
     - head insert in P2, with the links row and data of the group-next
       write taken from the entry and the row's head

A deschedule carries no tag, so the quick bit travels in tag bit 0 from the
port register on, and the two-entry buffer keeps its width. The pins of the
tag-switch port, ``ts_req_quick`` included, go straight into port flops, as
every core-fabric port requires, so the input path and its budget of
1,250 - 650 - 40 = 560 ps are the same as in the base. The multiplexer sits
between the port registers and the buffer slots and issue, in a path that
starts at a flop.

The revision adds three flops: the port flop of ``ts_req_quick``, QUICK and
the ``quick`` field of the P2 operation register. The port flop sits on the
ungated ``clk`` with the other tag-switch port registers, QUICK with the
csr's access registers, and the P2 field with the rest of that register, so
all three join clock leaves and scan chains that exist in the base. The
``quick`` field of the P3 operation register has no load and is removed by
synthesis. The added logic is 20 two-input multiplexers for the row and data
of the group-next write, the head and tail selects of the group row, the
multiplexer after the port register, one gate at issue, and the write
enable and read bit of QUICK, about 30 gates in all.

Synthesis of the patched copy (``make eco-synth``, in ``build/eco/synth``)
gives 50,271 cells and 8,735 registers, against 50,343 cells and 8,732
registers for the base (``make synth``), both from the RTL of commit
``fd02308``. The three new registers are the three flops above
(``u_ts_port.g_quick.capture_quick``, ``u_csr.quick_enable`` and
``u_issue.p2_op[64]``), and every other register keeps its name. The
difference in cells comes mostly from synthesis mapping the whole block
anew for a changed text, so it is no measure of the change. The patched
netlist is proved equivalent to the patched RTL by the same check as the
base netlist.

The head insert adds one timing path. In the cycle after a pop of the same
group, the head that the links macro gives (the group pop loop's input) also
drives the data of the links write for *e*. The patch takes this data from
``row.head`` of ``wqm_group``, the same net that feeds the head field of the
P3 group row. Each bit of that net carries one more sink (the data
multiplexer of the links write for *e*), so in the layout the new sink is
connected to the branch that feeds the P3 row's head field, or behind a
buffer, and the branch toward the links macro address keeps its load. The
path ends at a write-buffer register and not at a macro address, so the
group pop loop keeps its end points. The ECO run reports the loop's slack at
the slow corner before and after the change.
