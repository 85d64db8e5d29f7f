`timescale 1ns/1ps

module wqm_tb;
  import wqm_tb_pkg::*;
  import wqm_tb_model_pkg::*;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  int max_cycles;

  // ports
  logic clk;
  logic rst_n;
  logic aw_valid;
  logic aw_ready;
  logic [127:0] aw_data;
  logic pi_valid;
  logic pi_ready;
  logic [127:0] pi_data;
  logic gw_req_valid;
  logic gw_req_ready;
  logic [5:0] gw_req_ctx;
  logic gw_rsp_valid;
  logic [5:0] gw_rsp_ctx;
  logic [1:0] gw_rsp_status;
  logic [127:0] gw_rsp_data;
  logic ts_req_valid;
  logic ts_req_ready;
  logic [5:0] ts_req_ctx;
  logic [1:0] ts_req_op;
  logic [31:0] ts_req_tag;
  logic [1:0] ts_req_type;
  logic [10:0] ts_req_group;
  logic ts_req_quick;
  logic [1:0] ts_gnt_valid;
  logic [11:0] ts_gnt_ctx;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // class count of the design, its own default unless WQM_TB_CLASSES is defined
`ifdef WQM_TB_CLASSES
  `define WQM_TB_PARAMETERS #(.NUM_CLASSES(`WQM_TB_CLASSES))
`else
  `define WQM_TB_PARAMETERS
`endif

  wqm `WQM_TB_PARAMETERS dut (
    .clk(clk),
    .rst_n(rst_n),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_data(aw_data),
    .pi_valid(pi_valid),
    .pi_ready(pi_ready),
    .pi_data(pi_data),
    .gw_req_valid(gw_req_valid),
    .gw_req_ready(gw_req_ready),
    .gw_req_ctx(gw_req_ctx),
    .gw_rsp_valid(gw_rsp_valid),
    .gw_rsp_ctx(gw_rsp_ctx),
    .gw_rsp_status(gw_rsp_status),
    .gw_rsp_data(gw_rsp_data),
    .ts_req_valid(ts_req_valid),
    .ts_req_ready(ts_req_ready),
    .ts_req_ctx(ts_req_ctx),
    .ts_req_op(ts_req_op),
    .ts_req_tag(ts_req_tag),
    .ts_req_type(ts_req_type),
    .ts_req_group(ts_req_group),
    .ts_req_quick(ts_req_quick),
    .ts_gnt_valid(ts_gnt_valid),
    .ts_gnt_ctx(ts_gnt_ctx),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  tb_board board;
  tb_random rng;
  int cyc;
  int num_classes;
  int next_wid;
  bit core_live;
  int core_reset_cycle;
  int core_release_cycle;
  int init_end;
  int init_count;
  bit reg_in_reset;
  bit finished;
  int errors;

  // requests waiting for their port
  typedef struct {
    bit [127:0] data;
    int wid;
    int at;
  } add_request_t;

  typedef struct {
    int ctx;
    int at;
  } get_request_t;

  typedef struct {
    int ctx;
    int op;
    bit [31:0] tag;
    int typ;
    int grp;
    bit quick;
    int at;
  } tag_request_t;

  add_request_t aw_queue[$];
  add_request_t pi_queue[$];
  get_request_t gw_queue[$];
  tag_request_t ts_queue[$];
  add_request_t aw_current;
  add_request_t pi_current;
  get_request_t gw_current;
  tag_request_t ts_current;
  bit aw_taken;
  bit pi_taken;
  bit gw_taken;
  bit ts_taken;
  bit idle_noise;

  // transfer and output history
  int last_transfer;
  int transfers[4];
  bit [3:0] ready_before = 0;
  int responses_seen;
  int grants_seen;
  int rsp_count[64];
  int rsp_status[64];
  int rsp_wid[64];
  int rsp_cycle[64];
  int gnt_count[64];
  int gnt_cycle[64];
  int gw_take_cycle[64];
  int ts_take_cycle[64];
  bit [3:0] transfers_at_init;
  bit reg_acked;
  int gnt_pair_cycles;

  // response and grant cycles, kept while a directed case reads issue cycles from them
  bit rsp_record;
  int rsp_record_cycles[$];
  int rsp_record_contexts[$];
  bit gnt_record;
  int gnt_record_cycles[$];
  int gnt_record_contexts[$];
  int add_take[int];

  // issue cycles of releases of work from one group, read from their grants
  bit chain_record;
  int chain_group;
  int chain_issued[$];

  // engine view of the contexts
  localparam int ENGINE_IDLE = 0;
  localparam int ENGINE_GET = 1;
  localparam int ENGINE_HOLD = 2;
  localparam int ENGINE_TAG = 3;
  localparam int ENGINE_DISCARD = 4;
  int engine_state[CONTEXTS];
  int engine_wake[CONTEXTS];
  bit [127:0] engine_desc[CONTEXTS];
  int engine_op[CONTEXTS];
  bit [31:0] engine_tag[CONTEXTS];
  int engine_typ[CONTEXTS];
  bit engine_auto[CONTEXTS];
  int holder[FLOWS];

  // traffic knobs
  // While many outcomes are open, new work avoids groups and flows that an open floating operation touches.
  bit busy_groups[int];
  bit busy_flows[int];
  int steer_limit;
  bit gen_on;
  bit drain;
  int knob_add_aw;
  int knob_add_pi;
  int knob_groups;
  int knob_group_base;
  int knob_flows;
  int knob_flow_base;
  int knob_ordered;
  int knob_atomic;
  int knob_hot;
  int knob_hot_group;
  int knob_hot_flow;
  int knob_get;
  int knob_hold_min;
  int knob_hold_max;
  int knob_switch;
  int knob_deschedule;
  int knob_high;
  int knob_bad;
  int knob_same_flow;
  bit knob_always;

  // register master
  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    int id;
  } reg_access_t;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT_ACK = 1;
  localparam int REG_WAIT_DROP = 2;
  localparam int REG_ANNOUNCE = 3;

  // an access is made known to the model this many reg_clk cycles before reg_req rises, because the
  // register operation can issue ahead of port operations that were taken earlier but still wait
  localparam int REG_LEAD = 4;
  reg_access_t reg_queue[$];
  reg_access_t reg_current;
  int reg_state;
  int reg_lead;
  bit reg_announce;
  bit reg_float_open;
  bit reg_want;
  bit [31:0] reg_result;
  int reg_done_id;
  int reg_abandoned_id;
  int reg_next_id;
  bit reg_ack_core;
  bit reg_req_core;
  int reg_ack_high_cycles = 0;
  int class_accesses;
  int reg_accesses;
  bit reg_seen_ack;

  // stall predictions: flows switched to in turn from flow 20, their types and the conflict cycles each costs
  int stall_flows[5] = '{24, 25, 21, 21, 0};
  int stall_types[5] = '{ORDERED, ATOMIC, ORDERED, UNTAGGED, ORDERED};
  int stall_counts[5] = '{1, 0, 1, 0, 0};
  bit stall_ready_low;
  int offer_gaps;

  // port trace
  localparam int TRACE_MAX = 16384;
  bit [191:0] trace_mem[0:TRACE_MAX];
  bit trace_print;
  bit verbose;
  bit trace_check;
  bit trace_on;
  int trace_index;
  int trace_length;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cyc);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  // clocks and resets

  initial begin
    clk = 0;
    reg_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 10.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      reg_phase_ns = 3.37;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    trace_print = $test$plusargs("trace_print");
    verbose = $test$plusargs("verbose");
    rng = new(64'(seed) ^ 64'h7767_6d00);
    num_classes = 32;
    board = new(num_classes);
    board.verbose = verbose;
    void'($value$plusargs("outcome_cap=%d", board.cap));
    cyc = 0;
    next_wid = 1;
    core_live = 0;
    init_end = -1;
    init_count = 0;
    finished = 0;
    gen_on = 0;
    drain = 0;
    idle_noise = 1;
    last_transfer = -100;
    reg_in_reset = 1;
    reg_state = REG_IDLE;
    reg_lead = 0;
    reg_announce = 0;
    reg_float_open = 0;
    reg_want = 0;
    reg_done_id = 0;
    reg_abandoned_id = 0;
    reg_next_id = 1;
    reg_seen_ack = 0;
    trace_on = 0;
    trace_index = 0;
    trace_length = 0;
    trace_check = 0;
    class_accesses = 0;
    reg_accesses = 0;
    aw_taken = 0;
    pi_taken = 0;
    gw_taken = 0;
    ts_taken = 0;
    gnt_pair_cycles = 0;
    rsp_record = 0;
    gnt_record = 0;
    chain_record = 0;
    adds_taken = 0;
    releases_taken = 0;
    stall_ready_low = 0;
    offer_gaps = 0;
    responses_seen = 0;
    grants_seen = 0;
    for (int i = 0; i < 4; i++)
      transfers[i] = 0;
    for (int c = 0; c < 64; c++) begin
      rsp_count[c] = 0;
      rsp_status[c] = NONE;
      rsp_wid[c] = NONE;
      rsp_cycle[c] = NONE;
    end
    for (int c = 0; c < 64; c++) begin
      gnt_count[c] = 0;
      gnt_cycle[c] = NONE;
      gw_take_cycle[c] = NONE;
      ts_take_cycle[c] = NONE;
    end
    transfers_at_init = 0;
    reg_acked = 0;
    for (int f = 0; f < FLOWS; f++)
      holder[f] = NONE;
    engines_reset();
    set_traffic_defaults();
    rst_n = 0;
    reg_rst_n = 0;
    aw_valid = 0;
    pi_valid = 0;
    gw_req_valid = 0;
    ts_req_valid = 0;
    aw_data = '0;
    pi_data = '0;
    gw_req_ctx = '0;
    ts_req_ctx = '0;
    ts_req_op = '0;
    ts_req_tag = '0;
    ts_req_type = '0;
    ts_req_group = '0;
    ts_req_quick = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    core_reset_cycle = 0;
    core_release_cycle = -1;
  end

  // watchdog in time, in case the clocks stop
  initial begin
    #1ms;
    fail("watchdog: simulated time passed 1 ms");
  end

  // engines

  function automatic void engines_reset();
    for (int c = 0; c < CONTEXTS; c++) begin
      engine_state[c] = ENGINE_IDLE;
      engine_wake[c] = 0;
      engine_desc[c] = '0;
      engine_op[c] = NONE;
      engine_tag[c] = '0;
      engine_typ[c] = NONE;
    end
    for (int f = 0; f < FLOWS; f++)
      holder[f] = NONE;
  endfunction

  function automatic void set_traffic_defaults();
    knob_add_aw = 40;
    knob_add_pi = 30;
    knob_groups = 64;
    knob_group_base = 0;
    knob_flows = 64;
    knob_flow_base = 0;
    knob_ordered = 40;
    knob_atomic = 30;
    knob_hot = 0;
    knob_hot_group = 7;
    knob_hot_flow = 300;
    knob_get = 60;
    knob_hold_min = 1;
    knob_hold_max = 12;
    knob_switch = 30;
    knob_deschedule = 20;
    knob_high = 64;
    knob_bad = 0;
    knob_same_flow = 20;
    knob_always = 0;
    steer_limit = 6;
    for (int c = 0; c < CONTEXTS; c++)
      engine_auto[c] = 1;
  endfunction

  function automatic bit steered(int grp, int flow);
    return busy_groups.exists(grp) || busy_flows.exists(flow);
  endfunction

  function automatic int held_flow(bit [127:0] d);
    if (d[97:96] == 2'(UNTAGGED))
      return NONE;
    return flow_of(d[95:64]);
  endfunction

  // at most one context holds atomic work of a flow, counted from grant or response to the next request
  function automatic void take_hold(int c, bit [127:0] d);
    int f;
    if (d[97:96] != 2'(ATOMIC))
      return;
    f = flow_of(d[95:64]);
    if (holder[f] != NONE && holder[f] != c)
      fail($sformatf("contexts %0d and %0d both hold atomic work of flow %0d", holder[f], c, f));
    holder[f] = c;
  endfunction

  function automatic void drop_hold(int c);
    for (int f = 0; f < FLOWS; f++)
      if (holder[f] == c)
        holder[f] = NONE;
  endfunction

  // descriptors

  function automatic bit [127:0] make_desc(int wid, int grp, bit [31:0] tag, int typ);
    bit [63:0] pointer;
    pointer = rng.next();
    pointer[23:0] = 24'(wid);
    return descriptor(pointer, tag, typ, grp);
  endfunction

  function automatic bit [31:0] random_tag(int flow);
    return tag_for_flow(flow, 22'(rng.next()));
  endfunction

  function automatic int random_type();
    int r;
    r = rng.below(100);
    if (r < knob_ordered)
      return ORDERED;
    if (r < knob_ordered + knob_atomic)
      return ATOMIC;
    return UNTAGGED;
  endfunction

  function automatic add_request_t random_add();
    add_request_t a;
    int grp;
    int flow;
    int typ;
    bit hot;
    hot = rng.chance(knob_hot);
    grp = hot ? knob_hot_group : knob_group_base + rng.below(knob_groups);
    flow = hot ? knob_hot_flow : knob_flow_base + rng.below(knob_flows);
    for (int i = 0; i < 4 && steered(grp, flow); i++) begin
      grp = knob_group_base + rng.below(knob_groups);
      flow = knob_flow_base + rng.below(knob_flows);
    end
    typ = random_type();
    a.wid = next_wid++;
    a.data = make_desc(a.wid, grp, random_tag(flow), typ);
    if (rng.chance(knob_bad)) begin
      if (rng.chance(50))
        a.data[97:96] = 2'd3;
      else
        a.data[109 + rng.below(19)] = 1'b1;
    end
    a.at = 0;
    return a;
  endfunction

  // work in flight as the engines count it: add-works taken less releases taken
  int adds_taken;
  int releases_taken;

  function automatic int live_entries();
    return adds_taken - releases_taken;
  endfunction

  // Contexts 0 to 3 keep the software rule: they never switch and keep every class in their masks.
  // The engines also keep eight contexts free of switches at any time.
  localparam int SPARE_CONTEXTS = 4;

  // the class that the entry sweep of the limits run gives its fillers, within every revision's range
  localparam int NUM_CLASSES_SWEEP = 15;

  // contexts with a switch outstanding
  function automatic int switching();
    int n;
    n = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (engine_state[c] == ENGINE_TAG && engine_op[c] == OP_SWITCH)
        n++;
    return n;
  endfunction

  function automatic int pick_context(int state);
    int start;
    int c;
    start = rng.below(CONTEXTS);
    for (int i = 0; i < CONTEXTS; i++) begin
      c = (start + i) % CONTEXTS;
      if (engine_auto[c] && engine_state[c] == state && engine_wake[c] <= cyc)
        return c;
    end
    return NONE;
  endfunction

  function automatic void generate_traffic();
    int c;
    int r;
    int flow;
    tag_request_t t;
    if (!gen_on || !core_live)
      return;
    if (board.cand.size() > steer_limit)
      board.busy(busy_groups, busy_flows);
    else begin
      busy_groups.delete();
      busy_flows.delete();
    end
    if (!drain && aw_queue.size() == 0 && (!aw_valid || aw_taken) && live_entries() < knob_high && rng.chance(knob_add_aw))
      aw_queue.push_back(random_add());
    if (!drain && pi_queue.size() == 0 && (!pi_valid || pi_taken) && live_entries() < knob_high && rng.chance(knob_add_pi))
      pi_queue.push_back(random_add());
    if (gw_queue.size() == 0 && (!gw_req_valid || gw_taken) && rng.chance(knob_get)) begin
      c = pick_context(ENGINE_IDLE);
      if (c != NONE) begin
        gw_queue.push_back('{ctx: c, at: 0});
        engine_state[c] = ENGINE_GET;
      end
    end
    if (ts_queue.size() == 0 && (!ts_req_valid || ts_taken)) begin
      c = pick_context(ENGINE_HOLD);
      if (c != NONE) begin
        r = rng.below(100);
        if (r < knob_switch && switching() >= CONTEXTS - 8)
          r = knob_switch + rng.below(100 - knob_switch);
        t.ctx = c;
        t.quick = rng.chance(30);
        t.grp = knob_group_base + rng.below(knob_groups);
        t.typ = random_type();
        flow = rng.chance(knob_same_flow) && held_flow(engine_desc[c]) != NONE ?
               held_flow(engine_desc[c]) : knob_flow_base + rng.below(knob_flows);
        for (int i = 0; i < 4 && steered(t.grp, flow); i++) begin
          t.grp = knob_group_base + rng.below(knob_groups);
          flow = knob_flow_base + rng.below(knob_flows);
        end
        t.tag = random_tag(flow);
        t.at = 0;
        if (drain)
          t.op = OP_RELEASE;
        else if (c < SPARE_CONTEXTS && r < knob_switch)
          t.op = OP_RELEASE;
        else if (r < knob_switch)
          t.op = OP_SWITCH;
        else if (r < knob_switch + knob_deschedule)
          t.op = OP_DESCHEDULE;
        else
          t.op = OP_RELEASE;
        ts_queue.push_back(t);
        engine_state[c] = ENGINE_TAG;
        engine_op[c] = t.op;
        engine_tag[c] = t.tag;
        engine_typ[c] = t.typ;
      end
    end

    // the sustained workload offers an operation in every cycle
    if (knob_always && !drain && aw_queue.size() == 0 && pi_queue.size() == 0 && gw_queue.size() == 0 &&
        ts_queue.size() == 0 && (!aw_valid || aw_taken) && (!pi_valid || pi_taken) &&
        (!gw_req_valid || gw_taken) && (!ts_req_valid || ts_taken))
      aw_queue.push_back(random_add());
  endfunction

  // drivers, on the falling edge

  // a four-state simulator sees clk fall from unknown at time 0; nothing is driven before the first rising edge
  always @(negedge clk)
    if (cyc != 0)
      drive_ports();

  function automatic void drive_ports();
    generate_traffic();

    if (aw_taken) begin
      aw_valid = 0;
      aw_taken = 0;
    end
    if (!aw_valid && aw_queue.size() > 0 && aw_queue[0].at <= cyc) begin
      aw_current = aw_queue.pop_front();
      aw_valid = 1;
      aw_data = aw_current.data;
    end else if (!aw_valid && idle_noise)
      aw_data = {rng.next(), rng.next()};

    if (pi_taken) begin
      pi_valid = 0;
      pi_taken = 0;
    end
    if (!pi_valid && pi_queue.size() > 0 && pi_queue[0].at <= cyc) begin
      pi_current = pi_queue.pop_front();
      pi_valid = 1;
      pi_data = pi_current.data;
    end else if (!pi_valid && idle_noise)
      pi_data = {rng.next(), rng.next()};

    if (gw_taken) begin
      gw_req_valid = 0;
      gw_taken = 0;
    end
    if (!gw_req_valid && gw_queue.size() > 0 && gw_queue[0].at <= cyc) begin
      gw_current = gw_queue.pop_front();
      gw_req_valid = 1;
      gw_req_ctx = 6'(gw_current.ctx);
    end else if (!gw_req_valid && idle_noise)
      gw_req_ctx = 6'(rng.next());

    if (ts_taken) begin
      ts_req_valid = 0;
      ts_taken = 0;
    end
    if (!ts_req_valid && ts_queue.size() > 0 && ts_queue[0].at <= cyc) begin
      ts_current = ts_queue.pop_front();
      ts_req_valid = 1;
      ts_req_ctx = 6'(ts_current.ctx);
      ts_req_op = 2'(ts_current.op);
      ts_req_tag = ts_current.tag;
      ts_req_type = 2'(ts_current.typ);
      ts_req_group = 11'(ts_current.grp);
      ts_req_quick = ts_current.quick;
    end else if (!ts_req_valid && idle_noise) begin
      ts_req_ctx = 6'(rng.next());
      ts_req_op = 2'(rng.next());
      ts_req_tag = 32'(rng.next());
      ts_req_type = 2'(rng.next());
      ts_req_group = 11'(rng.next());
      ts_req_quick = 1'(rng.next());
    end
  endfunction

  // port trace word
  // Data is masked while its valid is low, so only what the interface defines is compared.
  function automatic bit [191:0] port_word();
    bit [191:0] w;
    w = '0;
    w[187:184] = {aw_ready, pi_ready, gw_req_ready, ts_req_ready};
    w[183] = gw_rsp_valid;
    if (gw_rsp_valid)
      w[182:47] = {gw_rsp_ctx, gw_rsp_status, gw_rsp_data};
    w[46:45] = ts_gnt_valid;
    if (ts_gnt_valid[1])
      w[44:39] = ts_gnt_ctx[11:6];
    if (ts_gnt_valid[0])
      w[38:33] = ts_gnt_ctx[5:0];
    w[32] = reg_ack;
    if (reg_ack)
      w[31:0] = reg_rdata;
    return w;
  endfunction

  // monitor on the rising edge, reading the outputs from before the edge

  function automatic port_op_t base_op(int kind);
    port_op_t o;
    o.kind = kind;
    o.port = 0;
    o.ctx = NONE;
    o.op = 0;
    o.tag = 0;
    o.typ = 0;
    o.grp = 0;
    o.wid = NONE;
    o.desc = '0;
    o.since = cyc;
    o.bound = 0;
    return o;
  endfunction

  function automatic bit uncontended(int order);
    if (order != 0 || cyc - last_transfer < 8 || reg_state != REG_IDLE || reg_req || !board.backlog_clear())
      return 0;
    foreach (board.cand[i])
      if (board.cand[i].pend.size() > 0 || board.cand[i].blocked.size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void take_add(int port, bit [127:0] data, int order);
    port_op_t o;
    o = base_op(PORT_ADD);
    o.port = port;
    o.desc = data;
    o.tag = data[95:64];
    o.typ = int'(data[97:96]);
    o.grp = int'(data[108:98]);
    o.wid = int'(data[23:0]);
    if (data[127:109] != 0)
      o.typ = 3;
    if (o.typ != 3)
      adds_taken++;
    add_take[o.wid] = cyc;
    board.set_pointer(o.wid, data[63:0]);
    if (verbose)
      note($sformatf("take add port %0d work %0d group %0d type %0d flow %0d", port, o.wid, o.grp, o.typ, flow_of(o.tag)));
    board.port_op(o);
  endfunction

  function automatic void take_get(int c, int order);
    port_op_t o;
    o = base_op(PORT_GET);
    o.ctx = c;
    o.bound = uncontended(order);
    gw_take_cycle[c] = cyc;
    if (verbose)
      note($sformatf("take get context %0d", c));
    board.port_op(o);
  endfunction

  function automatic void take_tag(int order);
    port_op_t o;
    int c;
    o = base_op(PORT_TAG);
    c = int'(ts_req_ctx);
    o.ctx = c;
    o.op = int'(ts_req_op);
    o.tag = ts_req_tag;
    o.typ = int'(ts_req_type);
    o.grp = int'(ts_req_group);
    o.bound = uncontended(order);
    ts_take_cycle[c] = cyc;
    if (c < CONTEXTS && o.op == OP_RELEASE && engine_state[c] == ENGINE_TAG && engine_op[c] == OP_RELEASE &&
        board.one().ctx[c].st == CTX_HOLD)
      releases_taken++;
    if (verbose)
      note($sformatf("take tag context %0d op %0d type %0d flow %0d group %0d", c, o.op, o.typ, flow_of(o.tag), o.grp));
    board.port_op(o);
    if (c < CONTEXTS) begin
      drop_hold(c);
      if (engine_state[c] == ENGINE_DISCARD)
        engine_state[c] = ENGINE_IDLE;
    end
  endfunction

  function automatic void see_response();
    int c;
    int wid;
    c = int'(gw_rsp_ctx);
    wid = gw_rsp_status == 2'(STATUS_WORK) ? int'(gw_rsp_data[23:0]) : NONE;
    responses_seen++;
    if (verbose)
      note($sformatf("response context %0d status %0d work %0d", c, gw_rsp_status, wid));
    if (gw_rsp_status != 2'(STATUS_WORK) && gw_rsp_data != 0)
      fail($sformatf("get-work response to context %0d with status %0d carries a non-zero descriptor", c, gw_rsp_status));
    if (verbose && c < CONTEXTS)
      note($sformatf("  before response: mask %h, %s", board.one().mask[c], board.lists(0)));
    board.response(c, int'(gw_rsp_status), gw_rsp_data);
    rsp_count[c]++;
    if (rsp_record) begin
      rsp_record_cycles.push_back(cyc);
      rsp_record_contexts.push_back(c);
    end
    rsp_status[c] = int'(gw_rsp_status);
    rsp_wid[c] = wid;
    rsp_cycle[c] = cyc;
    if (c < CONTEXTS && engine_state[c] == ENGINE_GET) begin
      if (gw_rsp_status == 2'(STATUS_WORK)) begin
        engine_state[c] = ENGINE_HOLD;
        engine_desc[c] = gw_rsp_data;
        engine_wake[c] = cyc + rng.range(knob_hold_min, knob_hold_max);
        take_hold(c, gw_rsp_data);
      end else begin
        engine_state[c] = ENGINE_IDLE;
        engine_wake[c] = cyc + rng.range(1, 8);
      end
    end else if (c < CONTEXTS && gw_rsp_status == 2'(STATUS_WORK))
      take_hold(c, gw_rsp_data);
  endfunction

  function automatic void see_grant(int c);
    grants_seen++;
    gnt_count[c]++;
    gnt_cycle[c] = cyc;
    if (gnt_record) begin
      gnt_record_cycles.push_back(cyc);
      gnt_record_contexts.push_back(c);
    end
    if (chain_record && engine_state[c] == ENGINE_TAG && engine_op[c] == OP_RELEASE &&
        int'(engine_desc[c][108:98]) == chain_group)
      chain_issued.push_back(cyc - GRANT_LATENCY);
    if (engine_state[c] == ENGINE_TAG) begin
      if (engine_op[c] == OP_SWITCH) begin
        engine_state[c] = ENGINE_HOLD;
        engine_desc[c][95:64] = engine_tag[c];
        engine_desc[c][97:96] = 2'(engine_typ[c]);
        engine_wake[c] = cyc + rng.range(knob_hold_min, knob_hold_max);
        take_hold(c, engine_desc[c]);
      end else begin
        engine_state[c] = ENGINE_IDLE;
        engine_wake[c] = cyc + rng.range(1, 6);
      end
    end
  endfunction

  function automatic void see_grants();
    int n;
    int c0;
    int c1;
    if (ts_gnt_valid == 2'b10)
      fail("a single grant leaves on lane 1");
    n = ts_gnt_valid[0] + ts_gnt_valid[1];
    c0 = int'(ts_gnt_ctx[5:0]);
    c1 = int'(ts_gnt_ctx[11:6]);
    if (n == 0)
      return;
    if (c0 >= CONTEXTS || (n == 2 && c1 >= CONTEXTS))
      fail($sformatf("grant to context %0d or %0d, outside 0 to 47", c0, c1));
    if (n == 2 && c0 == c1)
      fail($sformatf("two grants to context %0d in one cycle", c0));
    if (n == 2)
      gnt_pair_cycles++;
    if (verbose)
      note($sformatf("grants %0d: context %0d %0d", n, c0, c1));
    board.grants(n, c0, c1);
    see_grant(c0);
    if (n == 2)
      see_grant(c1);
  endfunction

  // ready falls only in the cycle after a transfer fills the port's buffer
  function automatic void check_ready(bit [3:0] valid_taken);
    bit [3:0] now_ready;
    now_ready = {ts_req_ready, gw_req_ready, pi_ready, aw_ready};
    for (int p = 0; p < 4; p++)
      if (ready_before[p] && !now_ready[p] && !valid_taken[p])
        fail($sformatf("ready of port %0d falls with no transfer in the cycle before", p));
  endfunction

  bit [3:0] taken_before = 0;
  bit reg_req_before = 0;
  bit reg_ack_before = 0;

  // A cycle is idle once the core has been quiet for IDLE_SETTLE cycles before
  // it: no request offered, no register access, no reset, and no response,
  // grant, completion or register operation open in the model. The settling
  // time covers write-buffer retires and the last completions.
  localparam int IDLE_SETTLE = 32;
  int quiet_cycles = 0;
  int idle_cycles = 0;
  bit gate_idle = 0;

  always @(posedge clk) begin
    bit [3:0] ready_now;
    bit [3:0] valid_now;
    bit [3:0] taken;
    int order;
    ready_now = {ts_req_ready, gw_req_ready, pi_ready, aw_ready};
    valid_now = {ts_req_valid, gw_req_valid, pi_valid, aw_valid};

    if (!finished && cyc >= max_cycles)
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));

    // reset and initialization
    if (!rst_n) begin
      core_live = 0;
      trace_on = 0;
      core_release_cycle = -1;
      if (cyc - core_reset_cycle >= 3) begin
        if (ready_now !== 4'b0)
          fail("a request port is ready during core reset");
        if (gw_rsp_valid !== 1'b0 || ts_gnt_valid !== 2'b0)
          fail("a response or grant leaves during core reset");
      end
    end else if (!core_live) begin
      if (core_release_cycle < 0)
        core_release_cycle = cyc;
      if ($isunknown(ready_now) || $isunknown({gw_rsp_valid, ts_gnt_valid}))
        fail("a ready, response or grant valid is unknown after core reset");
      else if (ready_now != 0) begin
        if (cyc - core_release_cycle < 256)
          fail($sformatf("a request port is ready %0d cycles after core reset, inside initialization",
                         cyc - core_release_cycle));
        if (ready_now != 4'hf)
          fail("the request ports do not become ready together after initialization");
        core_live = 1;
        init_end = cyc;
        init_count++;
        board.reset(num_classes);
        board.now = cyc;
        adds_taken = 0;
        releases_taken = 0;
        engines_after_reset();
        class_accesses = 0;
        reg_accesses = 0;
        reg_announce = 0;
        reg_float_open = 0;
        if (reg_current.write && (reg_state == REG_ANNOUNCE || (reg_state == REG_WAIT_ACK && !reg_ack))) begin
          if (reg_current.addr >= REG_CLASS && reg_current.addr < REG_CLASS + GROUPS &&
              reg_current.data < 32'(num_classes))
            class_accesses++;
          reg_model_start();
        end
        trace_on = trace_print || trace_check;
        trace_index = 0;
        note($sformatf("initialization ended %0d cycles after core reset", cyc - core_release_cycle));
      end else begin
        if (cyc - core_release_cycle > 256 + 64)
          fail("initialization does not end within 320 cycles of core reset");
        if (gw_rsp_valid || ts_gnt_valid != 0)
          fail("a response or grant leaves during initialization");
      end
    end

    taken = 0;
    if (core_live && !finished) begin
      board.now = cyc;

      // outputs of operations taken before this edge
      if (gw_rsp_valid)
        see_response();
      see_grants();
      if ($isunknown({gw_rsp_valid, ts_gnt_valid, ready_now}))
        fail("a ready, response or grant valid is unknown");

      // transfers of this edge, in issue order
      check_ready(taken_before);
      if (ready_now != 4'hf)
        stall_ready_low = 1;
      if (valid_now == 0)
        offer_gaps++;
      order = 0;
      taken = valid_now & ready_now;
      if (taken[0]) begin
        take_add(0, aw_data, order++);
        aw_taken = 1;
      end
      if (taken[1]) begin
        take_add(1, pi_data, order++);
        pi_taken = 1;
      end
      if (taken[2]) begin
        take_get(int'(gw_req_ctx), order++);
        gw_taken = 1;
      end
      if (taken[3]) begin
        take_tag(order++);
        ts_taken = 1;
      end
      for (int p = 0; p < 4; p++)
        if (taken[p])
          transfers[p]++;
      if (taken != 0)
        last_transfer = cyc;
      if (cyc == init_end)
        transfers_at_init = taken;

      // register operations seen from the core side
      if (reg_announce) begin
        reg_announce = 0;
        reg_acked = 0;
        reg_accesses++;
        if (reg_current.addr >= REG_CLASS && reg_current.addr < REG_CLASS + GROUPS &&
            (!reg_current.write || reg_current.data < 32'(num_classes)))
          class_accesses++;
        if (reg_current.write)
          reg_model_start();
      end
      if (reg_ack && !reg_ack_before && reg_req) begin
        board.reg_done();
        reg_float_open = 0;
        reg_acked = 1;
      end
      if (reg_float_open && reg_state == REG_IDLE && !reg_req && !reg_acked) begin
        board.reg_abandon();
        reg_float_open = 0;
      end

      board.end_cycle();
      if (verbose && board.cand.size() > 1) begin
        string text;
        text = "";
        foreach (board.cand[i]) begin
          text = {text, $sformatf(" [%0d:", i)};
          foreach (board.cand[i].pend[j])
            text = {text, $sformatf(" %0d/%0d@%0d(first %0d hold %0d)", board.cand[i].pend[j].kind, board.cand[i].pend[j].a,
                                    board.cand[i].pend[j].born, board.cand[i].pend[j].first, board.cand[i].pend[j].hold)};
          text = {text, "]"};
          if (i > 6)
            break;
        end
        note($sformatf("outcomes %0d after port operation %0d:%s", board.cand.size(), board.ops, text));
        for (int i = 1; i < board.cand.size() && i < 4; i++)
          note($sformatf("  outcome %0d differs from 0 in%s", i, board.differ(0, i)));
      end
      if (board.failed)
        fail(board.failure);

      if (trace_on) begin
        if (trace_print)
          $display("TRACE %048h", port_word());
        if (trace_check) begin
          if (trace_index >= trace_length)
            fail($sformatf("port trace: the run is longer than the committed trace of %0d cycles", trace_length));
          else if (port_word() !== trace_mem[trace_index + 1])
            fail($sformatf("port trace differs at cycle %0d after initialization: %048h, committed %048h",
                           trace_index, port_word(), trace_mem[trace_index + 1]));
        end
        trace_index++;
      end
    end else begin
      // a transfer taken while the bench does not follow the core is lost with the reset
      if (valid_now[0] && ready_now[0])
        aw_taken = 1;
      if (valid_now[1] && ready_now[1])
        pi_taken = 1;
      if (valid_now[2] && ready_now[2])
        gw_taken = 1;
      if (valid_now[3] && ready_now[3])
        ts_taken = 1;
    end

    // idle cycles for the clock-gate checks
    if (core_live && !finished && rst_n && reg_rst_n && valid_now == 0 && !reg_req && !reg_ack &&
        reg_state == REG_IDLE && board.cand.size() == 1 && board.quiet())
      quiet_cycles++;
    else
      quiet_cycles = 0;
    gate_idle = quiet_cycles > IDLE_SETTLE;
    if (gate_idle)
      idle_cycles++;

    ready_before = ready_now;
    taken_before = taken;
    reg_req_before = reg_req;
    reg_ack_before = reg_ack;
    cyc++;
  end

  always @(negedge rst_n)
    core_reset_cycle = cyc;

  // after a core reset no context holds anything; a tag switch still waiting for its port will be discarded
  function automatic void engines_after_reset();
    int c;
    for (c = 0; c < CONTEXTS; c++) begin
      engine_state[c] = ENGINE_IDLE;
      engine_wake[c] = cyc;
    end
    foreach (gw_queue[i])
      if (gw_queue[i].ctx < CONTEXTS)
        engine_state[gw_queue[i].ctx] = ENGINE_GET;
    if (gw_req_valid && !gw_taken && gw_current.ctx < CONTEXTS)
      engine_state[gw_current.ctx] = ENGINE_GET;
    foreach (ts_queue[i])
      if (ts_queue[i].ctx < CONTEXTS)
        engine_state[ts_queue[i].ctx] = ENGINE_DISCARD;
    if (ts_req_valid && !ts_taken && ts_current.ctx < CONTEXTS)
      engine_state[ts_current.ctx] = ENGINE_DISCARD;
    for (int f = 0; f < FLOWS; f++)
      holder[f] = NONE;
  endfunction

  // register master on reg_clk, one access at a time

  function automatic void reg_model_start();
    int a;
    a = int'(reg_current.addr);
    reg_float_open = 1;
    if (verbose)
      note($sformatf("register write %h %h", reg_current.addr, reg_current.data));
    if (a >= int'(REG_MASK_HIGH) && a < int'(REG_MASK_HIGH) + CONTEXTS)
      board.reg_start(FLOAT_MASK, a - int'(REG_MASK_HIGH), 1, 64'(reg_current.data));
    else if (a >= int'(REG_MASK) && a < int'(REG_MASK) + CONTEXTS)
      board.reg_start(FLOAT_MASK, a - int'(REG_MASK), 0, 64'(reg_current.data));
    else if (a >= int'(REG_CLASS) && a < int'(REG_CLASS) + GROUPS)
      board.reg_start(FLOAT_CLASS, a - int'(REG_CLASS), int'(reg_current.data), 0);
  endfunction

  int reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 4 && reg_ack)
        fail("reg_ack is high during register-port reset");
      if (reg_state != REG_IDLE)
        reg_abandoned_id = reg_current.id;
      reg_state = REG_IDLE;
      reg_want = 0;
      reg_in_reset = 1;
    end else begin
      reg_reset_edges = 0;
      reg_in_reset = 0;
      case (reg_state)
        REG_IDLE: begin
          if (reg_ack && reg_ack_high_cycles > 64)
            fail("reg_ack stays high with no request");
          if (!reg_ack && reg_queue.size() > 0) begin
            reg_current = reg_queue.pop_front();
            reg_lead = REG_LEAD;
            reg_announce = 1;
            reg_state = REG_ANNOUNCE;
          end
        end
        REG_ANNOUNCE: begin
          reg_lead--;
          if (reg_lead <= 0) begin
            reg_want = 1;
            reg_state = REG_WAIT_ACK;
          end
        end
        REG_WAIT_ACK: begin
          if (reg_ack) begin
            reg_result = reg_rdata;
            reg_want = 0;
            reg_state = REG_WAIT_DROP;
          end
        end
        default: begin
          if (!reg_ack) begin
            reg_done_id = reg_current.id;
            reg_state = REG_IDLE;
          end else if (!reg_current.write && reg_rdata !== reg_result)
            fail($sformatf("reg_rdata changes while reg_ack is high: %h then %h", reg_result, reg_rdata));
        end
      endcase
    end
    reg_ack_high_cycles = reg_ack ? reg_ack_high_cycles + 1 : 0;
  end

  always @(negedge reg_clk)
    if (cyc != 0)
      drive_register();

  function automatic void drive_register();
    if (reg_want && !reg_req) begin
      reg_write = reg_current.write;
      reg_addr = reg_current.addr;
      reg_wdata = reg_current.data;
      reg_req = 1;
    end else if (!reg_want && reg_req)
      reg_req = 0;
    if (!reg_req && idle_noise) begin
      reg_write = 1'(rng.next());
      reg_addr = 16'(rng.next());
      reg_wdata = 32'(rng.next());
    end
  endfunction

  // The runs are methods of a class because Verilator copies a module's task into every place that
  // calls it, which made one generated C++ function of 17 MB. A method is compiled once.
  class tb_tests;
    bit workload_steer = 0;

    task automatic core_reset(int cycles);
      @(negedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      repeat (cycles) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1;
    endtask

    task automatic reg_reset(int cycles);
      @(negedge reg_clk);
      #(reg_period_ns * 0.21);
      reg_rst_n = 0;
      repeat (cycles) @(posedge reg_clk);
      #(reg_period_ns * 0.33);
      reg_rst_n = 1;
    endtask

    task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] data, output bit [31:0] result);
      int id;
      int start;
      id = reg_next_id++;
      reg_queue.push_back('{write: write, addr: addr, data: data, id: id});
      start = cyc;
      while (reg_done_id < id && reg_abandoned_id < id) begin
        tick(1);
        if (cyc - start > 4000)
          fail($sformatf("register access to %h has no acknowledge after 4000 cycles", addr));
      end
      result = reg_result;
    endtask

    task automatic reg_write_word(bit [15:0] addr, bit [31:0] data);
      bit [31:0] unused;
      reg_access(1, addr, data, unused);
    endtask

    task automatic reg_read_word(bit [15:0] addr, output bit [31:0] data);
      reg_access(0, addr, 0, data);
    endtask

    task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
      bit [31:0] got;
      reg_read_word(addr, got);
      if (got !== value)
        fail($sformatf("%s: register %h reads %h, expected %h", what, addr, got, value));
    endtask

    `include "wqm_tb_classes.svh"
    `include "wqm_tb_tests.svh"
    `include "wqm_tb_directed.svh"
    `include "wqm_tb_lane.svh"
    `include "wqm_tb_early.svh"
  endclass

  tb_tests tests;

  initial begin
    tests = new;
    tests.run_test();
  end

endmodule
