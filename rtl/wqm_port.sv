module wqm_port #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic enable,

  // pins
  input  logic valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic ready_out,

  // oldest request waiting to issue
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic head_buffered,
  input  logic take,

  // this cycle's transfer
  output logic arrival
);

  logic capture_valid;
  logic capture_ready;
  logic [WIDTH-1:0] capture_data;
  logic push;
  logic [1:0] count;
  logic [1:0] next_count;
  logic [WIDTH-1:0] slot0;
  logic [WIDTH-1:0] slot1;
  logic pop;
  logic slot0_load;
  logic slot1_load;
  logic slot0_clk;
  logic slot1_clk;

  // port registers: the pins go straight into flops
  // capture_valid has no reset because it counts only with capture_ready
  always_ff @(posedge clk) begin
    capture_valid <= valid_in;
    capture_data <= data_in;
  end

  always_ff @(posedge clk) begin
    if (reset)
      capture_ready <= 1'b0;
    else
      capture_ready <= ready_out;
  end

  assign arrival = capture_valid & capture_ready;

  // head: the older buffered request, else this cycle's transfer
  assign head_buffered = count != 2'd0;
  assign head_valid = head_buffered | arrival;
  assign head_data = head_buffered ? slot0 : capture_data;

  assign pop = take & head_buffered;
  assign push = arrival & ~(take & ~head_buffered);

  always_comb begin
    next_count = count;
    if (push & ~pop)
      next_count = count + 2'd1;
    if (pop & ~push)
      next_count = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= next_count;
  end

  // Ready falls on the edge that brings the port to two requests waiting to
  // issue, so this edge's transfer counts; valid reaches the ready flop
  // through one gate for that.
  always_ff @(posedge clk) begin
    if (reset)
      ready_out <= 1'b0;
    else
      ready_out <= enable & ((2'(next_count) + 2'(valid_in & ready_out)) <= 2'd1);
  end

  // two-entry skid buffer
  assign slot0_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign slot1_load = push & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  wqm_clock_gate u_slot0_gate (
    .clk(clk),
    .enable(slot0_load),
    .test_enable(scan_en),
    .gated_clk(slot0_clk)
  );

  wqm_clock_gate u_slot1_gate (
    .clk(clk),
    .enable(slot1_load),
    .test_enable(scan_en),
    .gated_clk(slot1_clk)
  );

  // buffered requests are data, qualified by count
  always_ff @(posedge slot0_clk) begin
    if (pop & (count == 2'd2))
      slot0 <= slot1;
    else
      slot0 <= capture_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= capture_data;
  end

endmodule
