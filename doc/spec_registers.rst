Register port and resets
------------------------

The register port is split between two units. ``wqm_reg_bridge`` runs on
``reg_clk``, takes each access from the port and holds it. ``wqm_csr`` runs
on ``clk``, serves the access and holds ID, STATUS, CONTROL and the counters.
The masks stay in the context table, and the group classes stay in the group
table, which a CLASS access reaches through the pipeline. Between the two
units a second four-phase handshake crosses the clock boundary. The request
and the acknowledge each pass through a two-flop synchronizer
(``wqm_sync``), and the access and the read data cross as held data that is
sampled only after the synchronized edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven by
     - Width
     - Rule
   * - ``bridge_req``
     - ``reg_clk`` flop
     - 1
     - request, synchronized in ``wqm_csr``
   * - ``bridge_write``, ``bridge_addr``, ``bridge_wdata``
     - ``reg_clk`` flops
     - 1, 16, 32
     - loaded when the bridge takes an access, stable while the core can see
       the request
   * - ``core_ack``
     - ``clk`` flop
     - 1
     - acknowledge, synchronized in ``wqm_reg_bridge``
   * - ``core_rdata``
     - ``clk`` flops without reset
     - 32
     - loaded only while an access is served, before ``core_ack`` rises

Handshake
~~~~~~~~~

An access runs through these steps.

#. At a ``reg_clk`` edge at which ``reg_req`` is high, ``reg_ack`` is low,
   ``bridge_req`` is low and the synchronized ``core_ack`` is low, the bridge
   takes the access. It registers ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` and raises ``bridge_req``.
#. The synchronized request rises in the core two or three ``clk`` cycles
   later. On the first cycle at which it is high, ``init_done`` is 1 and
   ``core_ack`` is low, the csr copies the write flag, address and data into
   its own registers. From then on the access no longer depends on the
   bridge.
#. In the next cycle the csr decodes the address. A read of ID, STATUS,
   CONTROL, a counter, MASK, MASK_HIGH or an unused address loads
   ``core_rdata``. A MASK or MASK_HIGH write gives a one-cycle
   ``mask_write`` to the context table, and a CONTROL
   write with bit 1 set copies the counters. A CLASS access raises
   ``class_op_valid``, holds it until ``class_op_taken``, and finishes at
   ``class_op_done``, whose ``class_op_read_data`` a read loads into
   ``core_rdata``. ``class_op_done`` rises in the cycle after the
   operation's P2, or, for a write that moves a group between ready lists,
   in the cycle after the P2 of the step that ends the move. A CLASS write
   of ``NUM_CLASSES`` or more finishes at once without a pipeline
   operation.
#. The cycle after the access finishes, ``core_ack`` rises.
#. At the edge at which the synchronized acknowledge is first high, the
   bridge copies ``core_rdata`` to ``reg_rdata`` (reads only) and raises
   ``reg_ack``.
#. The requester lowers ``reg_req``. At the next edge the bridge lowers
   ``bridge_req``.
#. The csr sees the request fall and lowers ``core_ack``.
#. The bridge sees the synchronized acknowledge fall and lowers ``reg_ack``.

The bridge lowers ``bridge_req`` only once ``reg_ack`` is high. A requester
that lowers ``reg_req`` before the acknowledge still has its access done
once, and then sees ``reg_ack`` rise and fall.

With ``clk`` at 1.25 ns and ``reg_clk`` at 10 ns the timing is fixed by the
synchronizers.

.. list-table::
   :header-rows: 1

   * - Event
     - ``reg_clk`` edges after the edge that takes the access
   * - ``reg_ack`` rises, register, MASK and MASK_HIGH accesses
     - 3
   * - ``reg_ack`` rises, CLASS accesses
     - 3, or up to 5 when the operation waits for a completion in its lane
       (at most 11 ``clk`` cycles), and more while a write buffer is above
       its limit or the write moves a group
   * - ``reg_ack`` falls, with ``reg_req`` lowered right after ``reg_ack``
       rose
     - 7 (4 after ``reg_ack`` rose)
   * - next access taken
     - 8, so one access takes 80 ns at best

Crossing
~~~~~~~~

The write flag, address and data change only at the edge at which the bridge
takes an access, together with the rise of ``bridge_req``. The csr copies them
at least two ``clk`` cycles later. After ``bridge_req`` falls the core can
still see the request for up to three ``clk`` cycles (3.75 ns). A
register-port reset therefore clears these registers one ``reg_clk`` cycle
after it has lowered ``bridge_req``, and never at the same edge. This relies
on three ``clk`` cycles being shorter than one ``reg_clk`` cycle, which holds
in the functional mode. In the shift mode both clocks run at 10 ns, but the
register port is not used then.

``core_rdata`` is loaded only between the start of an access and the rise of
``core_ack``, and it has no reset. The bridge samples it once the synchronized
acknowledge is high, when it has been stable for at least one ``reg_clk``
cycle. A core reset does not change it, so data that the core has already
handed over cannot be cleared or caught while changing.

Neither synchronizer of the handshake has a reset (its ``reset`` input is tied
to 0). The csr ignores the request during a core reset and initialization, so
its synchronizer needs none. The bridge's acknowledge synchronizer has to
follow ``core_ack`` through a register-port reset, so that a new access
waits until the core has dropped the acknowledge of the old one.

The csr keeps a flag that is set when the request falls during an access.
An access whose request fell is finished but not acknowledged, even if the
bridge has already raised the next request by then. The next request is then
served as a new access. Without the flag, a CLASS access held up in the
pipeline across a register-port reset would acknowledge the next access with
its own result.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` each pass through a ``wqm_reset_sync``: two flops
without reset that carry the active-low level, with ``reset`` the inverse of
the second. While its clock runs, a reset asserts at the second edge after
the port falls and releases at the second edge after it rises. Every other
flop of these units has a synchronous reset, except the synchronizer stages
and ``core_rdata``. As a result, ``reg_ack`` is low from the third ``reg_clk``
edge after ``reg_rst_n`` falls. If an access is close to its acknowledge when
``reg_rst_n`` falls, ``reg_ack`` can still rise at one of the first two edges.

The table gives the outcome when one reset cuts an access, by the phase that
the port is in when the reset asserts. A phase is named by the levels of
``reg_req`` and ``reg_ack``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core reset
     - Register-port reset
   * - 1, ``reg_req`` high, ``reg_ack`` low
     - If the bridge has already seen the acknowledge, the access goes on as
       in phase 2. Otherwise the csr serves the request after
       initialization. A write that the core had done before the reset is
       then done twice, and since the reset has undone a mask or class write
       in between, the repeated write is the one that stays. A read then
       returns data read after initialization.
     - ``bridge_req`` falls and ``reg_ack`` stays low. The core has started
       the access unless it was in reset or initializing, because the request
       is up for at least one ``reg_clk`` cycle. A started access is finished
       without an acknowledge, and one not started is dropped.
   * - 2, ``reg_req`` high, ``reg_ack`` high
     - ``reg_ack`` and ``reg_rdata`` hold. If the request is still up when
       initialization ends, the csr serves the access again. Its acknowledge
       and read data are not passed on, so a write is done twice and a read
       keeps the data first returned. Otherwise the handshake closes as usual
       when ``reg_req`` falls.
     - ``reg_ack`` falls. The access stays done.
   * - 3, ``reg_req`` low, ``reg_ack`` high
     - ``core_ack`` falls with the reset, so ``reg_ack`` falls and the
       handshake ends. The access is done once.
     - ``reg_ack`` falls. The access is done once.
   * - 4, both low
     - An access raised during the reset or initialization is taken by the
       bridge and served after initialization.
     - An access raised while the reset is asserted is taken at the third
       ``reg_clk`` edge after ``reg_rst_n`` rises.

A CLASS operation that the pipeline has taken is completed by it, unless a
core reset clears the pipeline first. A core reset also clears the counters
and their copies. A register-port reset leaves the core and the other ports
untouched.

Counters
~~~~~~~~

Each counter is a 32-bit register behind its own ``wqm_clock_gate``. Its
gate is enabled by the counter's event or by ``core_reset``, because the
synchronous reset needs a clock edge. The copies that a snapshot loads share
one gate, enabled by the snapshot or by ``core_reset``. The copies are
cleared by a core reset, so every counter reads 0 until the first snapshot
after it.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Added each ``clk`` cycle
   * - 0x0010
     - CYCLES
     - 1 while ``init_done`` is high
   * - 0x0011
     - ISSUED
     - number of bits set in ``event_issued[1:0]``, one for each lane
   * - 0x0012
     - CONFLICTS
     - ``event_conflict``
   * - 0x0013
     - ADDS
     - ``event_add``
   * - 0x0014
     - GETS
     - ``event_get``
   * - 0x0015
     - EMPTY
     - ``event_empty``
   * - 0x0016
     - REFUSED
     - number of bits set in ``event_refused[3:0]``
   * - 0x0017
     - SWITCHES
     - ``event_switch``
   * - 0x0018
     - DESCHEDULES
     - ``event_deschedule``
   * - 0x0019
     - RELEASES
     - ``event_release``
   * - 0x001A
     - COMPLETIONS
     - ``event_completion``
   * - 0x001B
     - FREE
     - none, the copy holds ``free_count`` at the snapshot

A snapshot copies the counter values from before the cycle in which it is
taken, so events of that cycle show at the next snapshot.

A context's mask of ``NUM_CLASSES`` bits is one row of flops in the
context table, written whole. MASK holds classes 31:0 and MASK_HIGH the
classes from 32 up, so the csr forms the written row from the written word
and the context's row as read in the same cycle, and a write of one word
leaves the other word's classes as they were. With ``NUM_CLASSES`` of 32 or
fewer, MASK_HIGH reads 0 and a write to it gives no ``mask_write``.

Clock gates
~~~~~~~~~~~

``wqm_clock_gate`` contains only the library's integrated clock gate,
``ICGx1_ASAP7_75t_L``. Its enable latch is transparent while ``clk`` is low
and holds ``enable`` or ``test_enable``, so the gated clock gives whole
pulses. ``test_enable`` is connected to ``scan_en``, so that every gated
flop shifts in the shift mode. The simulation model of the cell is
``tb/models/ICGx1_ASAP7_75t_L.v``.

Each gate opens only in a cycle in which its storage loads: a row that is
written, a word of flags with a bit that changes, a counter that counts, or
a row that a core reset clears. The gate of CYCLES is the one that is open
in every cycle. Every other gate is therefore closed while the core is
idle, that is, in a cycle with no request offered on any port, no register
access in progress, neither reset asserted, and nothing left in the
pipeline: no operation, completion or class move still to issue, no
response or grant still owed, and the write buffers, the grant backlog and
the completion queue empty.

Unit testbenches
~~~~~~~~~~~~~~~~

Two testbenches in ``tb/unit/`` run in Verilator and in the four-state
simulator. ``wqm_cells_tb`` checks the synchronizer delay with and without
its reset, the reset synchronizer's two-edge assertion and release, and that
the gated clock follows the latched enable with whole pulses. ``wqm_regs_tb``
connects both reset synchronizers, the bridge and the csr to a stub of the
pipeline, with ``reg_clk`` drifting against ``clk``. It checks every
register, the counters and snapshots against a model while events arrive
at random, and the rules of the handshake and the crossing in every cycle.
It cuts MASK reads and writes with each reset alone in each phase (phase 1
both before and after the core has done the access), and cuts a stalled CLASS
write with each reset. It raises an access in the first cycle after each
reset ends and in the first cycle after initialization. The stub takes
CLASS operations after 0 to 3 cycles, and after 150 cycles in the stalled
case. It is not the pipeline of the block, whose own behaviour is checked by
the top-level testbench.
