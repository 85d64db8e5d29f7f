Whole sign-off of commit 24283b7 (run 12)
=========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the level from a clean
checkout of commit 24283b7, the frozen RTL, at eight threads: synthesis, the
layout, the GDS, the sign-off command and the project's own scripts. The
layout repeats run 11 exactly (the same slacks to the femtosecond). The
command's lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  macros       15 of 15 items passed, 288 s
   PASS  crossings    8 of 8 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 706 s
   PASS  electrical   13 of 13 items passed, 732 s
   PASS  parasitics   3 of 3 items passed, 735 s
   PASS  slack        36 of 36 items passed, 739 s
   PASS  corners      11 of 11 items passed, 739 s
   PASS  gatesim      24 of 24 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 1204 s
   PASS  power        4 of 4 items passed, 1225 s
   PASS  ir           2 of 2 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 1622 s
   PASS  constrained  19 of 19 items passed, 6616 s
   PASS  clocks       16 of 16 items passed, 6616 s
   PASS  exceptions   3 of 3 items passed, 6616 s
   PASS  sdc          21 of 21 items passed, 6617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: images/wqm_route_run12.png
   :width: 400

The routed layout of run 12 with the signal layers M4 to M7, drawn by ``make
route-picture`` from the final DEF.

The figures were written to ``signoff.csv`` by this run rather than
compared, so later runs are compared against them. Against run 10 (commit
34d6dca, before the class-move fix):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - cells by synthesis (sign-off count)
     - 50,889
     - 50,323
   * - setup, ``func``, SS, typical, FF
     - +82.5, +317.4, +389.5 ps
     - +53.8, +303.4, +364.6 ps
   * - setup, ``shift``, SS
     - +1,064.7 ps
     - +1,083.1 ps
   * - hold, both modes, FF, typical, SS
     - +7.2, +12.2, +20.2 ps
     - +8.7, +13.5, +23.8 ps
   * - skew of ``clk`` (sign-off)
     - 18.2 ps
     - 31.1 ps
   * - static IR drop
     - 1.91% (13.4 mV)
     - 1.99% (13.9 mV)
   * - power on the workload
     - 82.2 mW
     - 82.6 mW
   * - mutants, all and control
     - 22 of 30, 11 of 20
     - 26 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 100%, 100%
   * - constraint audit
     - 8,740 s
     - 6,617 s

The own scripts: all eight scan chains shift (1,235 flops in each of chains
0 to 6, 87 in chain 7), the eight control outputs are known in all 400
cycles after reset, and the clock report gives a skew of 17.9 ps at FF and
31.1 ps at SS over the 8,645 ``clk`` registers and the 20 macro clock pins
(``reg_clk`` 2.4 and 1.7 ps).

Not judged by the command in this run, and missed: port operations alone
reach 908.4 per 1,000 conflict-free cycles on the workload and 752.6 on
atomic flows. The limits now hold both as goals of at least 1,000, beside a
die area of at most 56,711 um2 (run 12: 56,710.7 um2), and the two rates stand
open in ``signoff/pending``. Run 12 was made before these goals were added,
so its PASS does not cover them.

Setup and hold slacks of paths that start or end at an SRAM macro are
estimates. The macros have only a typical timing view, which every corner
takes with a 10% derate on the macro's own delays instead of the 5% of the
other cells. The figures above are the worst of all paths, and none of them
lies on a path at a macro. The worst paths at the macros are listed under
Worst paths.

Worst paths
-----------

The sign-off report (``report.json``) names only the worst path of each
check. The command keeps the full paths in its own output folder. In
``timing/MODE/CORNER``, ``setup.rpt`` and ``hold.rpt`` hold the five worst
paths of each path group with the clock paths expanded, and ``sta.tsv``
holds the worst slack of every endpoint with the start of that path. The
extracted nets are in ``parasitics/CORNER.spef``. ``scripts/path_table.py``
(``make paths``) reads these files and stops with an error when a report, a
path's arrival or slack line, a derate or a net of a path is missing. The
tables below were written by it from the sign-off folder of run 12. The
setup paths come from ``timing/func/SS/setup.rpt``, the hold paths from
``timing/func/FF/hold.rpt`` and the slacks at the macros from the three
``sta.tsv`` files of ``func``.

Depth counts the cells between the launching register or port and the end,
buffers and inverters included. Wire delay is the share of the data path's
delay spent in the wires. The report gives only the output pin of each cell,
so the script takes the Elmore delay of each net from the sign-off
parasitics, with the pin loads that the report's net capacitance leaves and
the derate of the corner. On the last net of each path, which the report
does give alone, the estimate is within 0.6 ps. On the worst setup path the
timer itself, asked for its input pins on the same parasitics, gave 15.7 ps
of wire delay against the script's 14.0 ps. Wire load is the share of the
capacitance switched along the path that is wire rather than pins. The loop
is decided by the start and end instance names, following the three loops
of the specification (Pipeline, Bypasses) and the path families of Timing
restructuring. A path that ends on a scan input is counted as other.

.. list-table:: Worst setup paths, func, SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Depth
     - Wire delay
     - Wire load
     - Loop
   * - ``u_entry.u_links_buffer.g_entry[2].entry_address[8]$_SDFFE_PP0P_``
     - ``u_group.u_write_buffer.g_entry[7].u_clock_gate.u_cell/ENA``
     - +53.8
     - 35
     - 1.4%
     - 30%
     - group pop loop
   * - ``u_entry.u_links_buffer.g_entry[2].entry_address[8]$_SDFFE_PP0P_``
     - ``u_group.u_write_buffer.g_entry[4].u_clock_gate.u_cell/ENA``
     - +56.4
     - 36
     - 1.4%
     - 28%
     - group pop loop
   * - ``u_entry.u_links_buffer.g_entry[2].entry_address[8]$_SDFFE_PP0P_``
     - ``u_group.u_write_buffer.g_entry[1].u_clock_gate.u_cell/ENA``
     - +65.9
     - 35
     - 1.4%
     - 29%
     - group pop loop
   * - ``u_entry.u_free_list.g_word[1].word[17]$_SDFFE_PP1P_``
     - ``u_entry.u_free_list.g_word[29].u_word_gate.u_cell/ENA``
     - +75.2
     - 26
     - 1.2%
     - 25%
     - other
   * - ``u_entry.u_links_buffer.g_entry[2].entry_address[8]$_SDFFE_PP0P_``
     - ``u_group.u_write_buffer.g_entry[0].u_clock_gate.u_cell/ENA``
     - +76.4
     - 35
     - 1.5%
     - 30%
     - group pop loop

.. list-table:: Worst hold paths, func, FF
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Depth
     - Wire delay
     - Wire load
     - Loop
   * - ``scan_in[7]``
     - ``u_reg_reset.stage1$_DFF_P_/SI``
     - +8.7
     - 1
     - 8.4%
     - 88%
     - other
   * - ``u_aw_ingress.u_port.capture_data[97]$_DFF_P_``
     - ``u_aw_ingress.u_port.slot1[97]$_DFF_P_/D``
     - +9.0
     - 1
     - 0.6%
     - 21%
     - other
   * - ``u_flow.u_write_buffer.g_entry[3].entry_data[16]$_DFF_P_``
     - ``u_flow.u_write_buffer.g_entry[3].entry_fields$_SDFF_PP0_/SI``
     - +9.5
     - 0
     - 1.1%
     - 43%
     - other
   * - ``u_entry.u_store_buffer.g_entry[2].entry_address[4]$_SDFFE_PP0P_``
     - ``u_class.g_row[8].row_tail[9]$_SDFF_PP0_/SI``
     - +10.0
     - 0
     - 1.1%
     - 46%
     - other
   * - ``u_context.g_row[11].row_mask[0]$_SDFF_PP1_``
     - ``u_context.g_row[10].row_mask[0]$_SDFF_PP1_/SI``
     - +10.2
     - 0
     - 1.0%
     - 32%
     - other

.. list-table:: Worst slack at the SRAM macros, func (estimates)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Path
     - Hold (ps)
     - Path
   * - SS
     - +78.8
     - ``u_gw_port.count[0]$_SDFF_PP0_/QN`` to ``u_group.u_table_bank5.u_macro/addr_in[6]``
     - +98.9
     - ``u_entry.u_store_buffer.g_entry[2].entry_address[3]$_SDFFE_PP0P_/QN`` to ``u_entry.u_store_bank1.u_macro/addr_in[1]``
   * - TT
     - +327.6
     - ``u_group.u_table_bank3.u_macro/rd_out[3]`` to ``u_group.u_write_buffer.g_entry[4].u_clock_gate.u_cell/ENA``
     - +50.1
     - ``u_entry.u_store_buffer.g_entry[2].entry_address[3]$_SDFFE_PP0P_/QN`` to ``u_entry.u_store_bank1.u_macro/addr_in[1]``
   * - FF
     - +444.2
     - ``u_group.u_table_bank7.u_macro/rd_out[31]`` to ``u_group.u_table_bank5.u_macro/addr_in[6]``
     - +21.0
     - ``u_entry.u_store_buffer.g_entry[2].entry_data[42]$_DFF_P_/QN`` to ``u_entry.u_store_bank3.u_macro/wd_in[42]``

Four of the five worst setup paths are in the group pop loop. They run from
the address of entry 2 of the links write buffer to the enables of the group
write buffer, through 35 or 36 cells. Their delay is in the cells, and the
wires add about 14 ps to a data path of 989 ps, although wire is about 30%
of the load that the cells drive. The fourth path lies inside the free map
and belongs to no loop. The worst hold paths are scan links and a port
capture register, also outside the loops.

Not checked
-----------

- The DRC deck ran on 116 of the die's 576 windows, which the command draws
  for each run, so most of the die was not checked by it in this run. Windows
  42, 75 and 78 held 32 of the 130 packet-input pins at the notch edge.
- LVS traced the GDS metal and vias to the cell pins. No device was
  extracted, because the kit has no LVS deck, and the SRAMs are black boxes
  taken as their LEF pins.
- No LEF abstract of the L has been written or read back by a parent.
