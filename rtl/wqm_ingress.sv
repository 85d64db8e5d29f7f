module wqm_ingress
  import wqm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic enable,

  // add-work pins
  input  logic valid_in,
  input  logic [DESC_BITS-1:0] data_in,
  output logic ready_out,

  // oldest descriptor waiting to issue
  output logic head_valid,
  output logic [DESC_BITS-1:0] head_desc,
  output logic head_buffered,
  output logic head_refused,
  output logic [FLOW_BITS-1:0] head_flow,
  input  logic take,
  output logic arrival
);

  wqm_port #(
    .WIDTH(DESC_BITS)
  ) u_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(enable),
    .valid_in(valid_in),
    .data_in(data_in),
    .ready_out(ready_out),
    .head_valid(head_valid),
    .head_data(head_desc),
    .head_buffered(head_buffered),
    .take(take),
    .arrival(arrival)
  );

  // descriptor checks
  assign head_refused = (|head_desc[DESC_BITS-1:RESERVED_LSB]) | (head_desc[TYPE_LSB +: 2] == 2'd3);
  assign head_flow = flow_hash(head_desc[TAG_LSB +: 32]);

endmodule
