  // waits and requests

  // a ternary of string literals would be padded to the longer one
  function automatic string choose(bit first, string yes, string no);
    return first ? yes : no;
  endfunction

  // the test process runs a quarter cycle after the rising edge, apart from the monitor and the
  // drivers, so that both simulators see the same order
  task automatic tick(int n);
    repeat (n) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
  endtask

  task automatic wait_live(string what);
    int start;
    start = cyc;
    while (!core_live) begin
      tick(1);
      if (cyc - start > 2000)
        fail($sformatf("%s: the core does not come out of initialization", what));
    end
  endtask

  function automatic bit ports_empty();
    return aw_queue.size() == 0 && pi_queue.size() == 0 && gw_queue.size() == 0 && ts_queue.size() == 0 &&
           !aw_valid && !pi_valid && !gw_req_valid && !ts_req_valid;
  endfunction

  task automatic wait_quiet(string what);
    int start;
    start = cyc;
    while (!(ports_empty() && reg_state == REG_IDLE && reg_queue.size() == 0 && core_live && board.quiet())) begin
      tick(1);
      if (cyc - start > 6000)
        fail($sformatf("%s: the ports do not go quiet", what));
    end
  endtask

  function automatic int queue_add(int port, int grp, bit [31:0] tag, int typ, int at);
    add_request_t a;
    a.wid = next_wid++;
    a.data = make_desc(a.wid, grp, tag, typ);
    a.at = at;
    if (port == 0)
      aw_queue.push_back(a);
    else
      pi_queue.push_back(a);
    return a.wid;
  endfunction

  function automatic void queue_get(int c, int at);
    gw_queue.push_back('{ctx: c, at: at});
    if (c < CONTEXTS)
      engine_state[c] = ENGINE_GET;
  endfunction

  function automatic void queue_tag(int c, int op, bit [31:0] tag, int typ, int grp, bit quick, int at);
    ts_queue.push_back('{ctx: c, op: op, tag: tag, typ: typ, grp: grp, quick: quick, at: at});
    if (c < CONTEXTS && engine_state[c] == ENGINE_HOLD) begin
      engine_state[c] = ENGINE_TAG;
      engine_op[c] = op;
      engine_tag[c] = tag;
      engine_typ[c] = typ;
    end
  endfunction

  task automatic wait_response(int c, int prior, string what);
    int start;
    start = cyc;
    while (rsp_count[c] <= prior) begin
      tick(1);
      if (cyc - start > 400)
        fail($sformatf("%s: no get-work response to context %0d", what, c));
    end
  endtask

  task automatic wait_grant(int c, int prior, string what);
    int start;
    start = cyc;
    while (gnt_count[c] <= prior) begin
      tick(1);
      if (cyc - start > 400)
        fail($sformatf("%s: no grant to context %0d", what, c));
    end
  endtask

  task automatic get_expect(int c, int status, int wid, string what);
    int prior;
    prior = rsp_count[c];
    queue_get(c, 0);
    wait_response(c, prior, what);
    if (rsp_status[c] != status)
      fail($sformatf("%s: context %0d gets status %0d, expected %0d", what, c, rsp_status[c], status));
    if (status == STATUS_WORK && wid != NONE && rsp_wid[c] != wid)
      fail($sformatf("%s: context %0d gets work %0d, expected %0d", what, c, rsp_wid[c], wid));
  endtask

  // granted: the grant must come without waiting for another operation
  task automatic tag_expect(int c, int op, bit [31:0] tag, int typ, int grp, bit granted, string what);
    int prior;
    prior = gnt_count[c];
    queue_tag(c, op, tag, typ, grp, 0, 0);
    if (granted)
      wait_grant(c, prior, what);
    else begin
      tick(24);
      if (gnt_count[c] != prior)
        fail($sformatf("%s: context %0d is granted although its switch must wait", what, c));
    end
  endtask

  function automatic void manual(int first, int last);
    for (int c = first; c <= last; c++)
      engine_auto[c] = 0;
  endfunction

  // the MASK word of a context, as read back after an access that a reset may have cut
  function automatic void force_mask(int c, bit [63:0] value);
    tb_model m;
    foreach (board.cand[i]) begin
      m = board.cand[i];
      m.mask[c] = m.mask_merge(c, 0, value) & m.class_bits();
    end
  endfunction

  function automatic bit [31:0] all_classes();
    return (num_classes >= 32) ? 32'hffff_ffff : ((32'd1 << num_classes) - 1);
  endfunction

  // classes 32 and up, as MASK_HIGH holds them
  function automatic bit [31:0] high_classes();
    return (num_classes > 32) ? ((32'd1 << (num_classes - 32)) - 1) : 32'd0;
  endfunction

  task automatic set_mask(int c, bit [31:0] value);
    reg_write_word(REG_MASK + 16'(c), value);
  endtask

  task automatic set_mask_high(int c, bit [31:0] value);
    reg_write_word(REG_MASK_HIGH + 16'(c), value);
  endtask

  task automatic set_class(int g, int k);
    reg_write_word(REG_CLASS + 16'(g), 32'(k));
  endtask

  task automatic restore_masks();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (board.one().mask[c][31:0] != all_classes())
        set_mask(c, all_classes());
      if (board.one().mask[c][63:32] != high_classes())
        set_mask_high(c, high_classes());
    end
  endtask

  // start, drain and finish

  task automatic start_up();
    string trace_file;
    bit [31:0] v;
    if ($value$plusargs("trace=%s", trace_file)) begin
      $readmemh(trace_file, trace_mem);
      trace_length = int'(trace_mem[0]);
      trace_check = 1;
      if (trace_length <= 0 || trace_length > TRACE_MAX)
        fail($sformatf("port trace %s has no valid length", trace_file));
    end
    repeat (12) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n = 1;
    wait_live("start");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read_word(REG_STATUS, v);
    if (v[0] !== 1'b1)
      fail("STATUS bit 0 is not set after initialization");
    if (v[13:8] < 16 || v[13:8] > 40 || v[31:14] != 0 || v[7:1] != 0)
      fail($sformatf("STATUS reads %h: NUM_CLASSES outside 16 to 40 or reserved bits set", v));
    if (int'(v[13:8]) != num_classes) begin
      num_classes = int'(v[13:8]);
      board.reset(num_classes);
    end
    note($sformatf("NUM_CLASSES %0d", num_classes));
  endtask

  task automatic drain_all(string what);
    int start;
    bit busy;
    restore_masks();
    for (int c = 0; c < CONTEXTS; c++)
      engine_auto[c] = 1;
    knob_get = 50;
    knob_hold_min = 2;
    knob_hold_max = 8;
    knob_always = 0;
    steer_limit = 6;
    drain = 1;
    gen_on = 1;
    start = cyc;
    do begin
      tick(16);
      busy = live_entries() != 0 || aw_queue.size() > 0 || pi_queue.size() > 0;
      for (int c = 0; c < CONTEXTS; c++)
        if (engine_state[c] != ENGINE_IDLE && engine_state[c] != ENGINE_GET)
          busy = 1;
      if (cyc - start > 40000) begin
        string states;
        states = "";
        for (int c = 0; c < CONTEXTS; c++)
          if (engine_state[c] != ENGINE_IDLE)
            states = {states, $sformatf(" %0d:%0d/%0d", c, engine_state[c], board.one().ctx[c].st)};
        fail($sformatf("%s: %0d entries are still in use after draining for 40000 cycles; busy contexts (engine/model state)%s",
                       what, live_entries(), states));
      end
    end while (busy);
    gen_on = 0;
    drain = 0;
    set_traffic_defaults();
    wait_quiet(what);
    for (int c = 0; c < CONTEXTS; c++)
      if (engine_state[c] != ENGINE_IDLE)
        fail($sformatf("%s: context %0d is not idle after draining", what, c));
  endtask

  // sixteen idle cycles, in which every clock gate but that of CYCLES must stay closed
  task automatic wait_idle(string what);
    int start;
    int first;
    start = cyc;
    first = idle_cycles;
    while (idle_cycles < first + 16) begin
      tick(1);
      if (cyc - start > 400)
        fail($sformatf("%s: the core does not become idle", what));
    end
  endtask

  // counters after a snapshot, against every outcome still open
  task automatic check_counters(string what);
    bit [31:0] v[12];
    int prior;
    int after;
    int regs;
    int classes;
    int low;
    int high;
    bit ok;
    string detail;
    tb_model m;
    wait_quiet(what);
    regs = reg_accesses;
    classes = class_accesses;
    prior = cyc;
    reg_write_word(REG_CONTROL, 32'h2);
    after = cyc;
    for (int i = 0; i < 12; i++)
      reg_read_word(REG_CYCLES + 16'(i), v[i]);
    if (int'(v[0]) < prior - init_end - 16 || int'(v[0]) > after - init_end + 16)
      fail($sformatf("%s: CYCLES reads %0d, expected %0d to %0d", what, v[0], prior - init_end, after - init_end));
    if (v[2] > v[0])
      fail($sformatf("%s: CONFLICTS %0d exceeds CYCLES %0d", what, v[2], v[0]));
    ok = 0;
    detail = "";
    foreach (board.cand[i]) begin
      m = board.cand[i];
      low = m.count[COUNT_PORT] + int'(v[10]) + classes;
      high = low;
      if (int'(v[3]) == m.count[COUNT_ADDS] && int'(v[4]) == m.count[COUNT_GETS] &&
          int'(v[5]) == m.count[COUNT_EMPTY] && int'(v[6]) == m.count[COUNT_REFUSED] &&
          int'(v[7]) == m.count[COUNT_SWITCHES] && int'(v[8]) == m.count[COUNT_DESCHEDULES] &&
          int'(v[9]) == m.count[COUNT_RELEASES] && int'(v[10]) >= m.count[COUNT_COMPLETIONS] &&
          int'(v[10]) <= m.completions_high && int'(v[11]) == ENTRIES - m.live &&
          int'(v[1]) >= low && int'(v[1]) <= high)
        ok = 1;
      if (i == 0)
        detail = $sformatf("expected ADDS %0d GETS %0d EMPTY %0d REFUSED %0d SWITCHES %0d DESCHEDULES %0d RELEASES %0d COMPLETIONS %0d to %0d FREE %0d ISSUED %0d to %0d",
                           m.count[COUNT_ADDS], m.count[COUNT_GETS], m.count[COUNT_EMPTY], m.count[COUNT_REFUSED],
                           m.count[COUNT_SWITCHES], m.count[COUNT_DESCHEDULES], m.count[COUNT_RELEASES],
                           m.count[COUNT_COMPLETIONS], m.completions_high, ENTRIES - m.live, low, high);
    end
    if (!ok)
      fail($sformatf("%s: counters read ADDS %0d GETS %0d EMPTY %0d REFUSED %0d SWITCHES %0d DESCHEDULES %0d RELEASES %0d COMPLETIONS %0d FREE %0d ISSUED %0d; %s",
                     what, v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11], v[1], detail));
    note($sformatf("%s: counters agree (CYCLES %0d ISSUED %0d CONFLICTS %0d COMPLETIONS %0d)", what, v[0], v[1], v[2], v[10]));
  endtask

  task automatic finish_run();
    if (finished)
      return;
    drain_all("end");
    wait_idle("end");
    check_counters("end");
    if (!board.single())
      fail($sformatf("%0d outcomes are still open at the end", board.cand.size()));
    if (trace_check && trace_index != trace_length)
      fail($sformatf("port trace: the run ends after %0d cycles, the committed trace after %0d", trace_index, trace_length));
    $display("FIGURE cycles %0d", cyc);
    note($sformatf("transfers aw %0d pi %0d gw %0d ts %0d, responses %0d, grants %0d (%0d cycles with two), bounded checks %0d, largest outcome set %0d, idle cycles %0d",
                   transfers[0], transfers[1], transfers[2], transfers[3], responses_seen, grants_seen,
                   gnt_pair_cycles, board.one().bounded_seen, board.peak, idle_cycles));
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // runs

  task automatic run_test();
    start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "ordering": test_ordering();
      "back_to_back": test_back_to_back();
      "review": test_review();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "classes40": test_classes40();
      "reg_reset": test_reg_reset();
      "limits": test_limits();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // sustained workload

  task automatic snapshot(output bit [31:0] cycles, output bit [31:0] issued, output bit [31:0] conflicts);
    reg_write_word(REG_CONTROL, 32'h2);
    reg_read_word(REG_CYCLES, cycles);
    reg_read_word(REG_ISSUED, issued);
    reg_read_word(REG_CONFLICTS, conflicts);
  endtask

  task automatic snapshot_completions(output bit [31:0] cycles, output bit [31:0] issued, output bit [31:0] conflicts,
                                      output bit [31:0] completions);
    snapshot(cycles, issued, conflicts);
    reg_read_word(REG_COMPLETIONS, completions);
  endtask

  // Port operations alone: ISSUED less completions and CLASS operations, per 1,000 cycles of the window
  // less those left out. The port rate leaves out the conflict cycles, the raw port rate only the cycles
  // in which no request was offered.
  function automatic real port_rate(bit [31:0] cycles, bit [31:0] issued, bit [31:0] left_out, bit [31:0] completions,
                                    int classes);
    if (cycles <= left_out) begin
      fail("port rate: the window has no cycle left to count");
      return 0.0;
    end
    return 1000.0 * real'(int'(issued) - int'(completions) - classes) / real'(cycles - left_out);
  endfunction

  // Outside the traced window, new work avoids groups and flows that open outcomes still touch, as in the
  // random runs, since the outcome set of the completion lane's orders there would pass its cap.
  // the hot phases each use a group, class and flow of their own, apart from the pool, so that
  // work left over from one phase does not meet the stream of the next
  task automatic workload_phase(int kind, int cycles);
    set_traffic_defaults();
    knob_add_aw = 100;
    knob_add_pi = 100;
    knob_get = 100;
    knob_hold_min = 0;
    knob_hold_max = 4;
    knob_groups = 16;
    knob_flows = 24;
    knob_high = 160;
    knob_always = 1;
    steer_limit = workload_steer ? 6 : 1 << 30;
    knob_hot_group = 100 + kind;
    knob_hot_flow = 300 + kind;
    case (kind)
      1: begin
        knob_hot = 100;
        knob_ordered = 100;
        knob_atomic = 0;
        knob_switch = 20;
        knob_deschedule = 20;
      end
      2: begin
        knob_hot = 100;
        knob_ordered = 0;
        knob_atomic = 100;
        knob_high = 96;
      end
      3: begin
        knob_hot = 100;
        knob_ordered = 0;
        knob_atomic = 0;
        knob_deschedule = 40;
      end
      4: begin
        knob_hot = 50;
        knob_switch = 40;
        knob_same_flow = 25;
      end
      default: ;
    endcase
    tick(cycles);
  endtask

  task automatic test_workload();
    bit [31:0] cycles0;
    bit [31:0] issued0;
    bit [31:0] conflicts0;
    bit [31:0] cycles1;
    bit [31:0] issued1;
    bit [31:0] conflicts1;
    bit [31:0] completions1;
    bit [31:0] cycles2;
    bit [31:0] issued2;
    bit [31:0] conflicts2;
    bit [31:0] completions2;
    int classes;
    int window;
    int done;
    int stalled;
    int gaps;
    real rate;
    real raw;
    spread_classes(0, 16);
    for (int kind = 1; kind < 5; kind++)
      set_class(100 + kind, 15 + kind);
    gen_on = 1;
    workload_phase(0, 600);
    snapshot(cycles0, issued0, conflicts0);
    offer_gaps = 0;
    for (int round = 0; round < 2; round++)
      for (int kind = 0; kind < 5; kind++) begin
        board.peak = 1;
        workload_phase(kind, 500);
        note($sformatf("workload phase %0d: largest outcome set %0d", kind, board.peak));
      end
    snapshot(cycles1, issued1, conflicts1);
    trace_on = 0;
    note($sformatf("port trace ends after %0d cycles; largest outcome set so far %0d", trace_index, board.peak));
    window = cycles1 - cycles0;
    done = issued1 - issued0;
    stalled = conflicts1 - conflicts0;
    if (window <= stalled)
      fail("workload: the window has no cycle free of conflicts");
    rate = 1000.0 * real'(done) / real'(window - stalled);
    raw = 1000.0 * real'(done) / real'(window);
    $display("FIGURE ops_per_kcycle %0.1f", rate);
    $display("FIGURE raw_ops_per_kcycle %0.1f", raw);
    $display("FIGURE conflict_cycles %0d", stalled);
    $display("FIGURE window_cycles %0d", window);
    note($sformatf("workload window: %0d cycles, %0d issued, %0d conflict cycles, %0d cycles with no request offered",
                   window, done, stalled, offer_gaps));

    // Port operations alone need COMPLETIONS at both ends of a window. A further read inside the traced
    // window would change the committed trace, so they are counted over one more round of the phases,
    // shortened to 400 cycles each to keep the run's time.
    reg_read_word(REG_COMPLETIONS, completions1);
    classes = class_accesses;
    workload_steer = 1;
    gaps = offer_gaps;
    for (int kind = 0; kind < 5; kind++)
      workload_phase(kind, 400);
    snapshot_completions(cycles2, issued2, conflicts2, completions2);
    gaps = offer_gaps - gaps;
    rate = port_rate(cycles2 - cycles1, issued2 - issued1, conflicts2 - conflicts1, completions2 - completions1,
                     class_accesses - classes);
    $display("FIGURE port_ops_per_kcycle %0.1f", rate);
    rate = port_rate(cycles2 - cycles1, issued2 - issued1, gaps, completions2 - completions1, class_accesses - classes);
    $display("FIGURE raw_port_ops_per_kcycle %0.1f", rate);
    note($sformatf("port window: %0d cycles, %0d issued, %0d completions, %0d conflict cycles, %0d cycles with no request offered, %0.1f operations per 1,000 cycles with completions",
                   cycles2 - cycles1, issued2 - issued1, completions2 - completions1, conflicts2 - conflicts1, gaps,
                   1000.0 * real'(issued2 - issued1) / real'((cycles2 - cycles1) - (conflicts2 - conflicts1))));
  endtask

  // random mixes

  task automatic random_high_mask();
    int c;
    c = 40 + rng.below(8);
    set_mask_high(c, 32'(rng.next()) & high_classes());
  endtask

  task automatic random_registers();
    int c;
    int g;
    bit [31:0] m;
    c = 40 + rng.below(8);
    m = 32'(rng.next()) & all_classes();
    m[rng.below(num_classes)] = 1'b1;
    set_mask(c, m);
    g = knob_group_base + rng.below(knob_groups);
    set_class(g, rng.below(num_classes + 2));
  endtask

  // a class of its own for each group of the pool keeps every ready list short
  task automatic spread_classes(int base, int count);
    for (int g = base; g < base + count; g++)
      set_class(g, (g - base) % num_classes);
  endtask

  task automatic test_random();
    int profile;
    profile = seed % 2;
    spread_classes(0, 48);
    gen_on = 1;
    for (int phase = 0; phase < 8; phase++) begin
      set_traffic_defaults();
      knob_high = 96;
      knob_groups = 48;
      if (profile == 1) begin
        knob_groups = 6;
        knob_flows = 4;
        knob_atomic = 50;
        knob_ordered = 35;
        knob_bad = 2;
        knob_high = 40;
      end
      knob_add_aw = rng.range(5, 90);
      knob_add_pi = rng.range(5, 90);
      knob_get = rng.range(10, 100);
      knob_hold_max = rng.range(1, 40);
      knob_hot = rng.chance(40) ? rng.range(30, 100) : 0;
      knob_hot_group = rng.below(GROUPS);
      knob_hot_flow = rng.below(FLOWS);
      if (phase == 3) begin
        knob_add_aw = 3;
        knob_add_pi = 2;
        knob_get = 4;
        knob_hold_max = 20;
      end
      if (phase % 3 == 1)
        random_registers();
      if (phase % 3 == 2 && num_classes > 32)
        random_high_mask();
      tick(1200);
    end
  endtask

  // ordered and atomic contention

  task automatic test_ordering();
    int w[16];
    int order[6];
    bit [31:0] t100;
    bit [31:0] t101;
    bit [31:0] t102;
    bit [31:0] t103;
    bit [31:0] t104;
    int prior[CONTEXTS];
    manual(0, CONTEXTS - 1);
    t100 = tag_for_flow(100, 22'h1234);
    t101 = tag_for_flow(101, 22'h0042);
    t102 = tag_for_flow(102, 22'h2aaa);
    t103 = tag_for_flow(103, 22'h1111);
    t104 = tag_for_flow(104, 22'h0777);

    // releases from the tail forward leave the head last, and then the whole flow leaves
    for (int i = 0; i < 8; i++)
      w[i] = queue_add(i % 2, 10, (i % 3 == 0) ? t100 : tag_for_flow(100, 22'(i)), ORDERED, 0);
    for (int i = 0; i < 8; i++)
      get_expect(i, STATUS_WORK, w[i], "ordered flow");
    for (int i = 7; i >= 0; i--)
      tag_expect(i, OP_RELEASE, 0, 0, 0, 1, "ordered release");
    w[8] = queue_add(0, 10, t100, ORDERED, 0);
    get_expect(8, STATUS_WORK, w[8], "ordered flow after releases");
    tag_expect(8, OP_SWITCH, t101, UNTAGGED, 0, 1, "head of a drained flow");
    tag_expect(8, OP_RELEASE, 0, 0, 0, 1, "release");

    // switches out of one ordered flow complete in flow order, whatever order they are asked in
    for (int i = 0; i < 6; i++)
      w[i] = queue_add(1, 11, t101, ORDERED, 0);
    for (int i = 0; i < 6; i++)
      get_expect(10 + i, STATUS_WORK, w[i], "second ordered flow");
    order = '{5, 2, 4, 1, 3, 0};
    foreach (order[i])
      prior[10 + order[i]] = gnt_count[10 + order[i]];
    foreach (order[i])
      queue_tag(10 + order[i], OP_SWITCH, t102, ORDERED, 0, 0, 0);
    foreach (order[i])
      wait_grant(10 + order[i], prior[10 + order[i]], "switch chain");
    for (int i = 1; i < 6; i++)
      if (gnt_cycle[10 + i] < gnt_cycle[9 + i])
        fail($sformatf("switch of context %0d is granted ahead of that of context %0d ahead of it", 10 + i, 9 + i));

    // then to atomic: one completes at a time, in flow order
    foreach (order[i])
      prior[10 + order[i]] = gnt_count[10 + order[i]];
    foreach (order[i])
      queue_tag(10 + order[i], OP_SWITCH, t103, ATOMIC, 0, 0, 0);
    wait_grant(10, prior[10], "switch to atomic");
    tick(30);
    for (int i = 1; i < 6; i++)
      if (gnt_count[10 + i] != prior[10 + i])
        fail($sformatf("context %0d holds atomic flow 103 while context 10 does", 10 + i));
    for (int i = 0; i < 6; i++) begin
      if (i > 0)
        wait_grant(10 + i, prior[10 + i], "atomic hand-off");
      tag_expect(10 + i, OP_RELEASE, 0, 0, 0, 1, "release atomic");
    end

    // ordered and atomic work in one flow: atomic work waits for the head
    w[0] = queue_add(0, 12, t104, ORDERED, 0);
    w[1] = queue_add(0, 12, t104, ATOMIC, 0);
    w[2] = queue_add(0, 12, t104, ORDERED, 0);
    w[3] = queue_add(0, 12, t104, ATOMIC, 0);
    get_expect(20, STATUS_WORK, w[0], "mixed flow");
    get_expect(21, STATUS_WORK, w[2], "mixed flow, second ordered");
    get_expect(22, STATUS_EMPTY, NONE, "mixed flow, atomic parked");
    tag_expect(21, OP_RELEASE, 0, 0, 0, 1, "release behind the head");
    tag_expect(20, OP_RELEASE, 0, 0, 0, 1, "release of the head");
    tick(60);
    get_expect(22, STATUS_WORK, w[1], "parked atomic after the head left");
    get_expect(23, STATUS_EMPTY, NONE, "second atomic still parked");
    tag_expect(22, OP_DESCHEDULE, 0, 0, 12, 1, "deschedule atomic");
    get_expect(23, STATUS_WORK, w[1], "descheduled atomic queued again");
    tag_expect(23, OP_RELEASE, 0, 0, 0, 1, "release atomic");
    tick(60);
    get_expect(24, STATUS_WORK, w[3], "last atomic");
    tag_expect(24, OP_RELEASE, 0, 0, 0, 1, "release");
    wait_quiet("mixed flow");

    // contention on two flows and two groups from sixteen contexts
    spread_classes(30, 2);
    for (int phase = 0; phase < 4; phase++) begin
      set_traffic_defaults();
      manual(16, CONTEXTS - 1);
      knob_groups = 2;
      knob_flows = 2;
      knob_group_base = 30;
      knob_flow_base = 500;
      knob_ordered = (phase % 2) ? 20 : 60;
      knob_atomic = (phase % 2) ? 70 : 30;
      knob_add_aw = 35;
      knob_add_pi = 35;
      knob_get = 60;
      knob_hold_max = 12 + phase * 8;
      knob_switch = 30;
      knob_same_flow = 50;
      knob_high = 24;
      gen_on = 1;
      tick(600);
    end
    gen_on = 0;
  endtask

  // stalls predicted from the bank rule

  task automatic read_conflicts(output int value);
    bit [31:0] v;
    reg_write_word(REG_CONTROL, 32'h2);
    reg_read_word(REG_CONFLICTS, v);
    value = int'(v);
  endtask

  task automatic expect_stall(int prior, int cycles, int latency, int c, string what);
    int after;
    read_conflicts(after);
    if (after - prior != cycles)
      fail($sformatf("%s: %0d conflict cycles counted, the bank rule gives %0d", what, after - prior, cycles));
    if (gnt_cycle[c] - ts_take_cycle[c] != latency)
      fail($sformatf("%s: grant %0d cycles after the request, the bank rule gives %0d", what, gnt_cycle[c] - ts_take_cycle[c], latency));
    if (stall_ready_low)
      fail($sformatf("%s: a port is not ready although no buffer can be full", what));
  endtask

  // a release of entry 0 (flow bank 0) issues behind a get-work that pops entry h
  task automatic rule_four(int h, int stall);
    int w[8];
    int prior;
    int at;
    string what;
    what = $sformatf("bank rule 4, release of entry 0 behind the pop of entry %0d", h);
    fresh_core(what);
    set_class(501, 1);
    set_class(502, 2);
    set_class(503, 3);
    set_mask(1, 32'h1);
    set_mask(2, 32'h4);
    set_mask(3, 32'h8);
    w[0] = queue_add(0, 500, tag_for_flow(12, 22'h3), ORDERED, 0);
    for (int e = 1; e < 8; e++)
      w[e] = queue_add(0, e == h ? 502 : 501, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(1, STATUS_WORK, w[0], what);
    wait_quiet(what);
    read_conflicts(prior);
    tick(20);
    stall_ready_low = 0;
    at = cyc + 2;
    gw_queue.push_back('{ctx: 2, at: at});
    engine_state[2] = ENGINE_GET;
    ts_queue.push_back('{ctx: 1, op: OP_RELEASE, tag: 0, typ: 0, grp: 0, quick: 0, at: at});
    engine_state[1] = ENGINE_TAG;
    engine_op[1] = OP_RELEASE;
    tick(20);
    if (rsp_wid[2] != w[h] || rsp_cycle[2] - gw_take_cycle[2] != 4)
      fail($sformatf("%s: the get-work does not return entry %0d four cycles after its request", what, h));
    expect_stall(prior, stall, 4 + stall, 1, what);
    restore_masks();
  endtask

  // a switch from flow 20 to a flow of the same bank reads the new flow row in a cycle of its own
  task automatic rule_three();
    int w;
    int prior;
    string what;
    what = "bank rule 3, switch between flows of one bank";
    fresh_core(what);
    w = queue_add(0, 510, tag_for_flow(20, 22'h7), ORDERED, 0);
    wait_quiet(what);
    get_expect(4, STATUS_WORK, w, what);
    foreach (stall_flows[i]) begin
      wait_quiet(what);
      read_conflicts(prior);
      tick(20);
      stall_ready_low = 0;
      tag_expect(4, OP_SWITCH, tag_for_flow(stall_flows[i], 22'h9), stall_types[i], 0, 1, what);
      tick(10);
      expect_stall(prior, stall_counts[i], 3 + stall_counts[i], 4,
                   $sformatf("%s (to flow %0d type %0d)", what, stall_flows[i], stall_types[i]));
    end
    tag_expect(4, OP_RELEASE, 0, 0, 0, 1, what);
  endtask

  // back-to-back operations on one group, flow, class and entry

  task automatic test_back_to_back();
    int w[8];
    int at;
    int prior;
    bit [31:0] t200;
    bit [31:0] t201;
    bit [31:0] c0;
    bit [31:0] i0;
    bit [31:0] k0;
    bit [31:0] c1;
    bit [31:0] i1;
    bit [31:0] k1;
    int low_ready;
    manual(0, CONTEXTS - 1);
    t200 = tag_for_flow(200, 22'h00aa);
    t201 = tag_for_flow(201, 22'h0155);

    rule_four(4, 1);
    rule_four(5, 0);
    rule_three();
    fresh_core("back-to-back");

    // two add-works on one edge: the engine port's goes first, in group and flow order
    wait_quiet("two adds");
    at = cyc + 2;
    w[0] = queue_add(1, 20, t200, ORDERED, at);
    w[1] = queue_add(0, 20, t200, ORDERED, at);
    tick(4);
    if (transfers[0] == 0 || transfers[1] == 0)
      fail("two adds: nothing transferred");
    get_expect(0, STATUS_WORK, w[1], "add-work port first");
    get_expect(1, STATUS_WORK, w[0], "packet-input second");
    tag_expect(0, OP_SWITCH, t201, ORDERED, 0, 1, "add-work port's entry heads the flow");
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, "release");
    tag_expect(0, OP_RELEASE, 0, 0, 0, 1, "release");

    // add-work and get-work on one edge, same group: the add issues first
    wait_quiet("add and get");
    at = cyc + 2;
    w[2] = queue_add(0, 21, t200, ATOMIC, at);
    prior = rsp_count[2];
    gw_queue.push_back('{ctx: 2, at: at});
    engine_state[2] = ENGINE_GET;
    wait_response(2, prior, "add and get on one edge");
    if (rsp_wid[2] != w[2])
      fail("add and get on one edge: the get-work misses the add-work's entry");
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "release");

    // get-works of two contexts on consecutive edges
    wait_quiet("consecutive gets");
    w[3] = queue_add(0, 22, 0, UNTAGGED, 0);
    w[4] = queue_add(0, 22, 0, UNTAGGED, 0);
    wait_quiet("consecutive gets");
    at = cyc + 2;
    gw_queue.push_back('{ctx: 3, at: at});
    gw_queue.push_back('{ctx: 4, at: at});
    engine_state[3] = ENGINE_GET;
    engine_state[4] = ENGINE_GET;
    tick(12);
    if (rsp_wid[3] != w[3] || rsp_wid[4] != w[4])
      fail("consecutive gets: not served in transfer order");
    tag_expect(3, OP_RELEASE, 0, 0, 0, 1, "release");
    tag_expect(4, OP_RELEASE, 0, 0, 0, 1, "release");

    // M3: add-works to two empty groups of one class in consecutive cycles keep both on the ready list
    for (int variant = 0; variant < 2; variant++) begin
      wait_quiet("M3");
      at = cyc + 2;
      w[6] = queue_add(0, 130 + 2 * variant, 0, UNTAGGED, at);
      w[7] = queue_add(variant, 131 + 2 * variant, 0, UNTAGGED, at);
      wait_quiet("M3");
      get_expect(6, STATUS_WORK, w[6], "M3 first group");
      get_expect(7, STATUS_WORK, w[7], "M3 second group stays on the ready list");
      get_expect(8, STATUS_EMPTY, NONE, "M3");
      tag_expect(6, OP_RELEASE, 0, 0, 0, 1, "M3");
      tag_expect(7, OP_RELEASE, 0, 0, 0, 1, "M3");
    end

    // one entry through every operation as fast as the ports allow
    wait_quiet("one entry");
    w[5] = queue_add(0, 23, t200, ORDERED, 0);
    get_expect(5, STATUS_WORK, w[5], "one entry");
    tag_expect(5, OP_SWITCH, t200, ATOMIC, 0, 1, "one entry to atomic");
    tag_expect(5, OP_DESCHEDULE, 0, 0, 24, 1, "one entry descheduled");
    get_expect(5, STATUS_WORK, w[5], "one entry again");
    tag_expect(5, OP_SWITCH, t201, UNTAGGED, 0, 1, "one entry untagged");
    tag_expect(5, OP_SWITCH, t201, ORDERED, 0, 1, "one entry ordered");
    tag_expect(5, OP_RELEASE, 0, 0, 0, 1, "one entry released");

    // a stream of one operation per cycle spread over every bank, so that no buffer fills and no port stalls
    wait_quiet("streams");
    snapshot(c0, i0, k0);
    low_ready = 0;
    for (int i = 0; i < 96; i++) begin
      at = cyc + 2 + i;
      case (i % 4)
        0: void'(queue_add(0, 25 + (i / 4) % 8, tag_for_flow(200 + (i / 4) % 4, 22'(i)), (i / 4) % 3, at));
        1: void'(queue_add(1, 33 + (i / 4) % 8, tag_for_flow(210 + (i / 4) % 4, 22'(i)), ATOMIC, at));
        2: gw_queue.push_back('{ctx: 8 + (i / 4) % 32, at: at});
        default: void'(queue_add(0, 41 + (i / 4) % 8, 0, UNTAGGED, at));
      endcase
      if (i % 4 == 2)
        engine_state[8 + (i / 4) % 32] = ENGINE_GET;
    end
    for (int i = 0; i < 110; i++) begin
      tick(1);
      if (!aw_ready || !pi_ready || !gw_req_ready || !ts_req_ready)
        low_ready++;
    end
    wait_quiet("streams");
    snapshot(c1, i1, k1);
    note($sformatf("streams: %0d conflict cycles, %0d cycles with a port not ready", k1 - k0, low_ready));
    if (k1 != k0)
      fail($sformatf("streams: %0d conflict cycles counted; no operation of the stream leaves a flow, so the bank rule gives none", k1 - k0));
    if (low_ready > 0)
      fail("streams: a port is not ready although one operation per cycle issues");

    // the same stream on one group bank and one flow bank fills the write buffers; only results are checked
    wait_quiet("one-bank stream");
    for (int c = 8; c < 40; c++)
      if (engine_state[c] == ENGINE_HOLD)
        tag_expect(c, OP_RELEASE, 0, 0, 0, 1, "one-bank stream");
    for (int i = 0; i < 128; i++) begin
      at = cyc + 2 + i;
      case (i % 4)
        0: void'(queue_add(0, 57 + (i / 4) % 4 * 8, tag_for_flow(204, 22'(i)), (i / 4) % 3, at));
        1: void'(queue_add(1, 57, tag_for_flow(208, 22'(i)), ATOMIC, at));
        2: gw_queue.push_back('{ctx: 8 + (i / 4) % 32, at: at});
        default: void'(queue_add(0, 65, 0, UNTAGGED, at));
      endcase
      if (i % 4 == 2)
        engine_state[8 + (i / 4) % 32] = ENGINE_GET;
    end
    tick(150);
    wait_quiet("one-bank stream");
    for (int c = 8; c < 40; c++)
      if (engine_state[c] == ENGINE_HOLD)
        tag_expect(c, c % 3 == 0 ? OP_DESCHEDULE : OP_RELEASE, 0, 0, 57 + (c % 4) * 8, 1, "one-bank stream");

    // back-to-back on one flow and one group from twenty-four contexts
    for (int phase = 0; phase < 3; phase++) begin
      set_traffic_defaults();
      manual(24, CONTEXTS - 1);
      knob_add_aw = 100;
      knob_add_pi = 100;
      knob_get = 100;
      knob_hold_min = 0;
      knob_hold_max = 1;
      knob_hot = 100;
      knob_hot_group = 26 + phase;
      knob_hot_flow = 202 + phase;
      knob_ordered = phase == 0 ? 100 : (phase == 1 ? 0 : 50);
      knob_atomic = phase == 1 ? 100 : (phase == 2 ? 50 : 0);
      knob_high = 48;
      gen_on = 1;
      tick(500);
    end
    gen_on = 0;
  endtask

  // review findings

  task automatic fresh_core(string what);
    gen_on = 0;
    wait_quiet(what);
    core_reset(6);
    wait_live(what);
    note(what);
  endtask

  task automatic test_review();
    int w[64];
    int z;
    int a;
    bit [31:0] t300;
    bit [31:0] t301;
    bit [31:0] t611;
    bit [31:0] t500;
    bit [31:0] t501;
    bit [31:0] t502;
    bit [31:0] t700;
    bit [31:0] t701;
    int before0;
    int before1;
    int before2;
    int taken;
    manual(0, CONTEXTS - 1);
    t300 = tag_for_flow(300, 22'h0300);
    t301 = tag_for_flow(301, 22'h0301);
    t611 = tag_for_flow(611, 22'h0611);
    t500 = tag_for_flow(500, 22'h0500);
    t501 = tag_for_flow(501, 22'h0501);
    t502 = tag_for_flow(502, 22'h0502);
    t700 = tag_for_flow(700, 22'h0700);
    t701 = tag_for_flow(701, 22'h0701);

    // R1: an append to group 40 must keep the old tail's flow link (entry 7 to entry 15 in flow 300)
    fresh_core("R1 append keeps the old tail's flow link");
    set_class(100, 5);
    set_class(101, 3);
    set_mask(47, 32'h8);
    set_mask(1, 32'h1);
    set_mask(2, 32'h1);
    set_mask(3, 32'h1);
    for (int e = 0; e < 7; e++)
      w[e] = queue_add(0, 100, 0, UNTAGGED, 0);
    w[7] = queue_add(0, 40, t300, ORDERED, 0);
    for (int e = 8; e < 12; e++)
      w[e] = queue_add(0, 100, 0, UNTAGGED, 0);
    for (int e = 12; e < 15; e++)
      w[e] = queue_add(0, 101, 0, UNTAGGED, 0);
    w[15] = queue_add(0, 41, t300, ORDERED, 0);
    wait_quiet("R1");
    for (int e = 12; e < 15; e++) begin
      get_expect(47, STATUS_WORK, w[e], "R1 filler");
      tag_expect(47, OP_RELEASE, 0, 0, 0, 1, "R1 filler release");
    end
    wait_quiet("R1");
    z = queue_add(0, 40, t611, ORDERED, 0);
    wait_quiet("R1");
    get_expect(1, STATUS_WORK, w[7], "R1 entry 7");
    get_expect(2, STATUS_WORK, w[15], "R1 entry 15");
    tag_expect(2, OP_SWITCH, 0, UNTAGGED, 0, 0, "R1 entry 15 waits behind entry 7");
    before2 = gnt_count[2];
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, "R1 release entry 7");
    wait_grant(2, before2, "R1 flow 300 still reaches entry 15");
    get_expect(3, STATUS_WORK, z, "R1 appended entry");
    tag_expect(3, OP_RELEASE, 0, 0, 0, 1, "R1");
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "R1");

    // R2: an add-work's links write meets a get-work's loop-fed links read of the same bank (entries 9 and 5)
    for (int spacing = 0; spacing < 6; spacing++) begin
      fresh_core($sformatf("R2 add-work then get-work %0d cycles later", spacing));
      set_class(60, 5);
      set_mask(4, 32'h1);
      for (int e = 0; e < 5; e++)
        w[e] = queue_add(0, 60, 0, UNTAGGED, 0);
      w[5] = queue_add(0, 61, t300, ORDERED, 0);
      for (int e = 6; e < 9; e++)
        w[e] = queue_add(0, 61, 0, UNTAGGED, 0);
      wait_quiet("R2");
      taken = cyc + 2;
      w[9] = queue_add(0, 62, t300, ORDERED, taken);
      before0 = rsp_count[4];
      gw_queue.push_back('{ctx: 4, at: taken + spacing});
      engine_state[4] = ENGINE_GET;
      wait_response(4, before0, "R2");
      if (rsp_wid[4] != w[5])
        fail($sformatf("R2: the get-work returns work %0d, expected entry 5 (work %0d)", rsp_wid[4], w[5]));
      tag_expect(4, OP_RELEASE, 0, 0, 0, 1, "R2");
    end

    // R3: get-work of atomic entry 12 without contention answers within six cycles
    fresh_core("R3 get-work of atomic work within six cycles");
    set_class(70, 5);
    set_mask(6, 32'h1);
    for (int e = 0; e < 12; e++)
      w[e] = queue_add(0, 70, 0, UNTAGGED, 0);
    w[12] = queue_add(0, 71, t300, ATOMIC, 0);
    wait_quiet("R3");
    tick(60);
    get_expect(6, STATUS_WORK, w[12], "R3");
    if (rsp_cycle[6] - gw_take_cycle[6] > GET_BOUND)
      fail($sformatf("R3: response %0d cycles after the request", rsp_cycle[6] - gw_take_cycle[6]));
    tick(60);
    tag_expect(6, OP_RELEASE, 0, 0, 0, 1, "R3 release");
    if (gnt_cycle[6] - ts_take_cycle[6] > GRANT_BOUND)
      fail($sformatf("R3: grant %0d cycles after the request", gnt_cycle[6] - ts_take_cycle[6]));

    // R4: a waiting switch and released entries behind the head complete when the head leaves
    fresh_core("R4 waiting switches and releases complete");
    for (int e = 0; e < 4; e++)
      w[e] = queue_add(e % 2, 72, t300, ORDERED, 0);
    for (int e = 0; e < 4; e++)
      get_expect(1 + e, STATUS_WORK, w[e], "R4");
    tag_expect(4, OP_RELEASE, 0, 0, 0, 1, "R4 release behind the head");
    tag_expect(2, OP_SWITCH, t301, ORDERED, 0, 0, "R4 switch behind the head waits");
    tag_expect(3, OP_RELEASE, 0, 0, 0, 1, "R4 second release behind the head");
    before2 = gnt_count[2];
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, "R4 head released");
    wait_grant(2, before2, "R4 waiting switch completes");
    w[4] = queue_add(0, 72, t300, ORDERED, 0);
    get_expect(5, STATUS_WORK, w[4], "R4 new work in flow 300");
    tag_expect(5, OP_SWITCH, t300, ATOMIC, 0, 1, "R4 flow 300 is not stuck");
    tag_expect(5, OP_RELEASE, 0, 0, 0, 1, "R4");
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "R4");

    // R5: one group, every context on its class, 49 atomic entries in one flow
    fresh_core("R5 no context is bound to atomic work it cannot hold");
    set_class(80, 9);
    for (int c = 0; c < CONTEXTS; c++)
      set_mask(c, 32'h200);
    for (int e = 0; e < 49; e++)
      w[e] = queue_add(e % 2, 80, t300, ATOMIC, 0);
    wait_quiet("R5");
    get_expect(0, STATUS_WORK, w[0], "R5 head");
    for (int c = 1; c < CONTEXTS; c++)
      get_expect(c, STATUS_EMPTY, NONE, "R5 parked work is not handed out");
    tag_expect(0, OP_DESCHEDULE, 0, 0, 80, 1, "R5 deschedule of the head");
    get_expect(0, STATUS_WORK, w[0], "R5 head queued again");
    tag_expect(0, OP_RELEASE, 0, 0, 0, 1, "R5 release");
    for (int e = 1; e < 49; e++) begin
      tick(40);
      get_expect(e % CONTEXTS, STATUS_WORK, w[e], "R5 flow order");
      tag_expect(e % CONTEXTS, OP_RELEASE, 0, 0, 0, 1, "R5 release");
    end
    restore_masks();

    // R6: one operation owes two grants: the atomic hand-off, then a third switch one cycle later
    fresh_core("R6 two grants in one cycle");
    w[0] = queue_add(0, 90, t500, ATOMIC, 0);
    wait_quiet("R6");
    get_expect(0, STATUS_WORK, w[0], "R6 atomic head");
    w[1] = queue_add(0, 90, 0, UNTAGGED, 0);
    wait_quiet("R6");
    get_expect(1, STATUS_WORK, w[1], "R6");
    tag_expect(1, OP_SWITCH, t500, ATOMIC, 0, 0, "R6 switch to atomic waits for the head");
    w[2] = queue_add(0, 91, 0, UNTAGGED, 0);
    wait_quiet("R6");
    get_expect(2, STATUS_WORK, w[2], "R6 third context");
    wait_quiet("R6");
    tick(40);
    before0 = gnt_count[0];
    before1 = gnt_count[1];
    before2 = gnt_count[2];
    taken = cyc + 2;
    ts_queue.push_back('{ctx: 0, op: OP_SWITCH, tag: t501, typ: ORDERED, grp: 0, quick: 0, at: taken});
    ts_queue.push_back('{ctx: 2, op: OP_SWITCH, tag: t502, typ: ORDERED, grp: 0, quick: 0, at: taken});
    engine_state[0] = ENGINE_TAG;
    engine_op[0] = OP_SWITCH;
    engine_tag[0] = t501;
    engine_typ[0] = ORDERED;
    engine_state[2] = ENGINE_TAG;
    engine_op[2] = OP_SWITCH;
    engine_tag[2] = t502;
    engine_typ[2] = ORDERED;
    wait_grant(0, before0, "R6 hand-off");
    wait_grant(1, before1, "R6 hand-off");
    wait_grant(2, before2, "R6 third switch");
    if (gnt_cycle[0] != gnt_cycle[1])
      fail($sformatf("R6: the two grants of one operation leave in cycles %0d and %0d", gnt_cycle[0], gnt_cycle[1]));
    if (gnt_cycle[0] - ts_take_cycle[0] > GRANT_BOUND)
      fail($sformatf("R6: hand-off grant %0d cycles after the request", gnt_cycle[0] - ts_take_cycle[0]));
    if (gnt_cycle[2] - ts_take_cycle[2] > GRANT_BOUND)
      fail($sformatf("R6: third grant %0d cycles after the request", gnt_cycle[2] - ts_take_cycle[2]));
    if (ts_take_cycle[2] != ts_take_cycle[0] + 1)
      fail("R6: the third switch was not taken one cycle after the first");
    for (int c = 0; c < 3; c++)
      tag_expect(c, OP_RELEASE, 0, 0, 0, 1, "R6");

    // R7: entry 0 in a new flow, an append to it, and a drained flow refilled
    fresh_core("R7 entry 0 and an empty flow");
    w[0] = queue_add(0, 95, t700, ORDERED, 0);
    w[1] = queue_add(0, 95, t700, ORDERED, 0);
    get_expect(0, STATUS_WORK, w[0], "R7 entry 0");
    get_expect(1, STATUS_WORK, w[1], "R7 entry 1");
    tag_expect(1, OP_SWITCH, t701, ORDERED, 0, 0, "R7 entry 1 waits behind entry 0");
    before1 = gnt_count[1];
    tag_expect(0, OP_RELEASE, 0, 0, 0, 1, "R7 release entry 0");
    wait_grant(1, before1, "R7 entry 1 follows entry 0");
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, "R7");
    wait_quiet("R7");
    a = queue_add(0, 96, t701, ATOMIC, 0);
    get_expect(2, STATUS_WORK, a, "R7 atomic in an empty flow");
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "R7 flow drained");
    wait_quiet("R7");
    a = queue_add(0, 96, t701, ATOMIC, 0);
    w[3] = queue_add(0, 96, t701, ATOMIC, 0);
    get_expect(2, STATUS_WORK, a, "R7 refilled flow queues its first atomic entry at once");
    get_expect(3, STATUS_EMPTY, NONE, "R7 second atomic entry parked");
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "R7");
    tick(60);
    get_expect(3, STATUS_WORK, w[3], "R7");
    tag_expect(3, OP_RELEASE, 0, 0, 0, 1, "R7");

    // M1: every switching context waits for a head queued in a group; context 0 keeps the software rule
    fresh_core("M1 the context that never switches drains the blocked flow");
    set_class(120, 1);
    set_class(121, 2);
    set_class(122, 3);
    set_mask(1, 32'h2);
    set_mask(2, 32'h4);
    set_mask(3, 32'h8);
    w[0] = queue_add(0, 120, t300, ORDERED, 0);
    w[1] = queue_add(0, 120, t300, ORDERED, 0);
    w[2] = queue_add(0, 121, 0, UNTAGGED, 0);
    w[3] = queue_add(0, 122, t301, ATOMIC, 0);
    wait_quiet("M1");
    get_expect(1, STATUS_WORK, w[0], "M1");
    get_expect(2, STATUS_WORK, w[2], "M1");
    get_expect(3, STATUS_WORK, w[3], "M1");
    tag_expect(1, OP_SWITCH, t300, ATOMIC, 0, 0, "M1 ordered head rejoins behind the queued entry and waits");
    tag_expect(2, OP_SWITCH, t300, ATOMIC, 0, 0, "M1 untagged work waits");
    tag_expect(3, OP_SWITCH, t300, ATOMIC, 0, 0, "M1 atomic work of another flow waits");
    before1 = gnt_count[1];
    get_expect(0, STATUS_WORK, w[1], "M1 the spare context fetches the queued head");
    tag_expect(0, OP_RELEASE, 0, 0, 0, 1, "M1");
    wait_grant(1, before1, "M1 first waiting switch");
    if (gnt_cycle[1] != gnt_cycle[0])
      fail("M1: the head reached by a release is not granted with the release");
    for (int c = 1; c < 4; c++) begin
      if (c < 3)
        before1 = gnt_count[c + 1];
      tag_expect(c, OP_RELEASE, 0, 0, 0, 1, "M1");
      if (c < 3)
        wait_grant(c + 1, before1, "M1 next waiting switch");
    end
    restore_masks();

    completion_stress();
    atomic_port_rate();

    // On the RTL before class writes moved their groups, these fail; they come last so that the cases
    // above still run there.
    class_change_listed();
    class_change_stranded();

    // the second time with completions running in the completion lane, and the third time with the
    // moved group twelfth on its list, so that the completion at the head of the queue stands there
    // through the move for longer than the eight cycles that give it precedence
    for (int chain = 0; chain <= 24; chain += 24)
      class_change_slots(chain, 4);
    class_change_slots(24, 12);
  endtask

  // completions arriving faster than they issue

  localparam int STRESS_FLOWS = 300;

  function automatic int stress_flow(int k);
    return (k * 7 + 3) % FLOWS;
  endfunction

  // every open outcome has emptied the flow
  function automatic bit flow_drained(int f);
    foreach (board.cand[i])
      if (board.cand[i].gf(f).head != NONE)
        return 0;
    return 1;
  endfunction

  function automatic bit completions_pending();
    foreach (board.cand[i])
      if (board.cand[i].pend.size() > 0)
        return 1;
    return 0;
  endfunction

  // 300 flows each hold A (queued), then B and C (released behind it). While both add-work ports stream
  // untagged work and get-work requests keep coming, contexts fetch and release every A, and each release
  // needs two completions: B leaves, then C.
  task automatic completion_stress();
    int f;
    int start;
    int drained;
    int next;
    int n;
    int port;
    int x[24];
    int y[24];
    int prior[CONTEXTS];
    bit [31:0] cycles0;
    bit [31:0] issued0;
    bit [31:0] conflicts0;
    bit [31:0] completions0;
    bit [31:0] cycles1;
    bit [31:0] issued1;
    bit [31:0] conflicts1;
    bit [31:0] completions1;
    string what;
    what = "completion stress: 300 flows of A, B and C";
    fresh_core(what);
    set_class(600, 1);
    set_class(601, 2);
    set_class(602, 3);
    set_class(603, 4);
    for (int c = 0; c < 16; c++)
      set_mask(c, 32'h4);

    // A in group 600, B and C in group 601, each flow on one port so that it keeps its order
    for (int k = 0; k < STRESS_FLOWS; k++) begin
      f = stress_flow(k);
      void'(queue_add(k % 2, 600, tag_for_flow(f, 22'(3 * k)), ORDERED, 0));
      void'(queue_add(k % 2, 601, tag_for_flow(f, 22'(3 * k + 1)), ORDERED, 0));
      void'(queue_add(k % 2, 601, tag_for_flow(f, 22'(3 * k + 2)), ORDERED, 0));
    end
    wait_quiet(what);

    // contexts 0 to 15 see class 2 alone, and fetch and release every B and C
    set_traffic_defaults();
    manual(16, CONTEXTS - 1);
    knob_add_aw = 0;
    knob_add_pi = 0;
    knob_get = 100;
    knob_switch = 0;
    knob_deschedule = 0;
    knob_hold_min = 0;
    knob_hold_max = 1;
    gen_on = 1;
    start = cyc;
    while (releases_taken < 2 * STRESS_FLOWS) begin
      tick(8);
      if (cyc - start > 20000)
        fail($sformatf("%s: %0d of %0d releases of B and C taken after 20000 cycles", what, releases_taken,
                       2 * STRESS_FLOWS));
    end
    gen_on = 0;
    wait_quiet(what);
    restore_masks();

    // the register port stays idle from here until every flow is empty
    snapshot_completions(cycles0, issued0, conflicts0, completions0);
    set_traffic_defaults();
    knob_add_aw = 100;
    knob_add_pi = 100;
    knob_ordered = 0;
    knob_atomic = 0;
    knob_groups = 1;
    knob_group_base = 602;
    knob_get = 100;
    knob_switch = 0;
    knob_deschedule = 0;
    knob_hold_min = 0;
    knob_hold_max = 2;

    // B and C hold entries that the engines count as released, so this keeps 100 entries spare
    knob_high = STRESS_FLOWS + 100;
    chain_issued.delete();
    chain_group = 600;
    chain_record = 1;
    gen_on = 1;
    start = cyc;
    next = 0;
    while (next < STRESS_FLOWS || completions_pending()) begin
      tick(1);
      while (next < STRESS_FLOWS && flow_drained(stress_flow(next)))
        next++;
      if (cyc - start > 30000)
        fail($sformatf("%s: flow %0d (%0d of %0d) still holds entries after 30000 cycles", what, stress_flow(next),
                       next, STRESS_FLOWS));
    end
    drained = cyc - start;
    gen_on = 0;
    wait_quiet(what);
    chain_record = 0;
    if (chain_issued.size() != STRESS_FLOWS)
      fail($sformatf("%s: %0d releases of A seen, expected %0d", what, chain_issued.size(), STRESS_FLOWS));
    note($sformatf("%s: at least %0d completions queued at a release of A", what,
                   check_queue_bound(chain_issued, 2, what)));
    snapshot_completions(cycles1, issued1, conflicts1, completions1);
    port = int'(issued1 - issued0) - int'(completions1 - completions0);
    note($sformatf("%s: flows empty %0d cycles after traffic started; between snapshots %0d cycles, %0d issued, %0d port operations (%0.1f%%), %0d completions (%0.1f%%), %0d conflict cycles",
                   what, drained, cycles1 - cycles0, issued1 - issued0, port,
                   100.0 * real'(port) / real'(issued1 - issued0), completions1 - completions0,
                   100.0 * real'(completions1 - completions0) / real'(issued1 - issued0), conflicts1 - conflicts0));
    if (completions1 - completions0 != 2 * STRESS_FLOWS)
      fail($sformatf("%s: %0d completions issued, expected %0d (B and C of every flow leave)", what,
                     completions1 - completions0, 2 * STRESS_FLOWS));

    // every entry is free again once the untagged work is drained
    drain_all(what);
    reg_write_word(REG_CONTROL, 32'h2);
    reg_expect(REG_FREE, ENTRIES, $sformatf("%s: FREE once every entry has left", what));

    // each flow takes new ordered work in order: X heads it, so a switch of Y behind X waits for X
    manual(0, CONTEXTS - 1);
    for (int base = 0; base < STRESS_FLOWS; base += 24) begin
      n = (STRESS_FLOWS - base < 24) ? STRESS_FLOWS - base : 24;
      for (int i = 0; i < n; i++) begin
        f = stress_flow(base + i);
        x[i] = queue_add(0, 603, tag_for_flow(f, 22'h155), ORDERED, 0);
        y[i] = queue_add(0, 603, tag_for_flow(f, 22'h2aa), ORDERED, 0);
      end
      wait_quiet(what);
      for (int c = 0; c < 2 * n; c++)
        prior[c] = rsp_count[c];
      for (int i = 0; i < n; i++) begin
        queue_get(2 * i, 0);
        queue_get(2 * i + 1, 0);
      end
      for (int c = 0; c < 2 * n; c++)
        wait_response(c, prior[c], what);
      for (int i = 0; i < n; i++)
        if (rsp_wid[2 * i] != x[i] || rsp_wid[2 * i + 1] != y[i])
          fail($sformatf("%s: new work of flow %0d comes out as %0d and %0d, expected %0d and %0d", what,
                         stress_flow(base + i), rsp_wid[2 * i], rsp_wid[2 * i + 1], x[i], y[i]));
      for (int i = 0; i < n; i++) begin
        prior[2 * i + 1] = gnt_count[2 * i + 1];
        queue_tag(2 * i + 1, OP_SWITCH, 0, UNTAGGED, 0, 0, 0);
      end
      tick(24);
      for (int i = 0; i < n; i++)
        if (gnt_count[2 * i + 1] != prior[2 * i + 1])
          fail($sformatf("%s: a switch behind the new head of flow %0d completes before the head leaves", what,
                         stress_flow(base + i)));
      for (int i = 0; i < n; i++) begin
        prior[2 * i] = gnt_count[2 * i];
        queue_tag(2 * i, OP_RELEASE, 0, 0, 0, 0, 0);
      end
      for (int i = 0; i < n; i++) begin
        wait_grant(2 * i, prior[2 * i], what);
        wait_grant(2 * i + 1, prior[2 * i + 1], what);
        if (gnt_cycle[2 * i + 1] < gnt_cycle[2 * i])
          fail($sformatf("%s: the switch behind the new head of flow %0d completes before the head's release",
                         what, stress_flow(base + i)));
      end
      for (int i = 0; i < n; i++)
        queue_tag(2 * i + 1, OP_RELEASE, 0, 0, 0, 0, 0);
      wait_quiet(what);
    end
  endtask

  // atomic flows with work always waiting: each item is an add-work, a get-work and a release, and the
  // release of an atomic head queues the next parked entry by a completion

  localparam int ATOMIC_FLOWS = 64;
  localparam int ATOMIC_GROUP = 620;

  // Both add-work ports are offered work in every cycle while fewer than limit entries are live. The
  // flows take it in turn, as the group hands their heads out in turn, so no flow runs empty. An add-work
  // to an empty flow would join the group, and its order with each pending completion would stay open
  // until the group had handed out every entry ahead of them.
  task automatic atomic_stream(int cycles, int limit, ref int next);
    for (int i = 0; i < cycles; i++) begin
      for (int port = 0; port < 2; port++)
        if ((port == 0 ? aw_queue.size() : pi_queue.size()) == 0 && live_entries() < limit) begin
          void'(queue_add(port, ATOMIC_GROUP, tag_for_flow(640 + next % ATOMIC_FLOWS, 22'(next)), ATOMIC, 0));
          next++;
        end
      tick(1);
    end
  endtask

  task automatic atomic_port_rate();
    bit [31:0] cycles0;
    bit [31:0] issued0;
    bit [31:0] conflicts0;
    bit [31:0] completions0;
    bit [31:0] cycles1;
    bit [31:0] issued1;
    bit [31:0] conflicts1;
    bit [31:0] completions1;
    int next;
    int empty0;
    int gaps;
    real rate;
    string what;
    what = "atomic flows with work always waiting";
    fresh_core(what);
    set_traffic_defaults();
    knob_add_aw = 0;
    knob_add_pi = 0;
    knob_get = 100;
    knob_switch = 0;
    knob_deschedule = 0;
    knob_hold_min = 0;
    knob_hold_max = 0;
    steer_limit = 1 << 30;

    // five entries a flow before the first get-work, so that the group keeps dozens of queued heads
    next = 0;
    atomic_stream(5 * ATOMIC_FLOWS / 2 + 40, 5 * ATOMIC_FLOWS, next);
    gen_on = 1;
    atomic_stream(400, 5 * ATOMIC_FLOWS, next);
    snapshot_completions(cycles0, issued0, conflicts0, completions0);
    empty0 = board.one().count[COUNT_EMPTY];
    gaps = offer_gaps;
    atomic_stream(2000, 5 * ATOMIC_FLOWS, next);
    snapshot_completions(cycles1, issued1, conflicts1, completions1);
    gaps = offer_gaps - gaps;
    rate = port_rate(cycles1 - cycles0, issued1 - issued0, conflicts1 - conflicts0, completions1 - completions0, 0);
    $display("FIGURE atomic_port_ops_per_kcycle %0.1f", rate);
    rate = port_rate(cycles1 - cycles0, issued1 - issued0, gaps, completions1 - completions0, 0);
    $display("FIGURE atomic_raw_port_ops_per_kcycle %0.1f", rate);
    note($sformatf("%s: %0d cycles, %0d issued, %0d completions, %0d conflict cycles, %0d cycles with no request offered, %0d get-works found no work",
                   what, cycles1 - cycles0, issued1 - issued0, completions1 - completions0, conflicts1 - conflicts0,
                   gaps, board.one().count[COUNT_EMPTY] - empty0));
    gen_on = 0;
    drain_all(what);
  endtask

  // class writes of groups that hold work

  // R8: class 4 lists groups 110, 111 and 112 when 111 moves to class 6
  task automatic class_change_listed();
    int w[6];
    fresh_core("R8 class change of a listed group");
    set_class(110, 4);
    set_class(111, 4);
    set_class(112, 4);
    set_mask(10, 32'h10);
    set_mask(11, 32'h40);
    for (int i = 0; i < 2; i++) begin
      w[3 * i] = queue_add(0, 110, 0, UNTAGGED, 0);
      w[3 * i + 1] = queue_add(0, 111, 0, UNTAGGED, 0);
      w[3 * i + 2] = queue_add(0, 112, 0, UNTAGGED, 0);
    end
    wait_quiet("R8");
    set_class(111, 6);
    get_expect(11, STATUS_WORK, w[1], "R8 moved group served by its new class");
    tag_expect(11, OP_RELEASE, 0, 0, 0, 1, "R8");
    get_expect(10, STATUS_WORK, w[2], "R8 the group behind the moved one comes first");
    tag_expect(10, OP_RELEASE, 0, 0, 0, 1, "R8");
    get_expect(10, STATUS_WORK, w[0], "R8 the group ahead of the moved one went to the tail");
    tag_expect(10, OP_RELEASE, 0, 0, 0, 1, "R8");
    get_expect(10, STATUS_WORK, w[5], "R8");
    tag_expect(10, OP_RELEASE, 0, 0, 0, 1, "R8");
    get_expect(11, STATUS_WORK, w[4], "R8");
    tag_expect(11, OP_RELEASE, 0, 0, 0, 1, "R8");
    get_expect(11, STATUS_EMPTY, NONE, "R8 class 6 empty");
    get_expect(10, STATUS_WORK, w[3], "R8");
    tag_expect(10, OP_RELEASE, 0, 0, 0, 1, "R8");
    restore_masks();
  endtask

  // work of a group whose class is in the context's mask, then its release
  task automatic take_in_mask(int c, int wid, bit [31:0] mask, int class_of[int], string what);
    int g;
    get_expect(c, STATUS_WORK, wid, what);
    g = int'(engine_desc[c][108:98]);
    if (!class_of.exists(g) || !mask[class_of[g]])
      fail($sformatf("%s: context %0d with mask %h gets work of group %0d", what, c, mask, g));
    tag_expect(c, OP_RELEASE, 0, 0, 0, 1, what);
  endtask

  // Group 5 holds work on class 3's ready list, behind group 6 and ahead of group 7, when it moves to
  // class 4 and class 3 then leaves every mask. Nothing but the class write can bring group 5 to a
  // context.
  task automatic class_change_stranded();
    int w5[3];
    int w6;
    int w7;
    int w8;
    int later;
    int class_of[int];
    bit [31:0] mask[CONTEXTS];
    string what;
    what = "class write of group 5 from class 3 to class 4 while it holds work";
    fresh_core(what);
    for (int g = 5; g < 8; g++)
      set_class(g, 3);
    set_class(8, 4);
    for (int c = 0; c < CONTEXTS; c++)
      mask[c] = all_classes();
    mask[20] = 32'h8;
    mask[21] = 32'h10;
    mask[22] = 32'h18;
    for (int c = 20; c < 23; c++)
      set_mask(c, mask[c]);
    w6 = queue_add(0, 6, 0, UNTAGGED, 0);
    w5[0] = queue_add(0, 5, 0, UNTAGGED, 0);
    w5[1] = queue_add(0, 5, tag_for_flow(310, 22'h5), ORDERED, 0);
    w5[2] = queue_add(0, 5, tag_for_flow(311, 22'h5), ATOMIC, 0);
    w7 = queue_add(0, 7, 0, UNTAGGED, 0);
    w8 = queue_add(0, 8, 0, UNTAGGED, 0);
    wait_quiet(what);

    set_class(5, 4);
    for (int c = 0; c < CONTEXTS; c++) begin
      mask[c] &= ~32'h8;
      set_mask(c, mask[c]);
    end
    class_of[5] = 4;
    class_of[6] = 3;
    class_of[7] = 3;
    class_of[8] = 4;

    // group 5 joined class 4 behind group 8, and keeps its entries in order
    get_expect(20, STATUS_EMPTY, NONE, $sformatf("%s: a context left with no class", what));
    take_in_mask(21, w8, mask[21], class_of, what);
    take_in_mask(21, w5[0], mask[21], class_of, $sformatf("%s: class 4 serves group 5", what));
    later = queue_add(0, 5, 0, UNTAGGED, 0);
    take_in_mask(22, w5[1], mask[22], class_of, what);
    take_in_mask(21, w5[2], mask[21], class_of, what);
    take_in_mask(22, later, mask[22], class_of, $sformatf("%s: work added after the write", what));
    get_expect(21, STATUS_EMPTY, NONE, $sformatf("%s: group 5 drained", what));
    later = queue_add(0, 5, 0, UNTAGGED, 0);
    take_in_mask(21, later, mask[21], class_of, $sformatf("%s: group 5 refilled joins class 4", what));

    // class 3 kept groups 7 and 6, in that order, for the masks that hold it again
    restore_masks();
    for (int c = 0; c < CONTEXTS; c++)
      mask[c] = all_classes();
    take_in_mask(0, w7, mask[0], class_of, $sformatf("%s: the group behind group 5 comes first", what));
    take_in_mask(1, w6, mask[1], class_of, $sformatf("%s: the group ahead of group 5 went to the tail", what));
  endtask

  // A class write that moves group 34 from fourth place on class 3's list issues in the completion lane
  // and then holds the port lane for six cycles: a stall, four move steps and the stall of the last step
  // in P2. Refused get-works (contexts 48 to 63) change nothing and show their issue cycles in their
  // responses. They come every fourth cycle, and in every cycle from just before the write's request on,
  // where the write must leave a gap of exactly six cycles plus any conflict cycles. With place other
  // than 4 the list is groups 140 on, and the moved group stands at that place.
  //
  // With a chain, a head in flow 230 with that many released entries behind it is released as the
  // stream starts, so that leave completions run in the completion lane around the write, and an atomic
  // head in flow 231 is released a little later, so that a join completion adds group 38 to class 3.
  task automatic class_change_slots(int chain, int place);
    localparam int DENSE = 32;
    int w[$];
    int base;
    int moved;
    int id;
    int prior;
    int after;
    int start;
    int dense_from;
    int first;
    int last;
    int count;
    int gap;
    string what;
    what = choose(chain == 0, "issue slots of a class write that moves its group",
                  $sformatf("issue slots of a class write that moves its group while %0d leave completions run", chain));
    what = $sformatf("%s (place %0d)", what, place);
    base = place == 4 ? 31 : 140;
    moved = base + place - 1;
    fresh_core(what);
    for (int i = 0; i <= place; i++)
      set_class(base + i, 3);
    for (int i = 0; i <= place; i++)
      w.push_back(queue_add(0, base + i, 0, UNTAGGED, 0));
    if (chain > 0) begin
      set_class(36, 6);
      set_class(37, 7);
      set_class(38, 3);
      set_class(39, 6);
      set_mask(20, 32'h40);
      set_mask(22, 32'h40);
      for (int c = 23; c < 23 + chain; c++)
        set_mask(c, 32'h80);
      void'(queue_add(0, 36, tag_for_flow(230, 22'h1), ORDERED, 0));
      for (int k = 0; k < chain; k++)
        void'(queue_add(0, 37, tag_for_flow(230, 22'(k + 2)), ORDERED, 0));
      void'(queue_add(0, 39, tag_for_flow(231, 22'h1), ATOMIC, 0));
      void'(queue_add(0, 38, tag_for_flow(231, 22'h2), ATOMIC, 0));
      wait_quiet(what);
      get_expect(20, STATUS_WORK, NONE, what);
      get_expect(22, STATUS_WORK, NONE, what);
      hold_each(23, chain, what);
      release_each(23, chain, what);
    end
    wait_quiet(what);
    read_conflicts(prior);

    // the slot check needs stream operations from before the write is announced to the model
    rsp_record_cycles.delete();
    rsp_record_contexts.delete();
    rsp_record = 1;
    start = cyc;
    id = NONE;
    dense_from = NONE;
    while (id == NONE || reg_done_id < id || cyc - dense_from < DENSE + 40) begin
      if (id == NONE && cyc - start >= 16) begin
        id = reg_next_id++;
        reg_queue.push_back('{write: 1, addr: REG_CLASS + 16'(moved), data: 4, id: id});
      end
      if (id != NONE && dense_from == NONE && (reg_req || (reg_state == REG_ANNOUNCE && reg_lead <= 1))) begin
        dense_from = cyc;
        if (chain > 0) begin
          queue_tag(20, OP_RELEASE, 0, 0, 0, 0, cyc + 1);
          queue_tag(22, OP_RELEASE, 0, 0, 0, 0, cyc + 12);
        end
      end
      if (dense_from != NONE && cyc - dense_from < DENSE)
        gw_queue.push_back('{ctx: CONTEXTS + cyc % 12, at: cyc + 1});
      else if (cyc % 4 == 0)
        gw_queue.push_back('{ctx: CONTEXTS + 12 + cyc % 4, at: cyc + 1});
      tick(1);
      if (cyc - start > 2000)
        fail($sformatf("%s: the class write is not acknowledged", what));
    end
    wait_quiet(what);
    rsp_record = 0;
    read_conflicts(after);

    first = NONE;
    last = NONE;
    count = 0;
    foreach (rsp_record_contexts[i])
      if (rsp_record_contexts[i] < CONTEXTS + 12) begin
        if (first == NONE)
          first = rsp_record_cycles[i];
        last = rsp_record_cycles[i];
        count++;
      end
    // the two releases of the chain case are port operations inside the stream
    gap = last - first + 1 - count - (chain > 0 ? 2 : 0);
    note($sformatf("%s: %0d refused get-works in every cycle leave a gap of %0d cycles, %0d conflict cycles", what,
                   count, gap, after - prior));
    if (count != DENSE || gap != place + 2 + after - prior) begin
      string text;
      text = "";
      foreach (rsp_record_contexts[i])
        if (rsp_record_contexts[i] < CONTEXTS + 12)
          text = {text, $sformatf(" %0d", rsp_record_cycles[i])};
      note($sformatf("%s: responses in cycles%s", what, text));
      fail($sformatf("%s: the stream around the write has a gap of %0d cycles, expected %0d (%0d of %0d responses)",
                     what, gap, place + 2 + after - prior, count, DENSE));
    end

    // class 3 lists 35, 31, 32 and 33, class 4 lists 34, and the round robin still starts after class 19;
    // group 38 joins class 3 before or after the move
    get_expect(0, STATUS_WORK, w[place], $sformatf("%s: the group behind the moved one leads class 3", what));
    get_expect(1, STATUS_WORK, w[place - 1], $sformatf("%s: the moved group on class 4", what));
    for (int i = 0; i < place - 1; i++)
      get_expect(2 + i, STATUS_WORK, chain == 0 ? w[i] : NONE, $sformatf("%s: groups ahead of the moved one, in order", what));
    if (chain > 0)
      get_expect(place + 1, STATUS_WORK, NONE, what);
    release_each(0, CONTEXTS, what);
    restore_masks();
  endtask

  // register port

  task automatic test_registers();
    bit [31:0] v;
    bit [31:0] v2;
    bit [31:0] pattern;
    int g;
    int k;
    int groups[$];
    bit [15:0] mask_gaps[] = '{16'h00f0, 16'h013f, 16'h0170, 16'h017f, 16'h01c0};
    bit [15:0] empty_addresses[] = '{16'h0003, 16'h000f, 16'h001c, 16'h00ff, 16'h0130, 16'h0fff, 16'h1800, 16'hffff};

    reg_expect(REG_CONTROL, 0, "CONTROL after reset");
    reg_write_word(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 0, "CONTROL quick-return bit is reserved");
    reg_write_word(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, 0, "CONTROL reads zero");
    foreach (empty_addresses[i]) begin
      reg_write_word(empty_addresses[i], 32'hffff_ffff);
      reg_expect(empty_addresses[i], 0, "unused address");
    end
    foreach (mask_gaps[i]) begin
      reg_write_word(mask_gaps[i], 32'hffff_ffff);
      reg_expect(mask_gaps[i], 0, "unused address beside the masks");
    end
    reg_expect(REG_MASK, all_classes(), "MASK after reset");
    reg_expect(REG_MASK_HIGH, high_classes(), "MASK_HIGH after reset");
    reg_expect(REG_MASK_HIGH + 16'(CONTEXTS - 1), high_classes(), "MASK_HIGH after reset");
    reg_expect(REG_CLASS, 0, "CLASS after reset");
    reg_expect(REG_ID, ID_VALUE, "ID");

    for (int c = 0; c < CONTEXTS; c++) begin
      pattern = (32'h9e37_79b9 * (c + 1)) & all_classes();
      set_mask(c, pattern);
      force_mask(c, 64'(pattern));
    end
    for (int c = 0; c < CONTEXTS; c++)
      reg_expect(REG_MASK + 16'(c), (32'h9e37_79b9 * (c + 1)) & all_classes(), "MASK pattern");

    // MASK_HIGH holds only the classes above 31, and reads 0 and ignores writes up to 32 classes
    for (int c = 0; c < CONTEXTS; c += 3) begin
      pattern = 32'h5a5a_c3c3 ^ (32'h0101_0101 * c);
      set_mask_high(c, pattern);
      reg_expect(REG_MASK_HIGH + 16'(c), pattern & high_classes(), "MASK_HIGH pattern");
    end
    for (int c = 0; c < CONTEXTS; c++)
      reg_expect(REG_MASK + 16'(c), (32'h9e37_79b9 * (c + 1)) & all_classes(), "MASK after MASK_HIGH writes");
    restore_masks();

    for (int i = 0; i < 24; i++) begin
      g = rng.below(GROUPS);
      k = rng.below(num_classes);
      set_class(g, k);
      reg_expect(REG_CLASS + 16'(g), 32'(k), "CLASS");
      set_class(g, num_classes + rng.below(64 - num_classes));
      reg_expect(REG_CLASS + 16'(g), 32'(k), "CLASS write of a class out of range is ignored");
      set_class(g, 0);
    end

    // counters hold between snapshots
    gen_on = 1;
    reg_write_word(REG_CONTROL, 32'h2);
    reg_read_word(REG_CYCLES, v);
    tick(200);
    reg_read_word(REG_CYCLES, v2);
    if (v2 != v)
      fail("CYCLES changes without a snapshot");
    reg_read_word(REG_ADDS, v);
    tick(100);
    reg_expect(REG_ADDS, v, "ADDS holds without a snapshot");
    reg_write_word(REG_CONTROL, 32'h2);
    reg_read_word(REG_CYCLES, v2);
    if (v2 <= v)
      fail("CYCLES does not advance after a snapshot");

    // masks and classes change in traffic; a context never gets work outside its mask
    for (int c = 0; c < CONTEXTS; c++)
      engine_auto[c] = 1;
    knob_groups = 16;
    knob_group_base = 64;
    for (int i = 0; i < 16; i++) begin
      set_class(64 + i, i % 8);
      groups.push_back(64 + i);
    end
    for (int round = 0; round < 40; round++) begin
      if (round % 2 == 0) begin
        k = SPARE_CONTEXTS + rng.below(CONTEXTS - SPARE_CONTEXTS);
        pattern = 32'(rng.next()) & 32'hff;
        set_mask(k, pattern);
        reg_expect(REG_MASK + 16'(k), pattern, "MASK in traffic");
      end else begin
        g = groups[rng.below(groups.size())];
        k = rng.below(8);
        set_class(g, k);
        reg_expect(REG_CLASS + 16'(g), 32'(k), "CLASS in traffic");
      end
      tick(rng.range(10, 80));
    end
    drain_all("registers");

    // a context with no class gets no work
    set_mask(0, 0);
    set_mask_high(0, 0);
    engine_auto[0] = 0;
    void'(queue_add(0, 64, 0, UNTAGGED, 0));
    wait_quiet("empty mask");
    get_expect(0, STATUS_EMPTY, NONE, "empty mask");
    restore_masks();
    check_counters("registers");
  endtask

  // core reset alone

  // requests presented prior initialization ends transfer on its first ready edge
  task automatic first_cycle_after_core_reset(int hold);
    int wa;
    int wp;
    int prior;
    manual(0, 7);
    gen_on = 0;
    core_reset(hold);
    wa = queue_add(0, 5, tag_for_flow(5, 22'h5), ATOMIC, 0);
    wp = queue_add(1, 5, tag_for_flow(5, 22'h6), ATOMIC, 0);
    prior = rsp_count[5];
    queue_get(5, 0);
    queue_tag(6, OP_RELEASE, 0, 0, 0, 0, 0);
    engine_state[6] = ENGINE_DISCARD;
    wait_live("first cycle after core reset");
    tick(1);
    if (transfers_at_init != 4'hf)
      fail($sformatf("requests presented during initialization are not all taken on its first edge (%b)", transfers_at_init));
    wait_response(5, prior, "first cycle after core reset");
    if (rsp_wid[5] != wa)
      fail("the get-work taken with the first add-work does not return it");
    tag_expect(5, OP_RELEASE, 0, 0, 0, 1, "after core reset");
    tick(40);
    get_expect(5, STATUS_WORK, wp, "after core reset");
    tag_expect(5, OP_RELEASE, 0, 0, 0, 1, "after core reset");
    for (int c = 0; c < 8; c++)
      engine_auto[c] = 1;
  endtask

  task automatic wait_request();
    int start;
    start = cyc;
    while (!reg_req) begin
      tick(1);
      if (cyc - start > 400)
        fail("reg_req does not rise for a queued access");
    end
  endtask

  task automatic wait_access(int id, string what);
    int start;
    start = cyc;
    while (reg_done_id < id) begin
      tick(1);
      if (cyc - start > 4000)
        fail($sformatf("%s: the access is not acknowledged", what));
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] pre;
    bit [31:0] v;
    bit [31:0] m;
    int id;
    int delays[] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 20, 24, 32, 40};

    // mid-traffic, with ports stalled and handshakes open
    for (int round = 0; round < 3; round++) begin
      set_traffic_defaults();
      knob_add_aw = 100;
      knob_add_pi = 100;
      knob_get = 100;
      knob_hold_max = 3;
      gen_on = 1;
      tick(rng.range(300, 700));
      gen_on = 0;
      core_reset(4 + round * 3);
      wait_live("core reset in traffic");
      tick(20);
    end
    first_cycle_after_core_reset(5);

    // R9: core reset at every phase of a register read and write
    manual(0, CONTEXTS - 1);
    foreach (delays[i]) begin
      wait_quiet("R9");
      for (int e = 0; e < 3; e++)
        void'(queue_add(0, 9, 0, UNTAGGED, 0));
      wait_quiet("R9");
      reg_write_word(REG_CONTROL, 32'h2);
      reg_read_word(REG_ADDS, pre);
      if (pre == 0)
        fail("R9: ADDS reads zero although work was added");
      id = reg_next_id++;
      reg_queue.push_back('{write: 0, addr: REG_ADDS, data: 0, id: id});
      wait_request();
      tick(delays[i]);
      core_reset(4);
      wait_access(id, "R9 read");
      if ((reg_result != pre || delays[i] == 0) && reg_result != 0)
        fail($sformatf("R9: read of ADDS cut by a core reset %0d cycles into the handshake returns %h, expected %s0",
                       delays[i], reg_result, delays[i] == 0 ? "" : $sformatf("%h or ", pre)));
      wait_live("R9");

      m = 32'(rng.next()) & all_classes();
      id = reg_next_id++;
      reg_queue.push_back('{write: 1, addr: REG_MASK + 16'd7, data: m, id: id});
      wait_request();
      tick(delays[i]);
      note($sformatf("R9: core reset %0d cycles into a MASK write, reg_ack %b", delays[i], reg_ack));
      core_reset(4);
      wait_access(id, "R9 write");
      wait_live("R9");
      reg_read_word(REG_MASK + 16'd7, v);
      if (v != m && (v != all_classes() || delays[i] == 0))
        fail($sformatf("R9: MASK write cut by a core reset %0d cycles into the handshake reads %h, expected %h%s",
                       delays[i], v, m, delays[i] == 0 ? "" : $sformatf(" or the reset value %h", all_classes())));
      if (v != m)
        note($sformatf("R9: the MASK write cut %0d cycles into the handshake did not survive the reset", delays[i]));
      force_mask(7, 64'(v));
      set_mask(7, all_classes());
      reg_expect(REG_ID, ID_VALUE, "R9: access after the core reset");
    end
    for (int c = 0; c < CONTEXTS; c++)
      engine_auto[c] = 1;
  endtask

  // register-port reset alone

  task automatic test_reg_reset();
    bit [31:0] v;
    bit [31:0] old;
    bit [31:0] m;
    int id;
    int start;
    int delays[] = '{0, 1, 2, 3, 4, 5, 6, 8};
    manual(40, CONTEXTS - 1);
    set_traffic_defaults();
    knob_add_aw = 60;
    knob_add_pi = 40;
    knob_get = 80;
    for (int c = 40; c < CONTEXTS; c++)
      engine_auto[c] = 0;
    gen_on = 1;
    tick(300);

    // reset at each phase of a write; the core traffic goes on untouched
    foreach (delays[i]) begin
      reg_read_word(REG_MASK + 16'd44, old);
      m = 32'(rng.next()) & all_classes();
      id = reg_next_id++;
      reg_queue.push_back('{write: 1, addr: REG_MASK + 16'd44, data: m, id: id});
      repeat (delays[i] + 1) @(posedge reg_clk);
      fork
        reg_reset(4);
        begin
          // an access asked for while the port is in reset starts on its first edge after it
          @(negedge reg_rst_n);
          reg_queue.push_back('{write: 0, addr: REG_ID, data: 0, id: reg_next_id++});
        end
      join
      wait_access(reg_next_id - 1, "first access after register-port reset");
      if (reg_result != ID_VALUE)
        fail($sformatf("first access after register-port reset reads %h", reg_result));
      reg_read_word(REG_MASK + 16'd44, v);
      if (v != m && v != old)
        fail($sformatf("MASK write cut by a register-port reset reads %h, expected %h or %h", v, old, m));
      force_mask(44, 64'(v));
      tick(rng.range(5, 40));
    end

    // reset while the acknowledge is high and while it falls
    for (int phase = 0; phase < 2; phase++) begin
      reg_write_word(REG_CONTROL, 32'h2);
      id = reg_next_id++;
      reg_queue.push_back('{write: 0, addr: REG_CYCLES, data: 0, id: id});
      start = cyc;
      while (phase == 0 ? !reg_ack : !(reg_ack && !reg_req)) begin
        tick(1);
        if (cyc - start > 4000)
          fail("register-port reset test: the handshake does not reach its phase");
      end
      reg_reset(3);
      reg_expect(REG_ID, ID_VALUE, "access after register-port reset");
    end
    restore_masks();
    for (int c = 40; c < CONTEXTS; c++)
      engine_auto[c] = 1;
    tick(200);
    gen_on = 0;
  endtask

  // limits, refusals and latency

  task automatic isolated_latency();
    int w;
    bit [31:0] t;
    t = tag_for_flow(900, 22'h9);
    manual(0, 3);
    wait_quiet("latency");
    tick(60);
    w = queue_add(0, 300, t, ATOMIC, 0);
    tick(60);
    get_expect(0, STATUS_WORK, w, "latency");
    tick(60);
    get_expect(1, STATUS_EMPTY, NONE, "latency empty");
    tick(60);
    get_expect(0, STATUS_REFUSED, NONE, "latency refused");
    tick(60);
    tag_expect(0, OP_SWITCH, t, ORDERED, 0, 1, "latency switch");
    tick(60);
    tag_expect(0, OP_SWITCH, t, ATOMIC, 0, 1, "latency switch to atomic");
    tick(60);
    tag_expect(0, OP_SWITCH, t, UNTAGGED, 0, 1, "latency switch untagged");
    tick(60);
    tag_expect(0, OP_DESCHEDULE, 0, 0, 301, 1, "latency deschedule");
    tick(60);
    get_expect(2, STATUS_WORK, w, "latency");
    tick(60);
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "latency release");
    tick(60);
  endtask

  // requests sent before the response or grant of the previous one are judged as if the context had waited
  task automatic eager_requests();
    int x;
    int y;
    int prior;
    bit [31:0] t;
    t = tag_for_flow(902, 22'h2);
    wait_quiet("eager requests");
    x = queue_add(0, 220, 0, UNTAGGED, 0);
    wait_quiet("eager requests");
    prior = gnt_count[12];
    gw_queue.push_back('{ctx: 12, at: cyc + 2});
    ts_queue.push_back('{ctx: 12, op: OP_RELEASE, tag: 0, typ: 0, grp: 0, quick: 0, at: cyc + 3});
    engine_state[12] = ENGINE_TAG;
    engine_op[12] = OP_RELEASE;
    tick(20);
    if (rsp_wid[12] != x || gnt_count[12] != prior + 1)
      fail("a release sent right after its get-work is not served on the entry that the get-work returned");
    engine_state[12] = ENGINE_IDLE;

    prior = gnt_count[13];
    gw_queue.push_back('{ctx: 13, at: cyc + 2});
    ts_queue.push_back('{ctx: 13, op: OP_RELEASE, tag: 0, typ: 0, grp: 0, quick: 0, at: cyc + 3});
    engine_state[13] = ENGINE_TAG;
    engine_op[13] = OP_RELEASE;
    tick(20);
    if (rsp_status[13] != STATUS_EMPTY || gnt_count[13] != prior)
      fail("a release sent right after a get-work that finds no work is not discarded");
    engine_state[13] = ENGINE_IDLE;

    y = queue_add(0, 220, t, ORDERED, 0);
    get_expect(14, STATUS_WORK, y, "eager requests");
    prior = gnt_count[14];
    ts_queue.push_back('{ctx: 14, op: OP_SWITCH, tag: t, typ: ATOMIC, grp: 0, quick: 0, at: cyc + 2});
    ts_queue.push_back('{ctx: 14, op: OP_DESCHEDULE, tag: 0, typ: 0, grp: 221, quick: 0, at: cyc + 2});
    gw_queue.push_back('{ctx: 14, at: cyc + 4});
    engine_state[14] = ENGINE_GET;
    tick(24);
    if (gnt_count[14] != prior + 2 || rsp_wid[14] != y)
      fail("a switch, deschedule and get-work sent back to back are not served in turn");
    engine_state[14] = ENGINE_HOLD;
    engine_desc[14] = descriptor(0, t, ATOMIC, 221);
    tag_expect(14, OP_RELEASE, 0, 0, 0, 1, "eager requests");
  endtask

  // ordered entries released or switched behind their head at every part of the entry range: in each
  // round twelve entries of one flow are held, those of one parity are released behind the head and the
  // others switch and wait, and the release of the head lets every switch complete in flow order; the
  // windows tile the entry range, and a second pass swaps the parities
  task automatic entry_sweep(int pass);
    int w[12];
    int prior[12];
    int held[$];
    int parity;
    bit [31:0] t;
    set_class(210, NUM_CLASSES_SWEEP);
    set_class(211, NUM_CLASSES_SWEEP - 1);
    for (int c = 8; c < 20; c++)
      set_mask(c, 32'(1) << (NUM_CLASSES_SWEEP - 1));
    for (int round = 0; live_entries() < ENTRIES - 60; round++) begin
      parity = (round + pass) % 2;
      for (int e = 0; e < 12; e++)
        void'(queue_add(round % 2, 210, 0, UNTAGGED, 0));
      t = tag_for_flow((round * 37) % FLOWS, 22'(round));
      for (int e = 0; e < 12; e++)
        w[e] = queue_add(0, 211, t, ORDERED, 0);
      wait_quiet("entry sweep");
      for (int e = 0; e < 12; e++)
        get_expect(8 + e, STATUS_WORK, w[e], "entry sweep");
      held.delete();
      for (int e = 11; e >= 1; e--)
        if (e % 2 == parity)
          tag_expect(8 + e, OP_RELEASE, 0, 0, 0, 1, "entry sweep: release behind the head");
      for (int e = 1; e < 12; e++)
        if (e % 2 != parity) begin
          held.push_back(e);
          tag_expect(8 + e, OP_SWITCH, 0, UNTAGGED, 0, 0, "entry sweep: a switch behind the head waits");
          prior[e] = gnt_count[8 + e];
        end
      tag_expect(8, OP_RELEASE, 0, 0, 0, 1, "entry sweep: release of the head");
      foreach (held[k]) begin
        wait_grant(8 + held[k], prior[held[k]], "entry sweep: the switches complete in flow order");
        if (k > 0 && gnt_cycle[8 + held[k]] <= gnt_cycle[8 + held[k - 1]])
          fail("entry sweep: a switch completes ahead of one in front of it");
      end
      foreach (held[k])
        tag_expect(8 + held[k], OP_RELEASE, 0, 0, 0, 1, "entry sweep");
    end
    restore_masks();
  endtask

  task automatic test_limits();
    int w;
    int x;
    int y;
    int prior;
    bit [31:0] v;
    bit [31:0] t;
    int low;
    int start;
    add_request_t bad;
    manual(0, CONTEXTS - 1);
    isolated_latency();

    // refused get-work: contexts out of range and busy contexts
    for (int c = 48; c < 64; c += 5)
      get_expect(c, STATUS_REFUSED, NONE, "get-work from a context out of range");
    w = queue_add(0, 5, 0, UNTAGGED, 0);
    get_expect(0, STATUS_WORK, w, "limits");
    get_expect(0, STATUS_REFUSED, NONE, "second request from a busy context");
    engine_state[0] = ENGINE_HOLD;

    // discarded tag switches get no grant
    tag_expect(50, OP_RELEASE, 0, 0, 0, 0, "tag switch from a context out of range");
    tag_expect(3, OP_RELEASE, 0, 0, 0, 0, "tag switch from an idle context");
    tag_expect(0, 3, 0, 0, 0, 0, "reserved tag-switch operation");
    engine_state[0] = ENGINE_HOLD;
    tag_expect(0, OP_SWITCH, 0, 3, 0, 0, "switch to type 3");
    engine_state[0] = ENGINE_HOLD;
    t = tag_for_flow(901, 22'h1);
    x = queue_add(0, 6, t, ORDERED, 0);
    y = queue_add(0, 6, t, ORDERED, 0);
    get_expect(1, STATUS_WORK, x, "limits");
    get_expect(2, STATUS_WORK, y, "limits");
    tag_expect(2, OP_SWITCH, 0, UNTAGGED, 0, 0, "switch waits");
    prior = gnt_count[2];
    engine_state[2] = ENGINE_HOLD;
    tag_expect(2, OP_RELEASE, 0, 0, 0, 0, "second request from a waiting context");
    engine_state[2] = ENGINE_TAG;
    engine_op[2] = OP_SWITCH;
    engine_tag[2] = 0;
    engine_typ[2] = UNTAGGED;
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, "limits");
    wait_grant(2, prior, "waiting switch after a discarded request");
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, "limits");
    tag_expect(0, OP_RELEASE, 0, 0, 0, 1, "limits");

    // descriptors with reserved bits or type 3 are discarded
    for (int i = 0; i < 6; i++) begin
      bad.wid = next_wid++;
      bad.data = make_desc(bad.wid, 7, 0, UNTAGGED);
      if (i % 2 == 0)
        bad.data[97:96] = 2'd3;
      else
        bad.data[109 + rng.below(19)] = 1'b1;
      bad.at = 0;
      if (i < 3)
        aw_queue.push_back(bad);
      else
        pi_queue.push_back(bad);
    end
    wait_quiet("bad descriptors");
    get_expect(4, STATUS_EMPTY, NONE, "bad descriptors are not stored");

    // quick-return bit is ignored by the base revision
    x = queue_add(0, 8, 0, UNTAGGED, 0);
    y = queue_add(0, 8, 0, UNTAGGED, 0);
    get_expect(5, STATUS_WORK, x, "quick return");
    prior = gnt_count[5];
    queue_tag(5, OP_DESCHEDULE, 0, 0, 8, 1, 0);
    wait_grant(5, prior, "quick return");
    get_expect(6, STATUS_WORK, y, "descheduled work goes to the tail");
    get_expect(5, STATUS_WORK, x, "quick return");
    tag_expect(5, OP_RELEASE, 0, 0, 0, 1, "limits");
    tag_expect(6, OP_RELEASE, 0, 0, 0, 1, "limits");
    check_counters("refusals");

    eager_requests();
    for (int pass = 0; pass < 2; pass++) begin
      entry_sweep(pass);
      drain_all("entry sweep");
      manual(0, CONTEXTS - 1);
    end

    // every entry in use: add-work waits and the port fills
    for (int i = live_entries(); i < ENTRIES + 40; i++)
      void'(queue_add(0, 200, 0, UNTAGGED, 0));
    low = 0;
    start = cyc;
    while (low < 40) begin
      tick(1);
      low = aw_ready ? 0 : low + 1;
      if (cyc - start > 4000)
        fail("add-work port stays ready with every entry in use");
    end
    reg_write_word(REG_CONTROL, 32'h2);
    reg_expect(REG_FREE, 0, "FREE with every entry in use");
    prior = aw_queue.size();
    get_expect(7, STATUS_WORK, NONE, "full");
    tag_expect(7, OP_RELEASE, 0, 0, 0, 1, "full");
    tick(40);
    if (aw_queue.size() != prior - 1)
      fail($sformatf("one release lets %0d waiting add-works in, expected one", prior - aw_queue.size()));
    for (int c = 0; c < CONTEXTS; c++)
      engine_auto[c] = 1;
  endtask
