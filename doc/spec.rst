Honeyeater-WQM specification
============================

Honeyeater-WQM is the work-queue and order manager of a 48-engine network
processor. It holds up to 1,024 work entries in 2,048 group lists and 1,024
flow order lists, hands work to 48 thread contexts on request, and keeps
ordered and atomic work in ingress order within each flow. It is one flat
block in ASAP7 at 800 MHz, with 20 single-port SRAM macros.

What is seen at the ports and registers is specified in the document
Interface. This document covers the
inside: operations, pipeline, memories, register port and resets, clocking,
floorplan and power.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``wqm``
   * - Quick-return revision
     - sign-off level ``wqm_eco``
   * - Core clock and reset
     - ``clk`` (1.25 ns), ``rst_n`` (active low)
   * - Register-port clock and reset
     - ``reg_clk`` (10 ns, asynchronous to ``clk``), ``reg_rst_n``
   * - Modes
     - ``func``; ``shift`` (both clocks at 10 ns, ``scan_en`` at 1)
   * - Sizing parameter
     - ``NUM_CLASSES``, 16 to 40

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``wqm``
     - top, port registers, unit connections
   * - ``wqm_ingress``
     - one for each add-work port: port register, skid buffer, descriptor checks
   * - ``wqm_issue``
     - the two issue lanes: port order, completion queue, register operation,
       bank rule and stalls
   * - ``wqm_class``
     - class table, class pick from the mask, ready-list rotation
   * - ``wqm_group``
     - group-table access, bypass, group pop loop
   * - ``wqm_flow``
     - flow-table access and bypass
   * - ``wqm_context``
     - context table, masks, one successor match over 48 contexts for each
       lane, grants
   * - ``wqm_entry``
     - entry store, links, free map and allocation queue
   * - ``wqm_egress``
     - get-work response, the two grant lanes and the grant backlog
   * - ``wqm_reg_bridge``
     - ``reg_clk`` side of the register port
   * - ``wqm_csr``
     - core side of the register port, counters
   * - wrappers
     - ``wqm_sram_256x128``, ``wqm_sram_256x64``, ``wqm_sram_256x32``,
       ``wqm_clock_gate``, ``wqm_sync``, ``wqm_reset_sync``

.. include:: spec_operations.rst

.. include:: spec_pipeline.rst

.. include:: spec_registers.rst

.. include:: spec_quick_return.rst

.. include:: spec_models.rst

.. include:: spec_physical.rst
