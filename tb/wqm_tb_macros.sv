`timescale 1ns/1ps

// Read-data checks of the SRAM macro models, for the project's own bench
// runs. Each read of a row that was written since the run began must return
// exactly the data of the last write to it. Bits written as unknown, which
// the four-state simulator gives for fields that a row does not use yet, are
// not compared. The sign-off command refuses a bench that binds into the
// design, so its runs leave this file out.
module wqm_tb_macro_check #(
  parameter int WIDTH = 32
) (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [7:0] addr_in,
  input wire [WIDTH-1:0] wd_in,
  input wire [WIDTH-1:0] rd_out
);

  bit [WIDTH-1:0] last_data[256];
  bit [WIDTH-1:0] last_known[256];
  bit written[256];
  bit due;
  bit [7:0] due_row;
  bit [WIDTH-1:0] due_data;
  bit [WIDTH-1:0] due_known;

  initial
    for (int r = 0; r < 256; r++)
      written[r] = 0;

  always @(posedge clk) begin
    due = 0;
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      due = written[addr_in];
      due_row = addr_in;
      due_data = last_data[addr_in];
      due_known = last_known[addr_in];
      if (we_in === 1'b1) begin
        last_data[addr_in] = wd_in;
        last_known[addr_in] = ~(wd_in ^ wd_in);
        written[addr_in] = 1;
      end
    end
  end

  always @(negedge clk)
    if (due && ((rd_out ^ due_data) & due_known) !== '0) begin
      due = 0;
      wqm_tb.fail($sformatf("macro %m row %0d reads %h, last written %h", due_row, rd_out, due_data));
    end

endmodule

bind fakeram_256x128 wqm_tb_macro_check #(
  .WIDTH(128)
) u_read_check (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in),
  .rd_out(rd_out)
);

bind fakeram_256x64 wqm_tb_macro_check #(
  .WIDTH(64)
) u_read_check (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in),
  .rd_out(rd_out)
);

bind fakeram7_256x32 wqm_tb_macro_check #(
  .WIDTH(32)
) u_read_check (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in),
  .rd_out(rd_out)
);
