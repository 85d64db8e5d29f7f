Sign-off of both revisions, commit 2526a6d (run 19, release 1.0)
=================================================================

``make signoff TOOL_THREADS=4 SIGNOFF_FLAGS="--release -j 4"
ECO_SIGNOFF_FLAGS="--record -j 4"`` rebuilt both levels from a clean
checkout of commit 2526a6d into an empty build folder: the base from
synthesis to GDS (about eight minutes), then, side by side, the sign-off
run of the base and the ECO stage on the base's routed database followed by
the sign-off run of the quick-return revision, and after each run the
project's own scripts. The base ran at the release bars (``--release``),
which compare its figures with ``runs/signoff.csv`` and allow nothing
pending; the revision ran with ``--record``, which wrote its figures into
``runs/signoff.csv`` in place of those of run 16 (the frozen RTL). The
sign-off runs took 3 h 18 min (base) and 3 h 4 min (revision), most of it in
the constraint audit, which ran slower than in run 17 with the two runs
side by side.

Both layouts are byte for byte those made before: the base's DEF and
netlist are those of run 17 (and of lane-11), the revision's those of run
eco-10.

The verdicts::

   SIGNOFF PASS wqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's run is a release run (``"release": true`` in its report), and
its record check compares every recorded figure with run 17's::

   PASS  record       24 of 24 items passed, 0 s

The revision's goals, including the ECO's own, and its frozen layout::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 652 s

with ``eco_cells_changed`` 169 (at most 300), both port rates at 1000 (at
least 1000) and ``die_area_um2`` 56,711 (at most 56,711). The frozen check
finds no change to pins, pin order, outline, clock tree, placement or the
V7 to M9 grid beyond the three new flops on their clock leaves and the 126
swept gates that the configuration lists.

The revision has not had a run at the release bars: ``signoff run
signoff/wqm_eco.toml --release`` needs the record that this run wrote, and
takes about three hours.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wqm`` (base)
     - ``wqm_eco`` (quick return)
   * - cells at synthesis by the sign-off count, registers
     - 78,275, 9,688
     - 77,511, 9,691
   * - cells added, moved, removed by the ECO
     - none
     - 169, 0, 126 (601 nets routed again by the sign-off count)
   * - placed cells with fill and taps, cell area
     - 95,829, 12,629 um2
     - 95,872, 12,633 um2
   * - setup, ``func``, SS, typical, FF
     - +43.1, +306.4, +368.9 ps
     - +42.6, +294.9, +368.6 ps
   * - setup, ``shift``, SS, typical, FF
     - +1,075.6, +1,130.5, +1,160.8 ps
     - +1,075.6, +1,130.5, +1,160.8 ps
   * - hold, both modes, FF, typical, SS
     - +9.8, +16.3, +26.4 ps
     - +10.0, +15.0, +26.1 ps
   * - clock skew at SS (sign-off), port-register skew at SS, clock slew at typical
     - 44.7 ps, 24.3 ps (at most 62.5), 26.1 ps (at most 60)
     - 45.1 ps, 24.4 ps (at most 62.5), 26.1 ps (at most 60)
   * - timed end points, exceptions, excepted end points
     - 42,000, 18, 340
     - 42,012, 18, 340
   * - static IR drop, VDD and VSS
     - 1.90% (13.3 mV), 1.45% (10.1 mV)
     - 1.90% (13.3 mV), 1.45% (10.1 mV)
   * - power on the sustained workload, of it in the SRAMs
     - 84.02 mW, 75.78 mW
     - 84.04 mW, 75.78 mW
   * - wire length, vias
     - 1,032,177 um, 1,258,711
     - 1,036,197 um, 1,262,350
   * - DRC, LVS, routing
     - 0 markers on the 116 windows drawn, pass, 0 violations
     - 0 markers on the 116 windows drawn, pass, 0 violations
   * - port operations, workload and atomic flows
     - 1000 and 1000; raw 950.4 and 971.9
     - 1000 and 1000; raw 950.4 and 971.9
   * - operations with completions, conflict cycles (workload)
     - 1,134.8, 229 in 5,480 cycles
     - 1,134.8, 229 in 5,480 cycles
   * - testbench runs, their time
     - 12 of 12, 58 s
     - 12 of 12 (with the revision's cases), 60 s
   * - coverage, mutants (all, control)
     - 100%/100%, 27 of 30, 18 of 20
     - 100%/100%, 27 of 30, 18 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24

Power and IR drop are estimates, since the SRAMs have only a typical
Liberty view and their power is that view's plus the configured 1.5 mW; so
are slacks at the SRAM pins. The bench note (runs over 40 s) stands for both
levels. The DRC deck ran on 116 of the die's 576 windows, as the command
draws them; 72,524 (base) and 72,816 (revision) markers in the 15 rules
that stock blocks break too are not judged by the command.

The mutant survivors are the same for both levels: 5 (the reserved
release decode of the tag-switch operation), 16 (macro read bit 57, which
only ``make bench``'s macro check catches), 23 (bit 31 of the group
buffer's stored data at lookup), and control 101 and 103.

Worst paths of the revision
---------------------------

From ``scripts/path_table.py`` on this run's reports of ``wqm_eco``. The
base's tables are those of run 17 (``signoff_run17.rst``), whose reports
this run repeats. The revision's worst setup path at SS runs from an entry
address of the group write buffer through the group row to the data of a
links-buffer entry, which is the write side of the group pop loop that the
patch feeds (+42.6 ps); the free-map find-first of the base follows at
+42.9 ps. The hold paths are the base's.

.. list-table:: Worst setup paths, func, SS, ``wqm_eco``
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Depth
     - Wire delay
   * - ``u_group.u_write_buffer.g_entry[14].entry_address[10]$_SDFFE_PP0P_``
     - ``u_entry.u_links_buffer.g_entry[4].entry_data[25]$_DFF_P_/D``
     - +42.6
     - 35
     - 5.4%
   * - ``u_entry.u_free_list.g_word[3].word[24]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[23].u_word_gate.u_cell/ENA``
     - +42.9
     - 36
     - 2.5%
   * - ``u_group.u_write_buffer.g_entry[14].entry_address[10]$_SDFFE_PP0P_``
     - ``u_entry.u_links_buffer.g_entry[4].entry_data[26]$_DFF_P_/D``
     - +43.0
     - 35
     - 5.3%

.. list-table:: Worst hold paths, func, FF, ``wqm_eco``
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``aw_data[87]``
     - ``u_aw_ingress.u_port.capture_data[87]$_DFF_P_/D``
     - +10.0
   * - ``aw_data[95]``
     - ``u_aw_ingress.u_port.capture_data[95]$_DFF_P_/D``
     - +10.6
   * - ``scan_in[0]``
     - ``u_csr.counter_copy[350]$_SDFF_PP0_/SI``
     - +12.9

At the SRAM pins (estimates) the revision reads setup +111.7, +294.9 and
+419.2 ps and hold +103.4, +56.3 and +29.2 ps at SS, typical and FF. At
typical the worst setup path of the revision is one from a group macro
output to a links-buffer entry (+294.9 ps).

Own scripts
-----------

After each sign-off run, ``make signoff`` ran the project's own scripts on
that level's layout. All passed.

.. list-table::
   :header-rows: 1

   * - Script
     - ``wqm`` (base)
     - ``wqm_eco`` (quick return)
   * - scan shift (gate-level simulation of every chain, scan enable high)
     - all eight chains shift: 1,371 flops in chains 0, 2 and 4, 1,372 in
       1, 3, 5 and 6, 87 in chain 7, no wrong bit
     - all eight chains shift: chains 0, 3 and 6 one flop longer (1,372,
       1,373 and 1,373), no wrong bit
   * - reset check (four-state, 400 cycles after reset)
     - 8 of 8 control outputs known
     - 8 of 8 control outputs known
   * - clock report (``clk`` over registers and macro clock pins)
     - 9,601 registers, skew 27.3 ps at FF and 44.7 ps at SS; ``reg_clk``
       1.8 and 1.1 ps; 6 of 6
     - 9,604 registers, skew 27.4 ps at FF and 45.1 ps at SS; ``reg_clk``
       1.8 and 1.1 ps; 6 of 6
   * - equivalence of the ECO's netlist with the patched RTL (``make
       eco-eqcheck``)
     - none (the base's placed netlist is proved by CI's step and by
       sign-off equiv)
     - equivalent (exit 0), registers not paired one to one, scan enable
       held at 0, from a reset

The scan shift lines of the revision::

   scan shift: chain 0 shifts: 1372 flops, non-inverting, 1390 bits compared, 0 wrong
   scan shift: chain 3 shifts: 1373 flops, inverting, 1389 bits compared, 0 wrong
   scan shift: chain 6 shifts: 1373 flops, inverting, 1389 bits compared, 0 wrong
   scan shift: chain 7 shifts: 87 flops, inverting, 2675 bits compared, 0 wrong
   8 passed, 0 failed

The route picture that ``make signoff`` draws of the base is the same file
as that of run 17 (``runs/images/wqm_route_run17.png``).

Run 18
------

Run 18 was the same command on commit 490998f. Under ``make signoff``'s two
jobs the ECO level's sub-make started the ECO stage, the design description
and the frozen-list check together, and the frozen-list check failed at
once for want of the stage's report (``eco_removed.txt``). The base's
sign-off run was stopped 22 minutes in, the recipe was changed to run the
three steps one after another (commit 2526a6d), and run 19 began from an
empty build folder.
