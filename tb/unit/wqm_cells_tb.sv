`timescale 1ns/1ps

module wqm_cells_tb;

  logic clk = 1'b0;
  int errors = 0;
  int cycle = 0;

  always #0.625 clk = ~clk;

  // synchronizer with reset
  logic sync_reset = 1'b1;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  wqm_sync #(
    .WIDTH(4)
  ) u_sync (
    .clk(clk),
    .reset(sync_reset),
    .d(sync_d),
    .q(sync_q)
  );

  // reset synchronizer
  logic reset_n = 1'b0;
  logic reset;

  wqm_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(reset_n),
    .reset(reset)
  );

  // clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;
  int expected_edges = 0;

  wqm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // reference histories, sampled at each rising edge
  logic [3:0] d_history [3];
  logic reset_history [3];
  logic reset_n_history [3];

  always @(posedge clk) begin
    cycle++;
    if (cycle > 3) begin
      if (sync_q !== ((reset_history[0] | reset_history[1]) ? 4'd0 : d_history[1]))
        fail($sformatf("sync q %h, d two edges back %h", sync_q, d_history[1]));
      if (reset !== ~reset_n_history[1])
        fail($sformatf("reset %b, reset_n two edges back %b", reset, reset_n_history[1]));
    end
    d_history[2] = d_history[1];
    d_history[1] = d_history[0];
    d_history[0] = sync_d;
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = sync_reset;
    reset_n_history[2] = reset_n_history[1];
    reset_n_history[1] = reset_n_history[0];
    reset_n_history[0] = reset_n;
    if (enable | test_enable)
      expected_edges++;
  end

  always @(posedge gated_clk)
    gated_edges++;

  // gated clock falls with clk, and every pulse is whole
  always @(negedge clk) begin
    if (gated_clk !== 1'b0)
      fail("gated clock high while clk is low");
    if (cycle > 1 && gated_edges != expected_edges)
      fail($sformatf("gated edges %0d, expected %0d", gated_edges, expected_edges));
  end

  initial begin
    logic latched;

    // random stimulus away from the clock edges
    latched = 1'b0;
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      #0.2;
      if (i > 0 && gated_clk !== latched)
        fail("gated clock does not follow the latched enable");
      sync_d = 4'($urandom);
      sync_reset = ($urandom % 16) == 0;
      if (($urandom % 8) == 0)
        reset_n = ~reset_n;
      enable = ($urandom % 3) == 0;
      test_enable = ($urandom % 7) == 0;

      // enable changes while clk is high must not reach the gated clock
      #0.2;
      if (i > 0 && gated_clk !== latched)
        fail("gated clock changed while clk was high");
      latched = enable | test_enable;
    end
    if (errors == 0)
      $display("PASS wqm_cells_tb cycles %0d gated %0d", cycle, gated_edges);
    else
      $fatal(1, "FAIL wqm_cells_tb errors %0d", errors);
    $finish;
  end

endmodule
