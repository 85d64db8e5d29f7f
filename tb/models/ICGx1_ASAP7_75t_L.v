module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  // the testbench checks that the gate stays closed while the core is idle
`ifdef WQM_BENCH_CHECKS
  wqm_tb_gate_check u_idle_check (
    .CLK(CLK),
    .ENA(ENA)
  );
`endif

endmodule
