SRAM clock pins on the clock tree
=================================

The core clock reaches 8,615 registers, 232 clock gates and the clock pins
of the 20 SRAMs. Every SRAM path of the three single-cycle loops starts and
ends at an SRAM clock pin, so the SRAMs must be clocked with each other and
with the registers around them.

Run 4: the tree builder with the SRAMs as sinks
-----------------------------------------------

Run 4 built the tree on the RTL after its first restructuring, with the
SRAM clock pins left on the clock net. The tree builder gave each SRAM a
leaf buffer of its own (``clknet_leaf_116_clk`` and so on, each driving one
SRAM and no register) and balanced these leaves with the register leaves.
At the slow corner, by placement estimates, the registers were clocked at
272 to 303 ps and the SRAMs at 275 to 301 ps. Setup closed in the repair
after the tree, at +31 ps.

Run 5: SRAM pins taken off before the tree
------------------------------------------

Run 5 tried the other method: the SRAM clock pins were taken off the clock
net before the tree was built, and each SRAM was then given a buffer of the
same cell as the register leaf nearest its clock pin, driven from that
leaf's own input net and placed beside the pin. The macros of the
south-east quarter stand 60 to 100 um from the nearest register leaf, so
the new buffers hung on nets of very different levels::

   u_group.u_table_bank3.u_macro/clk   410.0 ps (launch)
   u_group.u_table_bank7.u_macro/clk   241.9 ps (capture)
   -63.3   slack (VIOLATED)  u_group.u_table_bank7.u_macro/addr_in[7]

The group-pop loop runs from one group-table macro to another, and lost the
whole difference. Run 5 also had its scan chains ordered by clock leaf (see
the record on scan order and hold), so its hold buffers do not compare with
those of run 4.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock pins
     - Registers, slow corner
     - SRAMs, slow corner
     - Setup after the tree
     - Hold buffers after the tree
   * - 4
     - sinks of the tree builder
     - 272 to 303 ps
     - 275 to 301 ps
     - +31 ps
     - 4,197
   * - 5
     - taken off, then hung beside the nearest leaf
     - 298 to 353 ps
     - 246 to 393 ps
     - -63 ps
     - 2,802

Decision
--------

The SRAM clock pins stay on the clock net, and the tree builder balances
them as sinks. The clock report of each run lists every SRAM's insertion
delay against the register mean at both corners, so a tree that puts them
on a branch of their own shows there. On run 9, with sign-off's extraction,
the SRAMs lay within -5.3 to +8.5 ps of the register mean at the slow corner
and -7.9 to +5.5 ps at the fast corner, inside the skew of the registers
(18.2 and 12.7 ps). The tree is bounded with
``-max_skew 30`` (2.4% of the period). Clock wires are estimated as M5 for
the build, and the nets that drive only the tree itself get the
``clock_trunk`` rule (twice the width and spacing on M4 to M7), about 400
nets. The leaf nets keep the default rule, because their pins lie on M1.
