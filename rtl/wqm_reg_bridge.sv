module wqm_reg_bridge (
  input  logic reg_clk,
  input  logic reg_reset,

  // register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // to the core
  output logic bridge_req,
  output logic bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,

  // from the core
  input  logic core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic take;

  // the acknowledge synchronizer has no reset, so that after a register-port
  // reset a new access still waits for the core to drop its acknowledge
  wqm_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .reset(1'b0),
    .d(core_ack),
    .q(ack_sync)
  );

  assign take = reg_req & ~reg_ack & ~bridge_req & ~ack_sync;

  // request to the core
  always_ff @(posedge reg_clk) begin
    if (reg_reset)
      bridge_req <= 1'b0;
    else if (take)
      bridge_req <= 1'b1;
    else if (reg_ack & ~reg_req)
      bridge_req <= 1'b0;
  end

  // the core can still see the request for a few of its cycles after
  // bridge_req falls, so a reset clears the access one cycle later
  always_ff @(posedge reg_clk) begin
    if (reg_reset & ~bridge_req) begin
      bridge_write <= 1'b0;
      bridge_addr <= '0;
      bridge_wdata <= '0;
    end else if (take) begin
      bridge_write <= reg_write;
      bridge_addr <= reg_addr;
      bridge_wdata <= reg_wdata;
    end
  end

  // acknowledge to the port
  always_ff @(posedge reg_clk) begin
    if (reg_reset)
      reg_ack <= 1'b0;
    else if (bridge_req & ack_sync)
      reg_ack <= 1'b1;
    else if (~bridge_req & ~ack_sync)
      reg_ack <= 1'b0;
  end

  // read data, sampled once the synchronized acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (reg_reset)
      reg_rdata <= '0;
    else if (bridge_req & ack_sync & ~reg_ack & ~bridge_write)
      reg_rdata <= core_rdata;
  end

endmodule
