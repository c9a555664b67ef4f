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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  ev_inject,
  output logic                  ev_eject,
  output logic                  ev_reverse,
  output logic                  ev_bounce_cw,
  output logic                  ev_bounce_ccw,

  // SCAN
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                            local_rst_n;
  logic [STOP_W-1:0]               local_id;

  logic [3:0]                      weight_hop;
  logic [3:0]                      weight_est;
  logic [3:0]                      margin;
  logic [1:0]                      filter_shift;
  logic [3:0]                      decay_shift;
  logic [3:0]                      classmap;
  logic [5:0]                      starve_limit;
  logic                            self_dest_seen;
  logic [3:0]                      est_read_index;
  logic [EST_W-1:0]                est_read_value;

  logic [1:0]                      stage_valid;
  logic [1:0][PAYLOAD_W-1:0]       stage_payload;
  logic [1:0][STOP_W-1:0]          stage_dest;
  logic [1:0]                      stage_class;
  logic [1:0][SEQ_W-1:0]           stage_seq;
  logic [1:0]                      stage_taken;
  logic [1:0]                      msg_stage_valid;
  logic [1:0][MSG_W-1:0]           msg_stage;
  logic [1:0]                      msg_stage_taken;

  logic [1:0]                      slot_match;
  logic [1:0][FLIT_W-1:0]          slot_flit;
  logic [1:0][8:0]                 slot_order_key;
  logic [1:0]                      slot_take;
  logic [1:0]                      slot_valid;
  logic [1:0]                      msg_arrive;
  logic [1:0][MSG_W-1:0]           slot_msg;
  logic [1:0]                      out_valid;
  logic                            free_two;

  logic [1:0][OCC_W-1:0]           occ;
  logic [1:0][RELAY_W-1:0]         relay;
  logic [1:0][7:0][EST_W-1:0]      estimate;
  logic [1:0][OCC_W-1:0]           arrive_occ;
  logic [1:0][RELAY_W-1:0]         arrive_relay;

  logic [STOPS-1:0]                prefer_ccw;
  logic [STOPS-1:0]                cheaper_cw;
  logic [STOPS-1:0]                cheaper_ccw;

  logic [15:0]                     flow_ccw;
  logic [15:0]                     flow_hold;
  logic [15:0][SEQ_W-1:0]          flow_seq;
  logic [STOPS-1:0]                dest_idle;
  logic [1:0]                      credit_valid;
  logic [1:0][STOP_W-1:0]          credit_dest;
  logic [1:0][CREDIT_W-1:0]        credit_count;

  logic                            delivered;
  logic [STOP_W-1:0]               delivered_src;
  logic [15:0][SEQ_W-1:0]          expected;

  // TILE EDGE
  // Reset and stop number are registered here, so no ring path starts at an input port.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    local_id <= stop_id;
  end

  // RING STAGES
  stop_ring u_ring_cw (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .local_id        (local_id),
    .starve_limit    (starve_limit),
    .in_valid        (cw_in_valid),
    .in_flit         (cw_in_flit),
    .in_msg          (cw_in_msg),
    .in_rsv          (cw_in_rsv),
    .in_mrsv         (cw_in_mrsv),
    .out_valid       (cw_out_valid),
    .out_flit        (cw_out_flit),
    .out_msg         (cw_out_msg),
    .out_rsv         (cw_out_rsv),
    .out_mrsv        (cw_out_mrsv),
    .stage_valid     (stage_valid[0]),
    .stage_payload   (stage_payload[0]),
    .stage_dest      (stage_dest[0]),
    .stage_class     (stage_class[0]),
    .stage_seq       (stage_seq[0]),
    .stage_taken     (stage_taken[0]),
    .msg_stage_valid (msg_stage_valid[0]),
    .msg_stage       (msg_stage[0]),
    .msg_stage_taken (msg_stage_taken[0]),
    .occ             (occ[0]),
    .relay           (relay[0]),
    .slot_match      (slot_match[0]),
    .slot_flit       (slot_flit[0]),
    .slot_order_key  (slot_order_key[0]),
    .slot_take       (slot_take[0]),
    .free_two        (free_two),
    .slot_valid      (slot_valid[0]),
    .msg_arrive      (msg_arrive[0]),
    .slot_msg        (slot_msg[0]),
    .bounce          (ev_bounce_cw)
  );

  stop_ring u_ring_ccw (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .local_id        (local_id),
    .starve_limit    (starve_limit),
    .in_valid        (ccw_in_valid),
    .in_flit         (ccw_in_flit),
    .in_msg          (ccw_in_msg),
    .in_rsv          (ccw_in_rsv),
    .in_mrsv         (ccw_in_mrsv),
    .out_valid       (ccw_out_valid),
    .out_flit        (ccw_out_flit),
    .out_msg         (ccw_out_msg),
    .out_rsv         (ccw_out_rsv),
    .out_mrsv        (ccw_out_mrsv),
    .stage_valid     (stage_valid[1]),
    .stage_payload   (stage_payload[1]),
    .stage_dest      (stage_dest[1]),
    .stage_class     (stage_class[1]),
    .stage_seq       (stage_seq[1]),
    .stage_taken     (stage_taken[1]),
    .msg_stage_valid (msg_stage_valid[1]),
    .msg_stage       (msg_stage[1]),
    .msg_stage_taken (msg_stage_taken[1]),
    .occ             (occ[1]),
    .relay           (relay[1]),
    .slot_match      (slot_match[1]),
    .slot_flit       (slot_flit[1]),
    .slot_order_key  (slot_order_key[1]),
    .slot_take       (slot_take[1]),
    .free_two        (free_two),
    .slot_valid      (slot_valid[1]),
    .msg_arrive      (msg_arrive[1]),
    .slot_msg        (slot_msg[1]),
    .bounce          (ev_bounce_ccw)
  );

  assign out_valid[0] = cw_out_valid;
  assign out_valid[1] = ccw_out_valid;

  // EJECTION
  logic [1:0][STOP_W-1:0]    slot_src;
  logic [1:0]                slot_class;
  logic [1:0][SEQ_W-1:0]     slot_seq;
  logic [1:0][PAYLOAD_W-1:0] slot_payload;

  for (genvar d = 0; d < 2; d++) begin : g_slot_fields
    assign slot_src[d] = slot_flit[d][F_SRC +: STOP_W];
    assign slot_class[d] = slot_flit[d][F_CLASS];
    assign slot_seq[d] = slot_flit[d][F_SEQ +: SEQ_W];
    assign slot_payload[d] = slot_flit[d][PAYLOAD_W-1:0];
    assign arrive_occ[d] = slot_flit[d][F_OCC +: OCC_W];
    assign arrive_relay[d] = slot_flit[d][F_RELAY +: RELAY_W];
  end

  stop_eject #(
    .DEPTH (DEPTH)
  ) u_eject (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .slot_match    (slot_match),
    .slot_src      (slot_src),
    .slot_class    (slot_class),
    .slot_seq      (slot_seq),
    .slot_payload  (slot_payload),
    .slot_order_key (slot_order_key),
    .slot_take     (slot_take),
    .free_two      (free_two),
    .ag_ej_valid   (ag_ej_valid),
    .ag_ej_ready   (ag_ej_ready),
    .ag_ej_src     (ag_ej_src),
    .ag_ej_class   (ag_ej_class),
    .ag_ej_payload (ag_ej_payload),
    .delivered     (delivered),
    .delivered_src (delivered_src),
    .expected      (expected),
    .ejected       (ev_eject)
  );

  // INJECTION
  stop_inject #(
    .CREDITS (CREDITS)
  ) u_inject (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .local_id       (local_id),
    .classmap       (classmap),
    .ag_inj_valid   (ag_inj_valid),
    .ag_inj_ready   (ag_inj_ready),
    .ag_inj_dest    (ag_inj_dest),
    .ag_inj_type    (ag_inj_type),
    .ag_inj_payload (ag_inj_payload),
    .flow_ccw       (flow_ccw),
    .flow_hold      (flow_hold),
    .credit_valid   (credit_valid),
    .credit_dest    (credit_dest),
    .credit_count   (credit_count),
    .dest_idle      (dest_idle),
    .flow_seq       (flow_seq),
    .stage_taken    (stage_taken),
    .stage_valid    (stage_valid),
    .stage_payload  (stage_payload),
    .stage_dest     (stage_dest),
    .stage_class    (stage_class),
    .stage_seq      (stage_seq),
    .accepted       (ev_inject),
    .self_dest      (self_dest_seen)
  );

  // MESSAGES AND FLOW DIRECTIONS
  stop_message #(
    .CREDITS (CREDITS)
  ) u_message (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .local_id      (local_id),
    .prefer_ccw    (prefer_ccw),
    .cheaper_cw    (cheaper_cw),
    .cheaper_ccw   (cheaper_ccw),
    .dest_idle     (dest_idle),
    .flow_seq      (flow_seq),
    .flow_ccw      (flow_ccw),
    .flow_hold     (flow_hold),
    .credit_valid  (credit_valid),
    .credit_dest   (credit_dest),
    .credit_count  (credit_count),
    .delivered     (delivered),
    .delivered_src (delivered_src),
    .expected      (expected),
    .arrive_valid  (msg_arrive),
    .arrive_msg    (slot_msg),
    .msg_taken     (msg_stage_taken),
    .msg_valid     (msg_stage_valid),
    .msg           (msg_stage),
    .reversed      (ev_reverse)
  );

  // ESTIMATES AND DIRECTION COSTS
  stop_estimate u_estimate (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .local_id     (local_id),
    .filter_shift (filter_shift),
    .decay_shift  (decay_shift),
    .out_valid    (out_valid),
    .arrive_valid (slot_valid),
    .arrive_occ   (arrive_occ),
    .arrive_relay (arrive_relay),
    .occ          (occ),
    .relay        (relay),
    .estimate     (estimate),
    .read_index   (est_read_index),
    .read_value   (est_read_value)
  );

  stop_route u_route (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .local_id    (local_id),
    .weight_hop  (weight_hop),
    .weight_est  (weight_est),
    .margin      (margin),
    .estimate    (estimate),
    .prefer_ccw  (prefer_ccw),
    .cheaper_cw  (cheaper_cw),
    .cheaper_ccw (cheaper_ccw)
  );

  // CONFIGURATION
  stop_config #(
    .DEPTH   (DEPTH),
    .CREDITS (CREDITS)
  ) u_config (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .local_id       (local_id),
    .cfg_valid      (cfg_valid),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[11:0]),
    .cfg_rdata      (cfg_rdata),
    .self_dest_seen (self_dest_seen),
    .est_read_index (est_read_index),
    .est_read_value (est_read_value),
    .weight_hop     (weight_hop),
    .weight_est     (weight_est),
    .margin         (margin),
    .filter_shift   (filter_shift),
    .decay_shift    (decay_shift),
    .classmap       (classmap),
    .starve_limit   (starve_limit)
  );

  // PASS-THROUGH
  stop_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // SCAN
  // The chains are stitched after placement and drive scan_out from then on.
  assign scan_out = '0;

endmodule
