module wqm_egress
  import wqm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // get-work in P3 and the popped entry's row
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p3_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [108:0] pop_row,

  // grants owed in P2, in the order in which the grant lanes take them
  input  logic [2*LANES-1:0] grant_valid,
  input  logic [2*LANES-1:0][CONTEXT_BITS-1:0] grant_ctx,
  output logic [NUM_CONTEXTS-1:0] grant_waiting,

  // ports
  output logic gw_rsp_valid,
  output logic [CONTEXT_BITS-1:0] gw_rsp_ctx,
  output logic [1:0] gw_rsp_status,
  output logic [DESC_BITS-1:0] gw_rsp_data,
  output logic [1:0] ts_gnt_valid,
  output logic [2*CONTEXT_BITS-1:0] ts_gnt_ctx,

  // counter events
  output logic event_get,
  output logic event_empty
);

  localparam int OWED = 2 * LANES;

  logic respond;
  logic work;
  logic [1:0] status;
  logic data_clk;

  logic [CONTEXT_BITS-1:0] last_sent;
  logic backlog_empty;
  logic [NUM_CONTEXTS-1:0] after_last;
  logic [NUM_CONTEXTS-1:0] first_pick;
  logic [NUM_CONTEXTS-1:0] second_pick;
  logic [CONTEXT_BITS-1:0] first_ctx;
  logic [CONTEXT_BITS-1:0] second_ctx;
  logic [OWED-1:0][NUM_CONTEXTS-1:0] owed_onehot;
  logic [OWED-1:0] owed_direct;
  logic [1:0] lane_valid;
  logic [1:0][CONTEXT_BITS-1:0] lane_ctx;
  logic [NUM_CONTEXTS-1:0] waiting_next;

  assign respond = p3_op.valid & (p3_op.kind == OP_GET);
  assign work = p3_op.accepted & p3_op.work;

  always_comb begin
    status = GW_NO_WORK;
    if (~p3_op.accepted)
      status = GW_REFUSED;
    else if (p3_op.work)
      status = GW_WORK;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gw_rsp_valid <= 1'b0;
      gw_rsp_ctx <= '0;
      gw_rsp_status <= '0;
    end else begin
      gw_rsp_valid <= respond;
      if (respond) begin
        gw_rsp_ctx <= p3_op.ctx;
        gw_rsp_status <= status;
      end
    end
  end

  wqm_clock_gate u_data_gate (
    .clk(clk),
    .enable(respond | reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // the descriptor as stored, reserved bits zero, and zero without work
  always_ff @(posedge data_clk) begin
    if (reset)
      gw_rsp_data <= '0;
    else if (work)
      gw_rsp_data <= {19'd0, pop_row};
    else
      gw_rsp_data <= '0;
  end

  function automatic logic [CONTEXT_BITS-1:0] encode(input logic [NUM_CONTEXTS-1:0] onehot);
    encode = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++)
      if (onehot[i])
        encode = encode | CONTEXT_BITS'(i);
  endfunction

  // Grant backlog. Its two round-robin picks come from registers. The
  // waiting contexts are laid out in round-robin order, those after the one
  // last sent first, and the lowest two set bits of that vector are found
  // with carries (x & -x, then the same of x & (x - 1)), which synthesis
  // builds as prefix logic rather than two chains of 48.
  assign backlog_empty = ~(|grant_waiting);

  always_comb begin
    logic [2*NUM_CONTEXTS-1:0] order;
    logic [2*NUM_CONTEXTS-1:0] rest;
    logic [2*NUM_CONTEXTS-1:0] first_order;
    logic [2*NUM_CONTEXTS-1:0] second_order;
    for (int i = 0; i < NUM_CONTEXTS; i++)
      after_last[i] = CONTEXT_BITS'(i) > last_sent;
    order = {grant_waiting & ~after_last, grant_waiting & after_last};
    rest = order & (order - 1'b1);
    first_order = order & (~order + 1'b1);
    second_order = rest & (~rest + 1'b1);
    first_pick = first_order[NUM_CONTEXTS-1:0] | first_order[2*NUM_CONTEXTS-1:NUM_CONTEXTS];
    second_pick = second_order[NUM_CONTEXTS-1:0] | second_order[2*NUM_CONTEXTS-1:NUM_CONTEXTS];
    first_ctx = encode(first_pick);
    second_ctx = encode(second_pick);
  end

  // Owed grants in their order. With the backlog empty the first two take
  // the grant lanes and the others wait; otherwise every owed grant waits.
  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int k = 0; k < OWED; k++) begin
      for (int i = 0; i < NUM_CONTEXTS; i++)
        owed_onehot[k][i] = grant_valid[k] & (grant_ctx[k] == CONTEXT_BITS'(i));
      owed_direct[k] = backlog_empty & grant_valid[k] & (rank < 3'd2);
      rank = rank + 3'(grant_valid[k]);
    end
  end

  // the four owed grants meet a select that the registered emptiness of the
  // backlog steers
  always_comb begin
    lane_valid = '0;
    lane_ctx = '0;
    if (backlog_empty) begin
      for (int k = OWED - 1; k >= 0; k--) begin
        if (grant_valid[k]) begin
          lane_ctx[1] = lane_ctx[0];
          lane_valid[1] = lane_valid[0];
          lane_ctx[0] = grant_ctx[k];
          lane_valid[0] = 1'b1;
        end
      end
    end else begin
      lane_valid = {|second_pick, 1'b1};
      lane_ctx = {second_ctx, first_ctx};
    end
  end

  always_comb begin
    waiting_next = grant_waiting;
    if (~backlog_empty)
      waiting_next = waiting_next & ~first_pick & ~second_pick;
    for (int k = 0; k < OWED; k++)
      if (~owed_direct[k])
        waiting_next = waiting_next | owed_onehot[k];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_waiting <= '0;
      last_sent <= CONTEXT_BITS'(NUM_CONTEXTS - 1);
    end else begin
      grant_waiting <= waiting_next;
      if (~backlog_empty)
        last_sent <= (|second_pick) ? second_ctx : first_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ts_gnt_valid <= '0;
      ts_gnt_ctx <= '0;
    end else begin
      ts_gnt_valid <= lane_valid;
      if (lane_valid[0])
        ts_gnt_ctx[CONTEXT_BITS-1:0] <= lane_ctx[0];
      if (lane_valid[1])
        ts_gnt_ctx[2*CONTEXT_BITS-1:CONTEXT_BITS] <= lane_ctx[1];
    end
  end

  // A context owes one grant at a time, so the backlog never overflows. Each
  // labelled assertion stands in a generate block of its own, because a
  // label repeated by a procedural loop gives one name to several checks,
  // which a synthesis reader refuses.
  for (genvar k = 0; k < OWED; k++) begin : g_owed_check
    always @(posedge clk)
      if (~reset)
        grant_backlog_single: assert (~(grant_valid[k] & (|(owed_onehot[k] & grant_waiting))));

    for (genvar m = 0; m < k; m++) begin : g_pair
      always @(posedge clk)
        if (~reset)
          grant_contexts_differ: assert (~(grant_valid[k] & grant_valid[m] & (grant_ctx[k] == grant_ctx[m])));
    end
  end

`ifndef SYNTHESIS
  // a grant leaves the backlog within 24 cycles
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_wait_check
    int unsigned waited;

    always @(posedge clk) begin
      if (reset | ~grant_waiting[i])
        waited <= 0;
      else
        waited <= waited + 1;
      if (~reset)
        grant_backlog_bound: assert (waited < 24);
    end
  end
`endif

  assign event_get = respond & work;
  assign event_empty = respond & p3_op.accepted & ~p3_op.work;

endmodule
