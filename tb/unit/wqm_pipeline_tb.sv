// Random traffic for the pipeline checker, which is bound into the top.
module wqm_pipeline_tb;
  import wqm_pkg::*;

  parameter int NC = 32;
  localparam int CTX = 48;

  logic clk = 0;
  logic rst_n = 0;
  logic aw_valid = 0;
  logic aw_ready;
  logic [127:0] aw_data = '0;
  logic pi_valid = 0;
  logic pi_ready;
  logic [127:0] pi_data = '0;
  logic gw_req_valid = 0;
  logic gw_req_ready;
  logic [5:0] gw_req_ctx = '0;
  logic gw_rsp_valid;
  logic [5:0] gw_rsp_ctx;
  logic [1:0] gw_rsp_status;
  logic [127:0] gw_rsp_data;
  logic ts_req_valid = 0;
  logic ts_req_ready;
  logic [5:0] ts_req_ctx = '0;
  logic [1:0] ts_req_op = '0;
  logic [31:0] ts_req_tag = '0;
  logic [1:0] ts_req_type = '0;
  logic [10:0] ts_req_group = '0;
  logic [1:0] ts_gnt_valid;
  logic [11:0] ts_gnt_ctx;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  wqm #(.NUM_CLASSES(NC)) dut (
    .clk(clk), .rst_n(rst_n),
    .aw_valid(aw_valid), .aw_ready(aw_ready), .aw_data(aw_data),
    .pi_valid(pi_valid), .pi_ready(pi_ready), .pi_data(pi_data),
    .gw_req_valid(gw_req_valid), .gw_req_ready(gw_req_ready), .gw_req_ctx(gw_req_ctx),
    .gw_rsp_valid(gw_rsp_valid), .gw_rsp_ctx(gw_rsp_ctx), .gw_rsp_status(gw_rsp_status), .gw_rsp_data(gw_rsp_data),
    .ts_req_valid(ts_req_valid), .ts_req_ready(ts_req_ready), .ts_req_ctx(ts_req_ctx), .ts_req_op(ts_req_op),
    .ts_req_tag(ts_req_tag), .ts_req_type(ts_req_type), .ts_req_group(ts_req_group), .ts_req_quick(1'b0),
    .ts_gnt_valid(ts_gnt_valid), .ts_gnt_ctx(ts_gnt_ctx),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;
  always #5.13 reg_clk = ~reg_clk;

  localparam int ENG_IDLE = 0, ENG_GET = 1, ENG_HOLD = 2, ENG_SWITCH = 3, ENG_RETURN = 4;
  int eng_state[CTX];
  int seed = 1;
  int group_span = 8;
  int tag_span = 8;
  int add_rate = 40;
  int run_cycles = 20000;
  bit random_on = 1'b1;
  string case_name = "";


  // the engine side of responses and grants
  always @(posedge clk) begin
    if (gw_rsp_valid && gw_rsp_ctx < CTX && eng_state[gw_rsp_ctx] == ENG_GET)
      eng_state[gw_rsp_ctx] = (gw_rsp_status == 0) ? ENG_HOLD : ENG_IDLE;
    for (int lane = 0; lane < 2; lane++)
      if (ts_gnt_valid[lane]) begin
        int gc;
        gc = int'(ts_gnt_ctx[lane*6 +: 6]);
        if (eng_state[gc] == ENG_SWITCH)
          eng_state[gc] = ENG_HOLD;
        else if (eng_state[gc] == ENG_RETURN)
          eng_state[gc] = ENG_IDLE;
      end
  end

  typedef struct { logic [5:0] ctx; logic [1:0] op; logic [31:0] tag; logic [1:0] kind; logic [10:0] group; } ts_s;
  ts_s ts_q[$];
  logic [5:0] gw_q[$];

  function automatic logic [127:0] random_desc();
    logic [127:0] d;
    int t;
    d = '0;
    d[63:0] = {$urandom, $urandom};
    d[95:64] = 32'($urandom_range(0, tag_span - 1));
    if ($urandom_range(0, 3) == 0)
      d[95:64] = 32'($urandom_range(0, tag_span - 1)) << 10;
    t = $urandom_range(0, 99);
    d[97:96] = (t < 40) ? 2'd0 : (t < 75) ? 2'd1 : (t < 99) ? 2'd2 : 2'd3;
    d[108:98] = 11'($urandom_range(0, group_span - 1) * (($urandom_range(0, 1) == 1) ? 8 : 1));
    if ($urandom_range(0, 199) == 0)
      d[120] = 1'b1;
    return d;
  endfunction

  // add-work drivers
  always @(posedge clk) begin
    if (rst_n && random_on) begin
      if (aw_valid && aw_ready)
        aw_valid <= 0;
      if ((!aw_valid || aw_ready) && $urandom_range(0, 99) < add_rate && dut.u_entry.free_count > 100) begin
        aw_valid <= 1;
        aw_data <= random_desc();
      end
      if (pi_valid && pi_ready)
        pi_valid <= 0;
      if ((!pi_valid || pi_ready) && $urandom_range(0, 99) < add_rate / 2 && dut.u_entry.free_count > 100) begin
        pi_valid <= 1;
        pi_data <= random_desc();
      end
    end
  end

  // contexts: one request outstanding each, and now and then a rule-breaking one
  always @(posedge clk) begin
    if (rst_n && dut.init_done && random_on) begin
      for (int c = 0; c < CTX; c++) begin
        if ($urandom_range(0, 99) < 3) begin
          case (eng_state[c])
            ENG_IDLE: begin
              gw_q.push_back(6'(c));
              eng_state[c] = ENG_GET;
            end
            ENG_HOLD: begin
              int r;
              ts_s t;
              r = $urandom_range(0, 99);
              t.ctx = 6'(c);
              t.tag = 32'($urandom_range(0, tag_span - 1));
              t.kind = 2'($urandom_range(0, 2));
              t.group = 11'($urandom_range(0, group_span - 1));
              // contexts 32 to 47 never wait, so the flows always drain
              if (r < 45 && c < 32) begin
                t.op = TS_SWITCH;
                eng_state[c] = ENG_SWITCH;
              end else if (r < 65) begin
                t.op = TS_DESCHEDULE;
                eng_state[c] = ENG_RETURN;
              end else begin
                t.op = TS_RELEASE;
                eng_state[c] = ENG_RETURN;
              end
              ts_q.push_back(t);
            end
            default: begin
            end
          endcase
        end
      end
      if ($urandom_range(0, 999) == 0)
        gw_q.push_back(6'($urandom_range(0, 63)));
      if ($urandom_range(0, 999) == 0)
        ts_q.push_back('{6'($urandom_range(0, 63)), 2'($urandom_range(0, 3)), 32'd5, 2'($urandom_range(0, 3)), 11'd3});
    end
  end

  always @(posedge clk) begin
    if (!random_on) begin
    end else begin
    if (gw_req_valid && gw_req_ready)
      gw_req_valid <= 0;
    if ((!gw_req_valid || gw_req_ready) && gw_q.size() != 0 && $urandom_range(0, 3) != 0) begin
      gw_req_valid <= 1;
      gw_req_ctx <= gw_q.pop_front();
    end
    if (ts_req_valid && ts_req_ready)
      ts_req_valid <= 0;
    if ((!ts_req_valid || ts_req_ready) && ts_q.size() != 0 && $urandom_range(0, 3) != 0) begin
      ts_s t;
      t = ts_q.pop_front();
      ts_req_valid <= 1;
      ts_req_ctx <= t.ctx;
      ts_req_op <= t.op;
      ts_req_tag <= t.tag;
      ts_req_type <= t.kind;
      ts_req_group <= t.group;
    end
    end
  end

  // class changes and masks through the register port
  task automatic reg_access(logic write, logic [15:0] addr, logic [31:0] data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1;
    wait (reg_ack);
    @(posedge reg_clk);
    reg_req <= 0;
    wait (!reg_ack);
  endtask


  // directed cases, one per run (+case=NAME); the checker stays on

  int case_errors = 0;
  bit strict = 1'b0;
  int rsp_seen[CTX];
  int rsp_status_seen[CTX];
  logic [63:0] rsp_pointer_seen[CTX];
  int grants_seen[CTX];
  int queue_ops = 0;
  int stall_cycles = 0;
  int stall_pop_blocks = 0;
  logic aw_fire = 1'b0;
  logic pi_fire = 1'b0;
  logic gw_fire = 1'b0;

  function automatic int buffer_errors();
    return dut.u_group.u_write_buffer.u_buffer_check.errors + dut.u_flow.u_write_buffer.u_buffer_check.errors
         + dut.u_entry.u_links_buffer.u_buffer_check.errors + dut.u_entry.u_store_buffer.u_buffer_check.errors;
  endfunction

  function automatic void case_fail(string message);
    if (case_errors < 20)
      $display("CASE ERROR %s cycle %0d: %s", case_name, dut.u_check.cycle, message);
    case_errors++;
  endfunction

  // banks of a buffer that hold an entry able to retire
  function automatic logic [3:0] links_retirable();
    logic [3:0] banks;
    banks = '0;
    for (int i = 0; i < 8; i++)
      if (dut.u_entry.u_links_buffer.valid[i]
          && (dut.u_entry.u_links_buffer.complete[i] || !dut.u_entry.u_links_buffer.filling[i]))
        banks[dut.u_entry.u_links_buffer.address[i][1:0]] = 1'b1;
    return banks;
  endfunction

  function automatic logic [3:0] store_retirable();
    logic [3:0] banks;
    banks = '0;
    for (int i = 0; i < 4; i++)
      if (dut.u_entry.u_store_buffer.valid[i]
          && (dut.u_entry.u_store_buffer.complete[i] || !dut.u_entry.u_store_buffer.filling[i]))
        banks[dut.u_entry.u_store_buffer.address[i][1:0]] = 1'b1;
    return banks;
  endfunction

  always @(posedge clk) begin
    aw_fire <= aw_valid & aw_ready;
    pi_fire <= pi_valid & pi_ready;
    gw_fire <= gw_req_valid & gw_req_ready;
    if (gw_rsp_valid && gw_rsp_ctx < CTX) begin
      rsp_seen[gw_rsp_ctx]++;
      rsp_status_seen[gw_rsp_ctx] = int'(gw_rsp_status);
      rsp_pointer_seen[gw_rsp_ctx] = gw_rsp_data[63:0];
    end
    for (int lane = 0; lane < 2; lane++)
      if (ts_gnt_valid[lane])
        grants_seen[ts_gnt_ctx[lane*6 +: 6]]++;
    if (dut.u_issue.issue && dut.u_issue.issue_op.kind == OP_QUEUE)
      queue_ops++;
    if (strict && ((aw_valid && !aw_ready) || (pi_valid && !pi_ready) || (gw_req_valid && !gw_req_ready)
                   || (ts_req_valid && !ts_req_ready)))
      case_fail("a directed request met a port that was not ready");

    // Rule 2 stall: nothing at issue reads, every group and flow bank is
    // free to retire, and only a pop in P2 keeps a links or store bank.
    if (rst_n && dut.init_done && dut.u_issue.buffer_stall) begin
      stall_cycles++;
      if (dut.u_issue.launch)
        case_fail("reads presented during a full-buffer stall");
      if (dut.u_group.u_write_buffer.bank_busy != '0 || dut.u_flow.u_write_buffer.bank_busy != '0)
        case_fail("a group or flow bank is read during a full-buffer stall");
      if (dut.u_entry.u_links_buffer.bank_busy != dut.u_entry.pop_bank_hit
          || dut.u_entry.u_store_buffer.bank_busy != dut.u_entry.pop_bank_hit)
        case_fail("a links or store bank is read during a full-buffer stall by other than the pop in P2");
      if ((dut.u_entry.pop_bank_hit & (links_retirable() | store_retirable())) != '0)
        stall_pop_blocks++;
      if ($test$plusargs("probe"))
        $display("stall %0d p2 kind %0d pop %b banks %b links %b store %b occ g%0d f%0d l%0d s%0d", dut.u_check.cycle, dut.p2_op.kind,
                 dut.u_group.pop_valid, dut.u_entry.pop_bank_hit, links_retirable(), store_retirable(),
                 dut.u_issue.group_occupancy, dut.u_issue.flow_occupancy, dut.u_issue.links_occupancy, dut.u_issue.store_occupancy);
    end
  end

  function automatic logic [127:0] make_desc(int id, int group, logic [31:0] tag, logic [1:0] kind);
    logic [127:0] d;
    d = '0;
    d[63:0] = 64'(id);
    d[95:64] = tag;
    d[97:96] = kind;
    d[108:98] = 11'(group);
    return d;
  endfunction

  // requests are set between edges and go on the next edge
  task automatic put_add(int port, int id, int group, logic [31:0] tag, logic [1:0] kind);
    if (port == 0) begin
      aw_valid = 1'b1;
      aw_data = make_desc(id, group, tag, kind);
    end else begin
      pi_valid = 1'b1;
      pi_data = make_desc(id, group, tag, kind);
    end
  endtask

  task automatic put_get(int c);
    gw_req_valid = 1'b1;
    gw_req_ctx = 6'(c);
  endtask

  task automatic put_tag(int c, logic [1:0] op, logic [31:0] tag, logic [1:0] kind, int group);
    ts_req_valid = 1'b1;
    ts_req_ctx = 6'(c);
    ts_req_op = op;
    ts_req_tag = tag;
    ts_req_type = kind;
    ts_req_group = 11'(group);
  endtask

  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      @(negedge clk);
      aw_valid = 1'b0;
      pi_valid = 1'b0;
      gw_req_valid = 1'b0;
      ts_req_valid = 1'b0;
    end
  endtask

  task automatic settle();
    int calm;
    int waited;
    calm = 0;
    waited = 0;
    while (calm < 6) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        case_fail("the pipeline does not settle");
        return;
      end
      if (!dut.p2_op.valid && !dut.p3_op.valid && dut.u_issue.done_count == 0 && !dut.u_issue.moving
          && !dut.u_issue.port_found && aw_ready && pi_ready && gw_req_ready && ts_req_ready)
        calm++;
      else
        calm = 0;
    end
  endtask

  task automatic expect_work(int c, int id);
    if (rsp_seen[c] == 0 || rsp_status_seen[c] != 0 || rsp_pointer_seen[c] != 64'(id))
      case_fail($sformatf("context %0d: responses %0d, status %0d, work %0d, expected work %0d",
                          c, rsp_seen[c], rsp_status_seen[c], rsp_pointer_seen[c], id));
  endtask

  task automatic expect_no_work(int c);
    if (rsp_seen[c] == 0 || rsp_status_seen[c] != 1)
      case_fail($sformatf("context %0d: responses %0d, status %0d, expected no work", c, rsp_seen[c], rsp_status_seen[c]));
  endtask

  task automatic expect_grants(int c, int n);
    if (grants_seen[c] != n)
      case_fail($sformatf("context %0d: %0d grants, expected %0d", c, grants_seen[c], n));
  endtask

  // F2: a P2 ready link and a P3 row of one group in one cycle
  task automatic case_same_row();
    strict = 1'b1;
    put_add(0, 1, 8, 0, TYPE_UNTAGGED);
    step();
    put_add(0, 2, 16, 0, TYPE_UNTAGGED);
    step(3);
    put_get(0);
    step();
    put_get(1);
    step();
    settle();
    expect_work(0, 1);
    expect_work(1, 2);

    // a pop moves group 32 behind group 40, and group 48 joins behind it
    put_add(0, 3, 32, 0, TYPE_UNTAGGED);
    put_add(1, 4, 32, 0, TYPE_UNTAGGED);
    step();
    put_add(0, 5, 40, 0, TYPE_UNTAGGED);
    step();
    settle();
    put_get(2);
    step();
    put_add(0, 6, 48, 0, TYPE_UNTAGGED);
    step();
    settle();
    put_get(3);
    step();
    put_get(4);
    step();
    put_get(5);
    step();
    settle();
    expect_work(2, 3);
    expect_work(3, 5);
    expect_work(4, 4);
    expect_work(5, 6);

    // two add-works on one edge join two groups to the class
    put_add(0, 7, 56, 0, TYPE_UNTAGGED);
    put_add(1, 8, 64, 0, TYPE_UNTAGGED);
    step(3);
    put_get(6);
    step();
    put_get(7);
    step();
    settle();
    expect_work(6, 7);
    expect_work(7, 8);
    if (dut.u_group.u_write_buffer.u_buffer_check.same_row_inserts < 3)
      case_fail($sformatf("only %0d same-cycle writes of one group row", dut.u_group.u_write_buffer.u_buffer_check.same_row_inserts));
    $display("case same_row: %0d same-cycle writes of one group row", dut.u_group.u_write_buffer.u_buffer_check.same_row_inserts);
  endtask

  // F3: a write that merges into a flow buffer entry in the cycle it retires
  task automatic case_retire_merge();
    strict = 1'b1;
    for (int i = 0; i < 3; i++) begin
      put_add(0, 10 + i, 72, 32'd4, TYPE_ORDERED);
      step();
    end
    settle();
    for (int c = 0; c < 3; c++) begin
      put_get(c);
      step();
    end
    settle();
    expect_work(0, 10);
    expect_work(1, 11);
    expect_work(2, 12);
    put_tag(0, TS_RELEASE, 0, 0, 0);
    step();
    put_tag(1, TS_RELEASE, 0, 0, 0);
    step();
    put_get(5);
    step();
    settle();
    expect_no_work(5);
    put_tag(2, TS_RELEASE, 0, 0, 0);
    step();
    settle();
    for (int c = 0; c < 3; c++)
      expect_grants(c, 1);
    if (dut.u_entry.free_count != 11'(NUM_ENTRIES))
      case_fail($sformatf("%0d entries free at the end, expected all", dut.u_entry.free_count));
    if (dut.u_entry.released != '0)
      case_fail("an entry is still marked released");
    if (dut.u_flow.u_write_buffer.u_buffer_check.retire_merges < 1)
      case_fail("no flow write merged into a retiring entry");
    $display("case retire_merge: %0d flow writes merged into a retiring entry",
             dut.u_flow.u_write_buffer.u_buffer_check.retire_merges);
  endtask

  // A6: only an add-work of atomic work marks its predecessor's links row
  task automatic case_successor_atomic();
    strict = 1'b1;

    // untagged work switched to atomic behind the holder of flow 5
    put_add(0, 20, 80, 32'd5, TYPE_ATOMIC);
    step();
    put_add(0, 21, 88, 0, TYPE_UNTAGGED);
    step();
    settle();
    put_get(0);
    step();
    put_get(1);
    step();
    settle();
    expect_work(0, 20);
    expect_work(1, 21);
    put_tag(1, TS_SWITCH, 32'd5, TYPE_ATOMIC, 0);
    step();
    settle();
    expect_grants(1, 0);
    put_tag(0, TS_RELEASE, 0, 0, 0);
    step();
    settle();
    expect_grants(0, 1);
    expect_grants(1, 1);
    put_get(2);
    step();
    settle();
    expect_no_work(2);

    // work first added as atomic, switched to atomic behind the new holder
    put_add(0, 22, 96, 32'd9, TYPE_ATOMIC);
    step();
    settle();
    put_get(3);
    step();
    settle();
    expect_work(3, 22);
    put_tag(3, TS_SWITCH, 32'd5, TYPE_ATOMIC, 0);
    step();
    settle();
    expect_grants(3, 0);
    put_tag(1, TS_RELEASE, 0, 0, 0);
    step();
    settle();
    expect_grants(1, 2);
    expect_grants(3, 1);
    put_get(4);
    step();
    settle();
    expect_no_work(4);

    // a switch that waits to leave flow 7 and then waits for the head of flow 5
    put_add(0, 23, 104, 32'd7, TYPE_ORDERED);
    step();
    put_add(0, 24, 104, 32'd7, TYPE_ORDERED);
    step();
    settle();
    put_get(5);
    step();
    put_get(6);
    step();
    settle();
    expect_work(5, 23);
    expect_work(6, 24);
    put_tag(6, TS_SWITCH, 32'd5, TYPE_ATOMIC, 0);
    step();
    settle();
    put_tag(5, TS_RELEASE, 0, 0, 0);
    step();
    settle();
    expect_grants(5, 1);
    expect_grants(6, 0);
    put_tag(3, TS_RELEASE, 0, 0, 0);
    step();
    settle();
    expect_grants(3, 2);
    expect_grants(6, 1);
    put_get(7);
    step();
    settle();
    expect_no_work(7);
    put_tag(6, TS_RELEASE, 0, 0, 0);
    step();
    settle();
    if (queue_ops != 0)
      case_fail($sformatf("%0d entries queued as parked atomic work", queue_ops));
    if (dut.u_entry.free_count != 11'(NUM_ENTRIES))
      case_fail($sformatf("%0d entries free at the end, expected all", dut.u_entry.free_count));
  endtask

  // A8: full-buffer stalls while a get-work in P2 pops, with the group
  // buffer filled by add-works to groups of one bank
  task automatic case_stall_retire();
    int next_group;
    int next_id;
    int next_ctx;
    strict = 1'b0;
    put_add(0, 1, 8, 0, TYPE_UNTAGGED);
    step();
    settle();
    next_group = 1;
    next_id = 2;
    next_ctx = 0;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (aw_fire)
        aw_valid = 1'b0;
      if (pi_fire)
        pi_valid = 1'b0;
      if (gw_fire)
        gw_req_valid = 1'b0;
      if (!aw_valid) begin
        put_add(0, next_id, 8 * (1 + next_group % 200), 32'd5, TYPE_ORDERED);
        next_id++;
        next_group++;
      end
      if (!pi_valid) begin
        put_add(1, next_id, 8, 0, TYPE_UNTAGGED);
        next_id++;
      end
      if (!gw_req_valid && next_ctx < CTX && $urandom_range(0, 2) == 0) begin
        put_get(next_ctx);
        next_ctx++;
      end
    end
    @(negedge clk);
    if (aw_fire)
      aw_valid = 1'b0;
    if (pi_fire)
      pi_valid = 1'b0;
    if (gw_fire)
      gw_req_valid = 1'b0;
    while (aw_valid || pi_valid || gw_req_valid) begin
      @(posedge clk);
      @(negedge clk);
      if (aw_fire)
        aw_valid = 1'b0;
      if (pi_fire)
        pi_valid = 1'b0;
      if (gw_fire)
        gw_req_valid = 1'b0;
    end
    settle();
    if (stall_pop_blocks == 0)
      case_fail($sformatf("%0d full-buffer stalls, none with a pop holding a bank that could retire", stall_cycles));
    $display("case stall_retire: %0d full-buffer stalls, %0d with a pop in P2 holding a bank that could retire",
             stall_cycles, stall_pop_blocks);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("groups=%d", group_span))
      group_span = 8;
    if (!$value$plusargs("tags=%d", tag_span))
      tag_span = 8;
    if (!$value$plusargs("add=%d", add_rate))
      add_rate = 40;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 20000;
    for (int c = 0; c < CTX; c++)
      eng_state[c] = ENG_IDLE;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1;
    repeat (4) @(posedge clk);
    rst_n = 1;
    wait (dut.init_done);
    if ($value$plusargs("case=%s", case_name)) begin
      random_on = 1'b0;
      aw_valid = 1'b0;
      pi_valid = 1'b0;
      gw_req_valid = 1'b0;
      ts_req_valid = 1'b0;
      settle();
      case (case_name)
        "same_row": case_same_row();
        "retire_merge": case_retire_merge();
        "successor_atomic": case_successor_atomic();
        "stall_retire": case_stall_retire();
        default: case_fail("unknown case");
      endcase
      repeat (20) @(posedge clk);
      if (dut.u_check.errors == 0 && case_errors == 0 && buffer_errors() == 0)
        $display("UNIT PASS");
      else
        $display("UNIT FAIL %0d checker errors, %0d case errors, %0d buffer errors",
                 dut.u_check.errors, case_errors, buffer_errors());
      $finish;
    end
    fork
      begin
        // registers: masks and group classes in traffic
        repeat (200) @(posedge clk);
        forever begin
          repeat ($urandom_range(50, 400)) @(posedge clk);
          if ($urandom_range(0, 1) == 0) begin
            int g;
            int k;
            g = $urandom_range(0, group_span - 1) * (($urandom_range(0, 1) == 1) ? 8 : 1);
            k = $urandom_range(0, 3);
            reg_access(1, 16'h1000 + 16'(g), 32'(k));
          end else begin
            int c;
            logic [31:0] m;
            c = $urandom_range(0, 31);
            m = $urandom | 32'h1;
            reg_access(1, 16'h0100 + 16'(c), m);
          end
        end
      end
    join_none
    repeat (run_cycles) @(posedge clk);
    begin
      int counts[5];
      foreach (counts[i]) counts[i] = 0;
      for (int c = 0; c < CTX; c++)
        counts[eng_state[c]]++;
      $display("engines idle %0d get %0d hold %0d switch %0d return %0d",
               counts[0], counts[1], counts[2], counts[3], counts[4]);
    end
    if (dut.u_check.errors == 0 && buffer_errors() == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors, %0d buffer errors", dut.u_check.errors, buffer_errors());
    $finish;
  end

endmodule

bind wqm wqm_pipeline_check #(.NC(NUM_CLASSES)) u_check();

bind wqm_write_buffer wqm_buffer_check #(
  .BANKS(BANKS),
  .BANK_BITS(BANK_BITS),
  .DEPTH(DEPTH),
  .INSERTS(INSERTS),
  .ADDRESS_BITS(ADDRESS_BITS),
  .DATA_BITS(DATA_BITS)
) u_buffer_check (
  .clk(clk),
  .reset(reset),
  .valid(valid),
  .filling(filling),
  .complete(complete),
  .address(address),
  .bank_busy(bank_busy),
  .retire_enable(retire_enable),
  .retire_write(retire_write),
  .written(written),
  .fill_start(fill_start),
  .insert_valid(insert_valid),
  .insert_address(insert_address),
  .insert_data(insert_data),
  .insert_slot(insert_slot),
  .data(data)
);
