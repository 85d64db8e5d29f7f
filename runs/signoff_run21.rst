Sign-off of both revisions with the repaired RTL, commit df97003 (run 21)
=========================================================================

Two defects of release 1.0 were found at the ports (design review cases D1
and D2). A tag-switch request sent before its context's previous response
or grant waited at issue, was judged on the context's old flow, pre-read its
new flow *J* under bank rule 3, and at issue took *J* from the held row
although it no longer left a flow in *J*'s bank. *J*'s bank then fell out of
rule 5, a leave completion of *J* issued beside it, and the completion's P2
write of row *J* landed over the switch's new tail. With more than 32
classes a MASK write cleared classes 32 and up. Commit 26152b0 uses a held
row only for a candidate that is still a same-bank switch at issue, in both
lanes, and adds MASK_HIGH. The RTL of both revisions changed, so both were
laid out again from synthesis rather than mended by a metal ECO.

The new cases were first run on the RTL of release 1.0 with the bench of
commit df97003 (Verilator, seed 1). Every one fails there and passes on the
repaired RTL::

   +test=directed +early +form=1 +switch_type=atomic
   BENCH FAIL switch to atomic work sent before its get-work response: context 7 has 0 of its 1 switch grants, and a release that it sends afterwards is discarded (cycle 932)
   +test=directed +early +form=1 +switch_type=ordered
   BENCH FAIL switch to ordered work sent before its get-work response: FREE reads 1023 once every entry is released, expected 1024 (cycle 1455)
   +test=directed +early +form=2 +switch_type=atomic
   BENCH FAIL switch to atomic work sent before the previous switch's grant: context 7 has 1 of its 2 switch grants, and a release that it sends afterwards is discarded (cycle 926)
   +test=directed +early +form=2 +switch_type=ordered
   BENCH FAIL switch to ordered work sent before the previous switch's grant: FREE reads 1023 once every entry is released, expected 1024 (cycle 1391)

and, built at 40 classes (``+define+WQM_TB_CLASSES=40``)::

   +test=classes40
   BENCH FAIL get-work response to context 3: status 1 descriptor 00000000000000000000000000000000, expected status 0 descriptor 00000136000000005106323d2e000001 (cycle 875)
   +test=registers
   BENCH FAIL MASK_HIGH after reset: register 0140 reads 00000000, expected 000000ff (cycle 4471)
   +test=random +seed=2
   BENCH FAIL get-work response to context 41: status 0 descriptor 000000081ba0059ea4f8ec66940001f7, expected status 0 descriptor 000000887f2fc4191a99edcbe5000212 (cycle 9047)

On the repaired RTL the twelve runs pass, the workload matches the
committed port trace cycle for cycle, and the three 40-class runs pass.

The run
-------

``make signoff TOOL_THREADS=4 SIGNOFF_FLAGS="--record -j 4"`` rebuilt both
levels from a clean checkout of commit df97003 into an empty build folder:
the base from synthesis to GDS, the quick-return revision by the ECO stage
on the base's routed database, then both sign-off runs side by side and the
project's own scripts after each. Both ran with ``--record``, since the
layouts are new and their figures replace those of runs 17 and 19 in
``runs/signoff.csv`` (commit 2d4b35f). The whole run took 1 h 48 min.

::

   SIGNOFF PASS wqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision's goals and its frozen layout::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 736 s

with ``eco_cells_changed`` 215 (at most 300). The ECO stage's patch is 123
gates and 3 registers (126 cells), proved equal to the patched synthesis in
its second round. Setup repair added 94 buffers and removed 7, and hold
repair added 2, so 215 cells were added and none moved. The swept-gate list
of the frozen table (145 gates) was written again from this ECO stage
(commit df97003), and ``make eco-frozen-check`` passed before the sign-off
run. The ECO added 169 cells on the old base. The patch is 2 gates larger,
and the repair needs 45 more buffers, because the new placement leaves the
patched end points less slack before the ECO.

Own scripts, base and revision: scan shift 8 of 8 chains (base 1,371 or
1,372 flops in chains 0 to 6 and 87 in chain 7; the revision's chains 0, 3
and 6 one flop longer), reset check 8 of 8 outputs known in all 400 cycles,
clock report 6 of 6. ``make eco-eqcheck`` proves the revision's routed
netlist equivalent to the patched RTL (scan enable at 0, from reset).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.0), base
     - Run 21, base
     - Run 19, revision
     - Run 21, revision
   * - Cells after synthesis (sign-off count)
     - 78,275
     - 77,844
     - 77,511
     - 78,399
   * - Cell area, um2
     - 12,629.2
     - 12,618.7
     - 12,633.5
     - 12,626.1
   * - Setup WNS ``func``, SS / TT / FF, ps
     - +43.1 / +306.4 / +368.9
     - +45.0 / +248.8 / +327.4
     - +42.6 / +294.9 / +368.6
     - +45.0 / +247.7 / +326.7
   * - Setup WNS ``shift``, SS, ps
     - +1,075.6
     - +1,079.5
     - +1,075.6
     - +1,079.5
   * - Hold WNS, FF / TT / SS, ps
     - +9.8 / +16.3 / +26.4
     - +7.8 / +17.8 / +32.7
     - +10.0 / +15.0 / +26.1
     - +6.5 / +16.8 / +31.0
   * - ``clk`` skew over registers and macros, FF / SS, ps
     - 27.3 / 44.7
     - 23.4 / 38.0
     - 27.4 / 45.1
     - 24.4 / 39.4
   * - Static IR drop, VDD / VSS
     - 1.90% / 1.45%
     - 1.90% / 1.45%
     - 1.90% / 1.45%
     - 1.90% / 1.45%
   * - Power on the workload, mW
     - 84.02
     - 84.13
     - 84.04
     - 84.16
   * - Wire length, um
     - 1,032,180
     - 1,035,573
     - 1,036,200
     - 1,039,940
   * - DRC markers judged, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
   * - Cells added by the ECO (goal at most 300)
     -
     -
     - 169
     - 215
   * - Bench, coverage, mutants
     - 12 of 12, 100% / 100%, 27 of 30 and 18 of 20
     - 12 of 12, 100% / 100%, 28 of 30 and 19 of 20
     - 12 of 12, 100% / 100%, 27 of 30 and 18 of 20
     - 12 of 12, 100% / 100%, 28 of 30 and 19 of 20
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - RTL simulation time of the twelve runs (``rtl_simulation_s``)
     -
     - 30.6 s
     -
     - 31.0 s

Run 19's coverage and mutant figures are with the bench before commit
d55ee92. The mutant survivors are the same three as before (5, 16 and 103).
The slacks at TT and FF fell by about 40 to 60 ps against run 19 and the
SS slack rose by 2 ps. The new placement's worst paths differ, and the
repair works to the SS corner, so only the SS figure is held. Every slack
that the limits bound is positive.

The DRC deck ran on 116 of the die's 576 windows, as the command samples
them, and 72,521 (base) and 72,797 (revision) markers lie in the 15 rules
that stock blocks break too, which are not judged. SRAM paths are estimates
from typical-only views.

SHA-256 of the results, for later runs to compare with. The DEF files of
the base and of the revision equal those of the trial build of the same
RTL made with the same thread count before this run. The GDS files differ
from that build in their bytes:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - base ``6_final.def``
     - ``dffad3cbd6228cf2afdb005ffcbce746c5203f44cf2375d5534e88c1f931e5d3``
   * - base ``6_final.gds``
     - ``c7eb4e3a34fc00f512509d9a9874dcf607cb76454ac3f5ff49895aed8b4e8489``
   * - base ``6_final.v``
     - ``ee8dfa6a54da4abfa72fc79e69b434359fe07e2e73a3247186008f8bed4fe348``
   * - ECO ``6_final.def``
     - ``69e312d0c0baba0e5630d35d39d7ea4e44b9fd31dcc853dd45ec7714975bb5db``
   * - ECO ``6_final.gds``
     - ``fe3b6458e56cfbdda810b23530bb89afd7897d34dc7fdc6aa0737b7777457ab2``
   * - ECO ``6_final.v``
     - ``252220bdcbff70daf4fcbe3d8c0bcd14b3eee3de554a8432f17840461170bc04``

Not checked by this run: the release bars (``--release``), which need the
record that it wrote; antenna rules, which the kit does not have; and the
hand-off views, which ``make handoff`` wrote from the trial build's
identical DEF (run handoff-21).
