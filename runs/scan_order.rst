Scan order and hold after the tree
==================================

The scan chains are stitched by place after the first global placement,
before the clock tree exists. Each link joins a QN straight to the next SI,
with no logic between, so its hold slack is the clock-to-QN of the launching
flop less the SI hold time, the 8 ps of hold uncertainty and the skew
between the two flops. At the fast corner, on run 7, a link between two
flops of one leaf reads about 35 ps of clock-to-QN (the QN also drives the
flop's own logic) against 6 ps of hold and the uncertainty, so 18 to 28 ps
of slack. A link to a flop whose leaf is clocked 10 to 20 ps later than the
launching one falls under the 10 ps margin of the flow.

Cause
-----

On run 4, with chains ordered by place alone, hold repair after the tree
found 3,512 endpoints short of the margin and put in 4,197 buffers. The
chains of buffers ended as follows:

.. list-table::
   :header-rows: 1

   * - End of the buffer chain
     - Run 4, after the tree
     - Run 7, final
     - Run 9, final
   * - SI of a scan flop
     - 3,272
     - 578
     - 109
   * - D of a scan flop
     - 287
     - 461
     - 560
   * - Output port buffer
     - 10
     - 15
     - 22
   * - Other cells
     - 1
     - 13
     - 3

No chain ended on an SRAM input. The worst hold slack at an SRAM pin before
repair was +23 ps at the fast corner, because every SRAM input is driven
through the write buffers or the bypass multiplexers, two gates or more
from its register.

Almost all D endpoints are the capture and skid registers of the request
ports (``capture_data`` and ``slot0``/``slot1`` of the add-work, packet-input
and tag-switch ports, and the register bridge). Their inputs have a hold
budget of 0 ps against the mean clock arrival and pass through only the
input buffer, so they need the buffers.

Fix
---

After the tree, ``flow/scan_restitch.tcl`` orders each chain again. A chain
keeps its flops, its scan input and its scan output. Its flops are grouped
by the cell that drives their clock pin, and the flops of one group follow
each other by nearest neighbour. Links within a group then need no buffer,
and only the links between two leaves are left to hold repair. The rule
that no chain ends on a synchronizer's first stage is kept. The buffers that
placement had put on the old links (57 to 145 a run) are removed.

Runs 6 to 8 took the groups of a chain up the west half of its slice and
back down the east half, by their centres. That left about 580 links
between leaves that still needed a buffer, many more than the skew between
leaves explains. A link between two leaves also pays for the derates on
the part of the tree that they do not share (5% each way on about 150 ps
at the fast corner), and two leaves that stand side by side can hang on
branches that part at the root. From run 9 on, the groups follow the order
of a depth-first walk down the clock tree, with the loads of each net taken
by place, so that neighbouring leaves in a chain share most of their way
from the clock port. On the same netlist and placement this cut the hold
buffers by 30% and the setup slack grew, for 0.9% more wire.

The margin stays at 10 ps. On run 6, the worst hold slack that sign-off
read was +5.5 ps at the fast corner, on an input port path
(``aw_data[77]`` to ``u_aw_ingress.u_port.capture_data[77]``), where the
flow had aimed at 10 ps. A margin of 5 ps would leave about nothing there.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Hold endpoints after the tree
     - Hold buffers, tree and global route
     - Setup WNS after global route
     - Worst hold, extracted
   * - 4
     - by place
     - 3,512
     - 4,197 and not routed
     - not routed
     - not routed
   * - 6
     - leaves by place
     - 639
     - 994 and 695
     - +10.2 ps
     - +5.5 ps (sign-off)
   * - 7
     - leaves by place
     - 651
     - 973 and 614
     - +23.7 ps
     - +7.6 ps (sign-off)
   * - 8
     - leaves by place
     - not kept
     - 971 and 564
     - +29.0 ps
     - +4.6 ps (flow)
   * - 9
     - leaves in tree order
     - 373
     - 668 and 410
     - +51.2 ps
     - +5.3 ps (flow)

Runs 8 and 9 share their netlist and placement. The flow figures read the
extraction once for each corner, as sign-off does. On run 7 the flow read
+7.9 ps of hold where sign-off read +7.6 ps.
