Scan swap and hold on the scan inputs
=====================================

Swap
----

The first scan swap asked odb to change each DFFHQNx1 into SDFHx1 in place
(``swapMaster``). It refused every flop, because the scan flop has two pins
more than the plain one.

The swap script now records the flop's name and nets, removes it, and makes
an SDFH of the same drive and flavour under the same name, with D, CLK and QN
on the old nets and SE on ``scan_en``. SDFH gives QN as the inverse of D, as
DFFHQN does, so the function is unchanged, and a chain inverts at every flop.
Run 1 swapped all 9,554 registers, and the stitch after the first global
placement made the eight chains::

   scan swap: 9554 flops now scan flops, their enables on scan_en
   scan stitch: chain 0 on clk, 1352 flops
   ...
   scan stitch: chain 6 on clk, 1353 flops
   scan stitch: chain 7 on reg_clk, 87 flops

Hold
----

The flow's SDC holds ``scan_en`` at 0, but SDFH has a hold check on SI that
no condition turns off, so every chain link, a QN wired straight to the next
SI, is timed for hold in the functional mode too. After the clock tree of
run 1, hold repair with a margin of 20 ps found 8,215 endpoints short of hold
and stopped at its limit of 13,495 buffers, after 13,493.

Of the pins at the end of those buffer chains, 7,699 were SI pins and 296 D
pins. At the fast corner the SI hold time of SDFH is up to 12 ps and its
clock-to-QN 27 to 30 ps, so 8 ps of uncertainty, a 20 ps margin and any skew
against the link left nearly every link a buffer or two short.

Run 2 took the margin down to 10 ps, which still covers the 4 to 6 ps by which
sign-off reads hold worse than the flow on ASAP7. Run 3 also read the
constraints again once the tree was built, as the port budgets need, and ran
timing repair only then, after the clocks were propagated: 3,974 endpoints
took 4,650 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Clock skew (clk)
     - Hold endpoints after the tree
     - Hold buffers, tree and global route
     - Hold after global route
   * - 1
     - 20 ps
     - 14.6 ps
     - 8,215
     - 13,493 and 3,418
     - +7.8 ps
   * - 2
     - 10 ps
     - 87.4 ps
     - 4,008
     - 9,190 and 3,469
     - +2.2 ps
   * - 3
     - 10 ps, repair after the constraints are read again
     - 87.4 ps
     - 3,974
     - 4,652 and 1,898
     - +2.8 ps

Open
----

The 6,550 hold buffers of run 3, some 570 um2, are still half of the area
that the plan gives to everything added after synthesis. The skew of ``clk``
was 15 ps in run 1 and 87 ps in runs 2 and 3, whose floorplans differ from
run 1 only by the gap between the stacked flow-table macros and a die
0.54 um smaller, and 3,635 of the buffer chains of run 2 ended on SI pins. The clock-tree stage has to take this
up: ordering each chain by clock leaf, hold cells in place of buffer chains,
and the SRAM clock pins on the register tree. None of this is judged at
placement, where the clocks are ideal and hold reads +0.6 ps.
