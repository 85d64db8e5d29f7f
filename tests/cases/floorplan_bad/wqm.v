module wqm (clk, scan_en, aw_valid, pi_valid, scan_in, scan_out);
  input clk;
  input scan_en;
  input aw_valid;
  input pi_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;

  fakeram_256x128 \u_entry.u_store_bank0.u_macro  ();
  fakeram_256x128 \u_entry.u_store_bank1.u_macro  ();
  fakeram_256x64 \u_group.u_table_bank0.u_macro  ();
  fakeram_256x64 \u_group.u_table_bank1.u_macro  ();
  DFFHQNx1_ASAP7_75t_L \u_port.request  (.CLK(clk), .D(aw_valid), .QN());
  DFFHQNx1_ASAP7_75t_L \u_reg_bridge.u_request_sync.stage1  (.CLK(clk), .D(pi_valid), .QN());
endmodule
