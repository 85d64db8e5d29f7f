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
    if (rst_n) begin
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
    if (rst_n && dut.init_done) begin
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
    if (dut.u_check.errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", dut.u_check.errors);
    $finish;
  end

endmodule

bind wqm wqm_pipeline_check #(.NC(NUM_CLASSES)) u_check();
