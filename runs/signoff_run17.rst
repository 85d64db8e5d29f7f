Sign-off of the completion lane, commit 337b8c9 (run 17)
========================================================

``make signoff-base TOOL_THREADS=4 SIGNOFF_FLAGS="--record -j 4"`` rebuilt
the base level from a clean checkout of commit 337b8c9, the RTL with the
completion lane, from synthesis to GDS in about eight minutes, and ran the
sign-off command and the own scripts on it. The layout is that of run
lane-11 (the same DEF and netlist, byte for byte). The sign-off command took
about 2 h 45 min at four threads (the constraint audit's checks ended at 9,808 s, every other check by 7,899 s), most of it in the constraint audit.

The command's verdict::

   SIGNOFF PASS wqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals that the frozen RTL missed are met, and the die stays within the
frozen outline::

   PASS  goals        3 of 3 items passed, 0 s

with ``bench_port_ops_per_kcycle`` 1000 and
``bench_atomic_port_ops_per_kcycle`` 1000 (each at least 1000) and
``die_area_um2`` 56,711 (at most 56,711). ``--record`` wrote the run's 22
figures into ``runs/signoff.csv`` in place of run 15's, which is why the
record check reads "not compared".

The run's figures, which ``--record`` wrote into ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (frozen RTL, one issue slot)
     - Run 17 (completion lane)
   * - cells at synthesis, registers
     - 50,343, 8,732
     - 78,295, 9,688
   * - starting utilization over the L core, cell area after routing
     - 51.95%, 22,696 um2
     - 60.42%, 26,910 um2
   * - setup, ``func``, SS, typical, FF
     - +53.8, +303.4, +364.6 ps
     - +43.1, +306.4, +368.9 ps
   * - setup, ``shift``, SS
     - +1,083.1 ps
     - +1,075.6 ps
   * - hold, both modes, FF, typical, SS
     - +8.7, +13.5, +23.8 ps
     - +9.8, +16.3, +26.4 ps
   * - SLVT share of placed cells
     - 3.5%
     - 21.9%
   * - cells by the sign-off count, timed end points
     - 50,323; 38,130
     - 78,275; 42,000
   * - static IR drop, VDD and VSS
     - 1.99%, not recorded
     - 1.90% (13.3 mV), 1.45%
   * - power on the sustained workload, of it in the SRAMs
     - 82.6 mW, 75.8 mW
     - 84.0 mW, 75.8 mW
   * - DRC, LVS, routing
     - 0 markers, pass, 0 violations
     - 0 markers, pass, 0 violations
   * - clock port skew at SS, clock slew
     - not recorded
     - 24.3 ps (at most 62.5), 26.1 ps (at most 60)
   * - port operations, workload and atomic flows
     - 908.4 and 752.6; raw 877.7 and 750.0
     - 1000.0 and 1000.0; raw 950.4 and 971.9
   * - operations with completions, conflict cycles (workload)
     - 1,000.0, 223 in 5,480 cycles
     - 1,134.8, 229 in 5,480 cycles
   * - coverage, mutants (all, control)
     - 100%/100%, 27 of 30, 15 of 20
     - 100%/100%, 27 of 30, 18 of 20

Worst paths
-----------

From ``make paths`` on this run's reports. The worst setup paths at SS all
run from a word of the free map through the find-first of the next free
entry to the clock-gate enables of other words, which belongs to none of
the three loops. The worst hold paths are port inputs into their capture
registers and a scan input.

.. list-table:: Worst setup paths, func, SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Depth
     - Wire delay
     - Wire load
     - Loop
   * - ``u_entry.u_free_list.g_word[3].word[24]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[19].u_word_gate.u_cell/ENA``
     - +43.1
     - 35
     - 2.6%
     - 40%
     - other
   * - ``u_entry.u_free_list.g_word[3].word[24]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[23].u_word_gate.u_cell/ENA``
     - +43.7
     - 36
     - 2.5%
     - 36%
     - other
   * - ``u_entry.u_free_list.g_word[3].word[24]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[20].u_word_gate.u_cell/ENA``
     - +46.9
     - 35
     - 2.6%
     - 39%
     - other
   * - ``u_entry.u_free_list.g_word[3].word[24]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[17].u_word_gate.u_cell/ENA``
     - +47.3
     - 36
     - 2.7%
     - 40%
     - other
   * - ``u_entry.u_free_list.g_word[3].word[24]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[6].word[13]$_SDFFE_PP1P_/D``
     - +55.3
     - 37
     - 2.6%
     - 36%
     - other

Read from ``timing/func/SS/setup.rpt``. The last net of each path, which the report gives alone, is estimated within 1.2 ps.

.. list-table:: Worst hold paths, func, FF
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Depth
     - Wire delay
     - Wire load
     - Loop
   * - ``aw_data[87]``
     - ``u_aw_ingress.u_port.capture_data[87]$_DFF_P_/D``
     - +9.8
     - 2
     - 14.9%
     - 84%
     - other
   * - ``aw_data[95]``
     - ``u_aw_ingress.u_port.capture_data[95]$_DFF_P_/D``
     - +10.4
     - 1
     - 24.0%
     - 92%
     - other
   * - ``scan_in[0]``
     - ``u_csr.counter_copy[350]$_SDFF_PP0_/SI``
     - +12.6
     - 3
     - 21.3%
     - 89%
     - other
   * - ``pi_data[114]``
     - ``u_pi_ingress.u_port.capture_data[114]$_DFF_P_/D``
     - +13.3
     - 2
     - 10.0%
     - 85%
     - other
   * - ``pi_data[115]``
     - ``u_pi_ingress.u_port.capture_data[115]$_DFF_P_/D``
     - +13.7
     - 2
     - 10.5%
     - 85%
     - other

Read from ``timing/func/FF/hold.rpt``. The last net of each path, which the report gives alone, is estimated within 0.0 ps.

.. list-table:: Worst slack at the SRAM macros, func (estimates)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Path
     - Hold (ps)
     - Path
   * - SS
     - +97.1
     - ``u_group.u_table_bank0.u_macro/rd_out[34]`` to ``u_group.u_write_buffer.g_entry[15].u_clock_gate.u_cell/ENA``
     - +101.8
     - ``u_issue.init_count[6]$_SDFFE_PP0P_/QN`` to ``u_group.u_table_bank4.u_macro/addr_in[6]``
   * - TT
     - +329.8
     - ``u_group.u_table_bank4.u_macro/rd_out[10]`` to ``u_group.u_write_buffer.g_entry[13].u_clock_gate.u_cell/ENA``
     - +55.2
     - ``u_issue.init_count[6]$_SDFFE_PP0P_/QN`` to ``u_group.u_table_bank4.u_macro/addr_in[6]``
   * - FF
     - +441.8
     - ``u_group.u_table_bank4.u_macro/rd_out[10]`` to ``u_group.u_write_buffer.g_entry[13].u_clock_gate.u_cell/ENA``
     - +28.4
     - ``u_issue.init_count[6]$_SDFFE_PP0P_/QN`` to ``u_group.u_table_bank4.u_macro/addr_in[6]``

Read from ``timing/func/CORNER/sta.tsv``, the worst path to each endpoint.


Own scripts
-----------

All eight scan chains shift with no wrong bit (1,371 flops in chains 0, 2
and 4, which invert, 1,372 in chains 1, 3, 5 and 6, and 87 in chain 7), the
reset check passed all 8 control outputs, and the clock report passed its 6
items::

   fast  clk       9601 registers, insertion  177.1 to  204.5 ps, mean  192.5, skew  27.3 ps
   slow  clk       9601 registers, insertion  299.2 to  343.9 ps, mean  323.7, skew  44.7 ps
   slow  reg_clk     87 registers, insertion   84.1 to   85.2 ps, mean   84.6, skew   1.1 ps

The clock skew of ``clk`` is larger than on the frozen RTL (17.9 and 31.1
ps), under the report's bound of 50 ps, and the sign-off clocks check holds
port skew to 24.3 ps against 62.5. The make target ended with exit 0. The
routed picture is ``runs/images/wqm_route_run17.png``.

Not run in this run: the quick-return revision's level (``make
signoff-eco``), whose ECO database on this base is run eco-10, checked only
with ``signoff run --only`` and the own scripts.
