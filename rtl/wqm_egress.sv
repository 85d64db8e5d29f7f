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

  // grants decided in P2
  input  logic [1:0] grant_valid,
  input  logic [1:0][CONTEXT_BITS-1:0] grant_ctx,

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

  logic respond;
  logic work;
  logic [1:0] status;
  logic data_clk;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      ts_gnt_valid <= '0;
      ts_gnt_ctx <= '0;
    end else begin
      ts_gnt_valid <= grant_valid;
      if (grant_valid[0])
        ts_gnt_ctx[CONTEXT_BITS-1:0] <= grant_ctx[0];
      if (grant_valid[1])
        ts_gnt_ctx[2*CONTEXT_BITS-1:CONTEXT_BITS] <= grant_ctx[1];
    end
  end

  assign event_get = respond & work;
  assign event_empty = respond & p3_op.accepted & ~p3_op.work;

endmodule
