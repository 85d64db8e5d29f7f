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
   * - SI of a scan flop
     - 3,272
     - 578
   * - D of a scan flop
     - 287
     - 461
   * - Output port buffer
     - 10
     - 15
   * - Other cells
     - 1
     - 13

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
by the cell that drives their clock pin, the groups go up the west half of
the chain's slice and back down the east half by their centres, and the
flops of one group follow each other by nearest neighbour. Links within a
group then need no buffer, and only the links between two leaves are left
to hold repair. The rule that no chain ends on a synchronizer's first stage
is kept. The buffers that placement had put on the old links (85 to 145 a
run) are removed.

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
     - Worst hold, sign-off, fast corner
   * - 4
     - by place
     - 3,512
     - 4,197 and not routed
     - not run
   * - 6
     - by clock leaf
     - 639
     - 994 and 695
     - +5.5 ps
   * - 7
     - by clock leaf
     - 651
     - 973 and 614
     - +7.6 ps

Open
----

About 580 links between two leaves still take a buffer. Ordering the leaves
of a chain by latency as well as by place, so that each link runs from a
later leaf to an earlier one, could save most of them, at the cost of longer
chain wires. This was not tried.
