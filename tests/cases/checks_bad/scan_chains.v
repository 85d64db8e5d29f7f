module wqm (clk,
    reg_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire link5;
 wire link6;
 wire link7;

 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(link0));
 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .D(rst_n),
    .QN(link1),
    .SE(scan_en),
    .SI(link0));
 INVx1_ASAP7_75t_L chain0_inverter (.A(link1),
    .Y(link2));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(rst_n),
    .QN(link3),
    .SE(scan_en),
    .SI(link2));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .D(link3),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(link3));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(reg_clk),
    .D(rst_n),
    .QN(link5),
    .SE(scan_en),
    .SI(scan_in[1]));
 // the scan enable of the middle flop is tied low, so it never shifts
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(reg_clk),
    .D(1'b0),
    .QN(link6),
    .SE(1'b0),
    .SI(link5));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(reg_clk),
    .D(rst_n),
    .QN(link7),
    .SE(scan_en),
    .SI(link6));
 BUFx2_ASAP7_75t_L output1 (.A(link7),
    .Y(scan_out[1]));
endmodule
