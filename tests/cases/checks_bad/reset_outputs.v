module wqm (clk,
    rst_n,
    out_ready,
    out_valid);
 input clk;
 input rst_n;
 output out_ready;
 output out_valid;

 wire ready_n;
 wire valid_n;

 SDFHx1_ASAP7_75t_L ready_reg (.CLK(clk),
    .D(rst_n),
    .QN(ready_n),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_L ready_out (.A(ready_n),
    .Y(out_ready));
 // no reset reaches this flop, which toggles from an unknown start
 SDFHx1_ASAP7_75t_L valid_reg (.CLK(clk),
    .D(valid_n),
    .QN(valid_n),
    .SE(1'b0),
    .SI(1'b0));
 BUFx2_ASAP7_75t_L valid_out (.A(valid_n),
    .Y(out_valid));
endmodule
