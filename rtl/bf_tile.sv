// One stop of the ring, with its agent ports and its pass-through stage.
module bf_tile
  import bf_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int CREDITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STOP_W-1:0]     stop_id,

  // CLOCKWISE RING
  input  logic                  cw_in_valid,
  input  logic [FLIT_W-1:0]     cw_in_flit,
  input  logic [MSG_W-1:0]      cw_in_msg,
  input  logic [RSV_W-1:0]      cw_in_rsv,
  input  logic [RSV_W-1:0]      cw_in_mrsv,
  output logic                  cw_out_valid,
  output logic [FLIT_W-1:0]     cw_out_flit,
  output logic [MSG_W-1:0]      cw_out_msg,
  output logic [RSV_W-1:0]      cw_out_rsv,
  output logic [RSV_W-1:0]      cw_out_mrsv,

  // COUNTERCLOCKWISE RING
  input  logic                  ccw_in_valid,
  input  logic [FLIT_W-1:0]     ccw_in_flit,
  input  logic [MSG_W-1:0]      ccw_in_msg,
  input  logic [RSV_W-1:0]      ccw_in_rsv,
  input  logic [RSV_W-1:0]      ccw_in_mrsv,
  output logic                  ccw_out_valid,
  output logic [FLIT_W-1:0]     ccw_out_flit,
  output logic [MSG_W-1:0]      ccw_out_msg,
  output logic [RSV_W-1:0]      ccw_out_rsv,
  output logic [RSV_W-1:0]      ccw_out_mrsv,

  // PASS-THROUGH
  input  logic [PT_W-1:0]       pt_in,
  output logic [PT_W-1:0]       pt_out,

  // AGENT
  input  logic                  ag_inj_valid,
  output logic                  ag_inj_ready,
  input  logic [STOP_W-1:0]     ag_inj_dest,
  input  logic [TYPE_W-1:0]     ag_inj_type,
  input  logic [PAYLOAD_W-1:0]  ag_inj_payload,
  output logic                  ag_ej_valid,
  input  logic                  ag_ej_ready,
  output logic [STOP_W-1:0]     ag_ej_src,
  output logic                  ag_ej_class,
  output logic [PAYLOAD_W-1:0]  ag_ej_payload,

  // CONFIGURATION AND EVENTS
  input  logic                  cfg_valid,
  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  ev_inject,
  output logic                  ev_eject,
  output logic                  ev_reverse,
  output logic                  ev_bounce_cw,
  output logic                  ev_bounce_ccw,

  // SCAN
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign cw_out_valid = 1'b0;
  assign cw_out_flit = '0;
  assign cw_out_msg = '0;
  assign cw_out_rsv = '0;
  assign cw_out_mrsv = '0;
  assign ccw_out_valid = 1'b0;
  assign ccw_out_flit = '0;
  assign ccw_out_msg = '0;
  assign ccw_out_rsv = '0;
  assign ccw_out_mrsv = '0;
  assign pt_out = '0;
  assign ag_inj_ready = 1'b0;
  assign ag_ej_valid = 1'b0;
  assign ag_ej_src = '0;
  assign ag_ej_class = 1'b0;
  assign ag_ej_payload = '0;
  assign cfg_rdata = '0;
  assign ev_inject = 1'b0;
  assign ev_eject = 1'b0;
  assign ev_reverse = 1'b0;
  assign ev_bounce_cw = 1'b0;
  assign ev_bounce_ccw = 1'b0;
  assign scan_out = '0;

endmodule
