module wqm
  import wqm_pkg::*;
#(
  parameter int NUM_CLASSES = 32
) (
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // engine add-work
  input  logic aw_valid,
  output logic aw_ready,
  input  logic [127:0] aw_data,

  // packet-input add-work
  input  logic pi_valid,
  output logic pi_ready,
  input  logic [127:0] pi_data,

  // get-work
  input  logic gw_req_valid,
  output logic gw_req_ready,
  input  logic [5:0] gw_req_ctx,
  output logic gw_rsp_valid,
  output logic [5:0] gw_rsp_ctx,
  output logic [1:0] gw_rsp_status,
  output logic [127:0] gw_rsp_data,

  // tag switch, deschedule and release
  input  logic ts_req_valid,
  output logic ts_req_ready,
  input  logic [5:0] ts_req_ctx,
  input  logic [1:0] ts_req_op,
  input  logic [31:0] ts_req_tag,
  input  logic [1:0] ts_req_type,
  input  logic [10:0] ts_req_group,
  input  logic ts_req_quick,
  output logic [1:0] ts_gnt_valid,
  output logic [11:0] ts_gnt_ctx,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // scan
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

endmodule
