// Bellflower-RS ring of eight stop tiles with the wrap-around links and the top's own logic.
module bf_ring
  import bf_pkg::*;
(
  input  logic                            clk_ring,
  input  logic                            clk_reg,
  input  logic                            clk_test,
  input  logic                            rst_ring_n,
  input  logic                            rst_reg_n,
  input  logic                            test_mode,

  input  logic [STOPS-1:0]                ag_inj_valid,
  output logic [STOPS-1:0]                ag_inj_ready,
  input  logic [STOPS*STOP_W-1:0]         ag_inj_dest,
  input  logic [STOPS*TYPE_W-1:0]         ag_inj_type,
  input  logic [STOPS*PAYLOAD_W-1:0]      ag_inj_payload,
  output logic [STOPS-1:0]                ag_ej_valid,
  input  logic [STOPS-1:0]                ag_ej_ready,
  output logic [STOPS*STOP_W-1:0]         ag_ej_src,
  output logic [STOPS-1:0]                ag_ej_class,
  output logic [STOPS*PAYLOAD_W-1:0]      ag_ej_payload,

  input  logic [PT_W-1:0]                 pt_in,
  output logic [PT_W-1:0]                 pt_east_out,
  input  logic [PT_W-1:0]                 pt_east_in,
  output logic [PT_W-1:0]                 pt_out,

  input  logic                            rp_req,
  input  logic                            rp_we,
  input  logic [11:0]                     rp_addr,
  input  logic [31:0]                     rp_wdata,
  output logic                            rp_ack,
  output logic [31:0]                     rp_rdata,

  input  logic [3:0]                      scan_en,
  input  logic [133:0]                    scan_in,
  output logic [133:0]                    scan_out,
  input  logic                            scan_tcc_en,
  input  logic                            scan_tcc_in,
  output logic                            scan_tcc_out,
  output logic                            scan_phase_mark
);

  // CLOCKS AND RESETS
  logic [3:0]                clk_phase;
  logic                      clk_regport;
  logic [STOPS-1:0]          stop_rst_n;
  logic                      top_rst_n;
  logic                      regport_rst_n;

  // RING SLOTS
  // Index s of an out array is the slot leaving stop s, and index s of an
  // in array is the slot arriving at stop s.
  logic [STOPS-1:0]          cw_out_valid;
  logic [FLIT_W-1:0]         cw_out_flit   [STOPS];
  logic [MSG_W-1:0]          cw_out_msg    [STOPS];
  logic [RSV_W-1:0]          cw_out_rsv    [STOPS];
  logic [RSV_W-1:0]          cw_out_mrsv   [STOPS];
  logic [STOPS-1:0]          ccw_out_valid;
  logic [FLIT_W-1:0]         ccw_out_flit  [STOPS];
  logic [MSG_W-1:0]          ccw_out_msg   [STOPS];
  logic [RSV_W-1:0]          ccw_out_rsv   [STOPS];
  logic [RSV_W-1:0]          ccw_out_mrsv  [STOPS];

  logic [STOPS-1:0]          cw_in_valid;
  logic [FLIT_W-1:0]         cw_in_flit    [STOPS];
  logic [MSG_W-1:0]          cw_in_msg     [STOPS];
  logic [RSV_W-1:0]          cw_in_rsv     [STOPS];
  logic [RSV_W-1:0]          cw_in_mrsv    [STOPS];
  logic [STOPS-1:0]          ccw_in_valid;
  logic [FLIT_W-1:0]         ccw_in_flit   [STOPS];
  logic [MSG_W-1:0]          ccw_in_msg    [STOPS];
  logic [RSV_W-1:0]          ccw_in_rsv    [STOPS];
  logic [RSV_W-1:0]          ccw_in_mrsv   [STOPS];

  // PASS-THROUGH
  logic [PT_W-1:0]           pt_stop_in    [STOPS];
  logic [PT_W-1:0]           pt_stop_out   [STOPS];

  // TILE REGISTER BUSES AND EVENTS
  logic [STOPS-1:0]          cfg_valid;
  logic [STOPS-1:0]          cfg_we;
  logic [CFG_ADDR_W-1:0]     cfg_addr      [STOPS];
  logic [CFG_DATA_W-1:0]     cfg_wdata     [STOPS];
  logic [CFG_DATA_W-1:0]     cfg_rdata     [STOPS];
  logic [STOPS-1:0]          ev_inject;
  logic [STOPS-1:0]          ev_eject;
  logic [STOPS-1:0]          ev_reverse;
  logic [STOPS-1:0]          ev_bounce_cw;
  logic [STOPS-1:0]          ev_bounce_ccw;

  // REGISTER CHAIN
  // Index s is the stage leaving the bank of stop s.
  logic                      launch_valid;
  logic                      launch_we;
  logic [3:0]                launch_unit;
  logic [CFG_ADDR_W-1:0]     launch_word;
  logic [CFG_DATA_W-1:0]     launch_data;
  logic [STOPS-1:0]          chain_valid;
  logic [STOPS-1:0]          chain_we;
  logic [3:0]                chain_unit    [STOPS];
  logic [CFG_ADDR_W-1:0]     chain_word    [STOPS];
  logic [CFG_DATA_W-1:0]     chain_data    [STOPS];

  // TEST CLOCK CONTROLLER
  ring_tcc u_tcc (
    .clk_ring        (clk_ring),
    .clk_reg         (clk_reg),
    .clk_test        (clk_test),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_tcc_en     (scan_tcc_en),
    .scan_tcc_in     (scan_tcc_in),
    .scan_tcc_out    (scan_tcc_out),
    .clk_phase       (clk_phase),
    .clk_regport     (clk_regport),
    .top_rst_n       (top_rst_n),
    .phase0_scan_en  (scan_en[0]),
    .scan_phase_mark (scan_phase_mark)
  );

  // RESETS
  ring_reset u_reset (
    .clk_top       (clk_phase[0]),
    .clk_regport   (clk_regport),
    .rst_ring_n    (rst_ring_n),
    .rst_reg_n     (rst_reg_n),
    .stop_rst_n    (stop_rst_n),
    .top_rst_n     (top_rst_n),
    .regport_rst_n (regport_rst_n)
  );

  // STOPS
  bf_tile u_stop0 (
    .clk            (clk_phase[0]),
    .rst_n          (stop_rst_n[0]),
    .stop_id        (3'd0),
    .cw_in_valid    (cw_in_valid[0]),
    .cw_in_flit     (cw_in_flit[0]),
    .cw_in_msg      (cw_in_msg[0]),
    .cw_in_rsv      (cw_in_rsv[0]),
    .cw_in_mrsv     (cw_in_mrsv[0]),
    .cw_out_valid   (cw_out_valid[0]),
    .cw_out_flit    (cw_out_flit[0]),
    .cw_out_msg     (cw_out_msg[0]),
    .cw_out_rsv     (cw_out_rsv[0]),
    .cw_out_mrsv    (cw_out_mrsv[0]),
    .ccw_in_valid   (ccw_in_valid[0]),
    .ccw_in_flit    (ccw_in_flit[0]),
    .ccw_in_msg     (ccw_in_msg[0]),
    .ccw_in_rsv     (ccw_in_rsv[0]),
    .ccw_in_mrsv    (ccw_in_mrsv[0]),
    .ccw_out_valid  (ccw_out_valid[0]),
    .ccw_out_flit   (ccw_out_flit[0]),
    .ccw_out_msg    (ccw_out_msg[0]),
    .ccw_out_rsv    (ccw_out_rsv[0]),
    .ccw_out_mrsv   (ccw_out_mrsv[0]),
    .pt_in          (pt_stop_in[0]),
    .pt_out         (pt_stop_out[0]),
    .ag_inj_valid   (ag_inj_valid[0]),
    .ag_inj_ready   (ag_inj_ready[0]),
    .ag_inj_dest    (ag_inj_dest[0 +: 3]),
    .ag_inj_type    (ag_inj_type[0 +: 2]),
    .ag_inj_payload (ag_inj_payload[0 +: 128]),
    .ag_ej_valid    (ag_ej_valid[0]),
    .ag_ej_ready    (ag_ej_ready[0]),
    .ag_ej_src      (ag_ej_src[0 +: 3]),
    .ag_ej_class    (ag_ej_class[0]),
    .ag_ej_payload  (ag_ej_payload[0 +: 128]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_we         (cfg_we[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .ev_inject      (ev_inject[0]),
    .ev_eject       (ev_eject[0]),
    .ev_reverse     (ev_reverse[0]),
    .ev_bounce_cw   (ev_bounce_cw[0]),
    .ev_bounce_ccw  (ev_bounce_ccw[0]),
    .scan_en        (scan_en[0]),
    .scan_in        (scan_in[0 +: 16]),
    .scan_out       (scan_out[0 +: 16])
  );

  bf_tile u_stop1 (
    .clk            (clk_phase[1]),
    .rst_n          (stop_rst_n[1]),
    .stop_id        (3'd1),
    .cw_in_valid    (cw_in_valid[1]),
    .cw_in_flit     (cw_in_flit[1]),
    .cw_in_msg      (cw_in_msg[1]),
    .cw_in_rsv      (cw_in_rsv[1]),
    .cw_in_mrsv     (cw_in_mrsv[1]),
    .cw_out_valid   (cw_out_valid[1]),
    .cw_out_flit    (cw_out_flit[1]),
    .cw_out_msg     (cw_out_msg[1]),
    .cw_out_rsv     (cw_out_rsv[1]),
    .cw_out_mrsv    (cw_out_mrsv[1]),
    .ccw_in_valid   (ccw_in_valid[1]),
    .ccw_in_flit    (ccw_in_flit[1]),
    .ccw_in_msg     (ccw_in_msg[1]),
    .ccw_in_rsv     (ccw_in_rsv[1]),
    .ccw_in_mrsv    (ccw_in_mrsv[1]),
    .ccw_out_valid  (ccw_out_valid[1]),
    .ccw_out_flit   (ccw_out_flit[1]),
    .ccw_out_msg    (ccw_out_msg[1]),
    .ccw_out_rsv    (ccw_out_rsv[1]),
    .ccw_out_mrsv   (ccw_out_mrsv[1]),
    .pt_in          (pt_stop_in[1]),
    .pt_out         (pt_stop_out[1]),
    .ag_inj_valid   (ag_inj_valid[1]),
    .ag_inj_ready   (ag_inj_ready[1]),
    .ag_inj_dest    (ag_inj_dest[3 +: 3]),
    .ag_inj_type    (ag_inj_type[2 +: 2]),
    .ag_inj_payload (ag_inj_payload[128 +: 128]),
    .ag_ej_valid    (ag_ej_valid[1]),
    .ag_ej_ready    (ag_ej_ready[1]),
    .ag_ej_src      (ag_ej_src[3 +: 3]),
    .ag_ej_class    (ag_ej_class[1]),
    .ag_ej_payload  (ag_ej_payload[128 +: 128]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_we         (cfg_we[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .ev_inject      (ev_inject[1]),
    .ev_eject       (ev_eject[1]),
    .ev_reverse     (ev_reverse[1]),
    .ev_bounce_cw   (ev_bounce_cw[1]),
    .ev_bounce_ccw  (ev_bounce_ccw[1]),
    .scan_en        (scan_en[1]),
    .scan_in        (scan_in[16 +: 16]),
    .scan_out       (scan_out[16 +: 16])
  );

  bf_tile u_stop2 (
    .clk            (clk_phase[2]),
    .rst_n          (stop_rst_n[2]),
    .stop_id        (3'd2),
    .cw_in_valid    (cw_in_valid[2]),
    .cw_in_flit     (cw_in_flit[2]),
    .cw_in_msg      (cw_in_msg[2]),
    .cw_in_rsv      (cw_in_rsv[2]),
    .cw_in_mrsv     (cw_in_mrsv[2]),
    .cw_out_valid   (cw_out_valid[2]),
    .cw_out_flit    (cw_out_flit[2]),
    .cw_out_msg     (cw_out_msg[2]),
    .cw_out_rsv     (cw_out_rsv[2]),
    .cw_out_mrsv    (cw_out_mrsv[2]),
    .ccw_in_valid   (ccw_in_valid[2]),
    .ccw_in_flit    (ccw_in_flit[2]),
    .ccw_in_msg     (ccw_in_msg[2]),
    .ccw_in_rsv     (ccw_in_rsv[2]),
    .ccw_in_mrsv    (ccw_in_mrsv[2]),
    .ccw_out_valid  (ccw_out_valid[2]),
    .ccw_out_flit   (ccw_out_flit[2]),
    .ccw_out_msg    (ccw_out_msg[2]),
    .ccw_out_rsv    (ccw_out_rsv[2]),
    .ccw_out_mrsv   (ccw_out_mrsv[2]),
    .pt_in          (pt_stop_in[2]),
    .pt_out         (pt_stop_out[2]),
    .ag_inj_valid   (ag_inj_valid[2]),
    .ag_inj_ready   (ag_inj_ready[2]),
    .ag_inj_dest    (ag_inj_dest[6 +: 3]),
    .ag_inj_type    (ag_inj_type[4 +: 2]),
    .ag_inj_payload (ag_inj_payload[256 +: 128]),
    .ag_ej_valid    (ag_ej_valid[2]),
    .ag_ej_ready    (ag_ej_ready[2]),
    .ag_ej_src      (ag_ej_src[6 +: 3]),
    .ag_ej_class    (ag_ej_class[2]),
    .ag_ej_payload  (ag_ej_payload[256 +: 128]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_we         (cfg_we[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .ev_inject      (ev_inject[2]),
    .ev_eject       (ev_eject[2]),
    .ev_reverse     (ev_reverse[2]),
    .ev_bounce_cw   (ev_bounce_cw[2]),
    .ev_bounce_ccw  (ev_bounce_ccw[2]),
    .scan_en        (scan_en[2]),
    .scan_in        (scan_in[32 +: 16]),
    .scan_out       (scan_out[32 +: 16])
  );

  bf_tile u_stop3 (
    .clk            (clk_phase[3]),
    .rst_n          (stop_rst_n[3]),
    .stop_id        (3'd3),
    .cw_in_valid    (cw_in_valid[3]),
    .cw_in_flit     (cw_in_flit[3]),
    .cw_in_msg      (cw_in_msg[3]),
    .cw_in_rsv      (cw_in_rsv[3]),
    .cw_in_mrsv     (cw_in_mrsv[3]),
    .cw_out_valid   (cw_out_valid[3]),
    .cw_out_flit    (cw_out_flit[3]),
    .cw_out_msg     (cw_out_msg[3]),
    .cw_out_rsv     (cw_out_rsv[3]),
    .cw_out_mrsv    (cw_out_mrsv[3]),
    .ccw_in_valid   (ccw_in_valid[3]),
    .ccw_in_flit    (ccw_in_flit[3]),
    .ccw_in_msg     (ccw_in_msg[3]),
    .ccw_in_rsv     (ccw_in_rsv[3]),
    .ccw_in_mrsv    (ccw_in_mrsv[3]),
    .ccw_out_valid  (ccw_out_valid[3]),
    .ccw_out_flit   (ccw_out_flit[3]),
    .ccw_out_msg    (ccw_out_msg[3]),
    .ccw_out_rsv    (ccw_out_rsv[3]),
    .ccw_out_mrsv   (ccw_out_mrsv[3]),
    .pt_in          (pt_stop_in[3]),
    .pt_out         (pt_stop_out[3]),
    .ag_inj_valid   (ag_inj_valid[3]),
    .ag_inj_ready   (ag_inj_ready[3]),
    .ag_inj_dest    (ag_inj_dest[9 +: 3]),
    .ag_inj_type    (ag_inj_type[6 +: 2]),
    .ag_inj_payload (ag_inj_payload[384 +: 128]),
    .ag_ej_valid    (ag_ej_valid[3]),
    .ag_ej_ready    (ag_ej_ready[3]),
    .ag_ej_src      (ag_ej_src[9 +: 3]),
    .ag_ej_class    (ag_ej_class[3]),
    .ag_ej_payload  (ag_ej_payload[384 +: 128]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_we         (cfg_we[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .ev_inject      (ev_inject[3]),
    .ev_eject       (ev_eject[3]),
    .ev_reverse     (ev_reverse[3]),
    .ev_bounce_cw   (ev_bounce_cw[3]),
    .ev_bounce_ccw  (ev_bounce_ccw[3]),
    .scan_en        (scan_en[3]),
    .scan_in        (scan_in[48 +: 16]),
    .scan_out       (scan_out[48 +: 16])
  );

  bf_tile u_stop4 (
    .clk            (clk_phase[0]),
    .rst_n          (stop_rst_n[4]),
    .stop_id        (3'd4),
    .cw_in_valid    (cw_in_valid[4]),
    .cw_in_flit     (cw_in_flit[4]),
    .cw_in_msg      (cw_in_msg[4]),
    .cw_in_rsv      (cw_in_rsv[4]),
    .cw_in_mrsv     (cw_in_mrsv[4]),
    .cw_out_valid   (cw_out_valid[4]),
    .cw_out_flit    (cw_out_flit[4]),
    .cw_out_msg     (cw_out_msg[4]),
    .cw_out_rsv     (cw_out_rsv[4]),
    .cw_out_mrsv    (cw_out_mrsv[4]),
    .ccw_in_valid   (ccw_in_valid[4]),
    .ccw_in_flit    (ccw_in_flit[4]),
    .ccw_in_msg     (ccw_in_msg[4]),
    .ccw_in_rsv     (ccw_in_rsv[4]),
    .ccw_in_mrsv    (ccw_in_mrsv[4]),
    .ccw_out_valid  (ccw_out_valid[4]),
    .ccw_out_flit   (ccw_out_flit[4]),
    .ccw_out_msg    (ccw_out_msg[4]),
    .ccw_out_rsv    (ccw_out_rsv[4]),
    .ccw_out_mrsv   (ccw_out_mrsv[4]),
    .pt_in          (pt_stop_in[4]),
    .pt_out         (pt_stop_out[4]),
    .ag_inj_valid   (ag_inj_valid[4]),
    .ag_inj_ready   (ag_inj_ready[4]),
    .ag_inj_dest    (ag_inj_dest[12 +: 3]),
    .ag_inj_type    (ag_inj_type[8 +: 2]),
    .ag_inj_payload (ag_inj_payload[512 +: 128]),
    .ag_ej_valid    (ag_ej_valid[4]),
    .ag_ej_ready    (ag_ej_ready[4]),
    .ag_ej_src      (ag_ej_src[12 +: 3]),
    .ag_ej_class    (ag_ej_class[4]),
    .ag_ej_payload  (ag_ej_payload[512 +: 128]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_we         (cfg_we[4]),
    .cfg_addr       (cfg_addr[4]),
    .cfg_wdata      (cfg_wdata[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .ev_inject      (ev_inject[4]),
    .ev_eject       (ev_eject[4]),
    .ev_reverse     (ev_reverse[4]),
    .ev_bounce_cw   (ev_bounce_cw[4]),
    .ev_bounce_ccw  (ev_bounce_ccw[4]),
    .scan_en        (scan_en[0]),
    .scan_in        (scan_in[64 +: 16]),
    .scan_out       (scan_out[64 +: 16])
  );

  bf_tile u_stop5 (
    .clk            (clk_phase[1]),
    .rst_n          (stop_rst_n[5]),
    .stop_id        (3'd5),
    .cw_in_valid    (cw_in_valid[5]),
    .cw_in_flit     (cw_in_flit[5]),
    .cw_in_msg      (cw_in_msg[5]),
    .cw_in_rsv      (cw_in_rsv[5]),
    .cw_in_mrsv     (cw_in_mrsv[5]),
    .cw_out_valid   (cw_out_valid[5]),
    .cw_out_flit    (cw_out_flit[5]),
    .cw_out_msg     (cw_out_msg[5]),
    .cw_out_rsv     (cw_out_rsv[5]),
    .cw_out_mrsv    (cw_out_mrsv[5]),
    .ccw_in_valid   (ccw_in_valid[5]),
    .ccw_in_flit    (ccw_in_flit[5]),
    .ccw_in_msg     (ccw_in_msg[5]),
    .ccw_in_rsv     (ccw_in_rsv[5]),
    .ccw_in_mrsv    (ccw_in_mrsv[5]),
    .ccw_out_valid  (ccw_out_valid[5]),
    .ccw_out_flit   (ccw_out_flit[5]),
    .ccw_out_msg    (ccw_out_msg[5]),
    .ccw_out_rsv    (ccw_out_rsv[5]),
    .ccw_out_mrsv   (ccw_out_mrsv[5]),
    .pt_in          (pt_stop_in[5]),
    .pt_out         (pt_stop_out[5]),
    .ag_inj_valid   (ag_inj_valid[5]),
    .ag_inj_ready   (ag_inj_ready[5]),
    .ag_inj_dest    (ag_inj_dest[15 +: 3]),
    .ag_inj_type    (ag_inj_type[10 +: 2]),
    .ag_inj_payload (ag_inj_payload[640 +: 128]),
    .ag_ej_valid    (ag_ej_valid[5]),
    .ag_ej_ready    (ag_ej_ready[5]),
    .ag_ej_src      (ag_ej_src[15 +: 3]),
    .ag_ej_class    (ag_ej_class[5]),
    .ag_ej_payload  (ag_ej_payload[640 +: 128]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_we         (cfg_we[5]),
    .cfg_addr       (cfg_addr[5]),
    .cfg_wdata      (cfg_wdata[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .ev_inject      (ev_inject[5]),
    .ev_eject       (ev_eject[5]),
    .ev_reverse     (ev_reverse[5]),
    .ev_bounce_cw   (ev_bounce_cw[5]),
    .ev_bounce_ccw  (ev_bounce_ccw[5]),
    .scan_en        (scan_en[1]),
    .scan_in        (scan_in[80 +: 16]),
    .scan_out       (scan_out[80 +: 16])
  );

  bf_tile u_stop6 (
    .clk            (clk_phase[2]),
    .rst_n          (stop_rst_n[6]),
    .stop_id        (3'd6),
    .cw_in_valid    (cw_in_valid[6]),
    .cw_in_flit     (cw_in_flit[6]),
    .cw_in_msg      (cw_in_msg[6]),
    .cw_in_rsv      (cw_in_rsv[6]),
    .cw_in_mrsv     (cw_in_mrsv[6]),
    .cw_out_valid   (cw_out_valid[6]),
    .cw_out_flit    (cw_out_flit[6]),
    .cw_out_msg     (cw_out_msg[6]),
    .cw_out_rsv     (cw_out_rsv[6]),
    .cw_out_mrsv    (cw_out_mrsv[6]),
    .ccw_in_valid   (ccw_in_valid[6]),
    .ccw_in_flit    (ccw_in_flit[6]),
    .ccw_in_msg     (ccw_in_msg[6]),
    .ccw_in_rsv     (ccw_in_rsv[6]),
    .ccw_in_mrsv    (ccw_in_mrsv[6]),
    .ccw_out_valid  (ccw_out_valid[6]),
    .ccw_out_flit   (ccw_out_flit[6]),
    .ccw_out_msg    (ccw_out_msg[6]),
    .ccw_out_rsv    (ccw_out_rsv[6]),
    .ccw_out_mrsv   (ccw_out_mrsv[6]),
    .pt_in          (pt_stop_in[6]),
    .pt_out         (pt_stop_out[6]),
    .ag_inj_valid   (ag_inj_valid[6]),
    .ag_inj_ready   (ag_inj_ready[6]),
    .ag_inj_dest    (ag_inj_dest[18 +: 3]),
    .ag_inj_type    (ag_inj_type[12 +: 2]),
    .ag_inj_payload (ag_inj_payload[768 +: 128]),
    .ag_ej_valid    (ag_ej_valid[6]),
    .ag_ej_ready    (ag_ej_ready[6]),
    .ag_ej_src      (ag_ej_src[18 +: 3]),
    .ag_ej_class    (ag_ej_class[6]),
    .ag_ej_payload  (ag_ej_payload[768 +: 128]),
    .cfg_valid      (cfg_valid[6]),
    .cfg_we         (cfg_we[6]),
    .cfg_addr       (cfg_addr[6]),
    .cfg_wdata      (cfg_wdata[6]),
    .cfg_rdata      (cfg_rdata[6]),
    .ev_inject      (ev_inject[6]),
    .ev_eject       (ev_eject[6]),
    .ev_reverse     (ev_reverse[6]),
    .ev_bounce_cw   (ev_bounce_cw[6]),
    .ev_bounce_ccw  (ev_bounce_ccw[6]),
    .scan_en        (scan_en[2]),
    .scan_in        (scan_in[96 +: 16]),
    .scan_out       (scan_out[96 +: 16])
  );

  bf_tile u_stop7 (
    .clk            (clk_phase[3]),
    .rst_n          (stop_rst_n[7]),
    .stop_id        (3'd7),
    .cw_in_valid    (cw_in_valid[7]),
    .cw_in_flit     (cw_in_flit[7]),
    .cw_in_msg      (cw_in_msg[7]),
    .cw_in_rsv      (cw_in_rsv[7]),
    .cw_in_mrsv     (cw_in_mrsv[7]),
    .cw_out_valid   (cw_out_valid[7]),
    .cw_out_flit    (cw_out_flit[7]),
    .cw_out_msg     (cw_out_msg[7]),
    .cw_out_rsv     (cw_out_rsv[7]),
    .cw_out_mrsv    (cw_out_mrsv[7]),
    .ccw_in_valid   (ccw_in_valid[7]),
    .ccw_in_flit    (ccw_in_flit[7]),
    .ccw_in_msg     (ccw_in_msg[7]),
    .ccw_in_rsv     (ccw_in_rsv[7]),
    .ccw_in_mrsv    (ccw_in_mrsv[7]),
    .ccw_out_valid  (ccw_out_valid[7]),
    .ccw_out_flit   (ccw_out_flit[7]),
    .ccw_out_msg    (ccw_out_msg[7]),
    .ccw_out_rsv    (ccw_out_rsv[7]),
    .ccw_out_mrsv   (ccw_out_mrsv[7]),
    .pt_in          (pt_stop_in[7]),
    .pt_out         (pt_stop_out[7]),
    .ag_inj_valid   (ag_inj_valid[7]),
    .ag_inj_ready   (ag_inj_ready[7]),
    .ag_inj_dest    (ag_inj_dest[21 +: 3]),
    .ag_inj_type    (ag_inj_type[14 +: 2]),
    .ag_inj_payload (ag_inj_payload[896 +: 128]),
    .ag_ej_valid    (ag_ej_valid[7]),
    .ag_ej_ready    (ag_ej_ready[7]),
    .ag_ej_src      (ag_ej_src[21 +: 3]),
    .ag_ej_class    (ag_ej_class[7]),
    .ag_ej_payload  (ag_ej_payload[896 +: 128]),
    .cfg_valid      (cfg_valid[7]),
    .cfg_we         (cfg_we[7]),
    .cfg_addr       (cfg_addr[7]),
    .cfg_wdata      (cfg_wdata[7]),
    .cfg_rdata      (cfg_rdata[7]),
    .ev_inject      (ev_inject[7]),
    .ev_eject       (ev_eject[7]),
    .ev_reverse     (ev_reverse[7]),
    .ev_bounce_cw   (ev_bounce_cw[7]),
    .ev_bounce_ccw  (ev_bounce_ccw[7]),
    .scan_en        (scan_en[3]),
    .scan_in        (scan_in[112 +: 16]),
    .scan_out       (scan_out[112 +: 16])
  );

  // NEIGHBOUR LINKS
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_link
    if (stop % 4 != 3) begin : g_row
      assign cw_in_valid[stop + 1]  = cw_out_valid[stop];
      assign cw_in_flit[stop + 1]   = cw_out_flit[stop];
      assign cw_in_msg[stop + 1]    = cw_out_msg[stop];
      assign cw_in_rsv[stop + 1]    = cw_out_rsv[stop];
      assign cw_in_mrsv[stop + 1]   = cw_out_mrsv[stop];
      assign ccw_in_valid[stop]     = ccw_out_valid[stop + 1];
      assign ccw_in_flit[stop]      = ccw_out_flit[stop + 1];
      assign ccw_in_msg[stop]       = ccw_out_msg[stop + 1];
      assign ccw_in_rsv[stop]       = ccw_out_rsv[stop + 1];
      assign ccw_in_mrsv[stop]      = ccw_out_mrsv[stop + 1];
    end
  end

  // WRAP-AROUND LINKS
  ring_link u_wrap_cw_3_4 (
    .clk       (clk_phase[0]),
    .rst_n     (top_rst_n),
    .in_valid  (cw_out_valid[3]),
    .in_flit   (cw_out_flit[3]),
    .in_msg    (cw_out_msg[3]),
    .in_rsv    (cw_out_rsv[3]),
    .in_mrsv   (cw_out_mrsv[3]),
    .out_valid (cw_in_valid[4]),
    .out_flit  (cw_in_flit[4]),
    .out_msg   (cw_in_msg[4]),
    .out_rsv   (cw_in_rsv[4]),
    .out_mrsv  (cw_in_mrsv[4])
  );

  ring_link u_wrap_ccw_4_3 (
    .clk       (clk_phase[0]),
    .rst_n     (top_rst_n),
    .in_valid  (ccw_out_valid[4]),
    .in_flit   (ccw_out_flit[4]),
    .in_msg    (ccw_out_msg[4]),
    .in_rsv    (ccw_out_rsv[4]),
    .in_mrsv   (ccw_out_mrsv[4]),
    .out_valid (ccw_in_valid[3]),
    .out_flit  (ccw_in_flit[3]),
    .out_msg   (ccw_in_msg[3]),
    .out_rsv   (ccw_in_rsv[3]),
    .out_mrsv  (ccw_in_mrsv[3])
  );

  ring_link u_wrap_cw_7_0 (
    .clk       (clk_phase[0]),
    .rst_n     (top_rst_n),
    .in_valid  (cw_out_valid[7]),
    .in_flit   (cw_out_flit[7]),
    .in_msg    (cw_out_msg[7]),
    .in_rsv    (cw_out_rsv[7]),
    .in_mrsv   (cw_out_mrsv[7]),
    .out_valid (cw_in_valid[0]),
    .out_flit  (cw_in_flit[0]),
    .out_msg   (cw_in_msg[0]),
    .out_rsv   (cw_in_rsv[0]),
    .out_mrsv  (cw_in_mrsv[0])
  );

  ring_link u_wrap_ccw_0_7 (
    .clk       (clk_phase[0]),
    .rst_n     (top_rst_n),
    .in_valid  (ccw_out_valid[0]),
    .in_flit   (ccw_out_flit[0]),
    .in_msg    (ccw_out_msg[0]),
    .in_rsv    (ccw_out_rsv[0]),
    .in_mrsv   (ccw_out_mrsv[0]),
    .out_valid (ccw_in_valid[7]),
    .out_flit  (ccw_in_flit[7]),
    .out_msg   (ccw_in_msg[7]),
    .out_rsv   (ccw_in_rsv[7]),
    .out_mrsv  (ccw_in_mrsv[7])
  );

  // PASS-THROUGH CHAIN
  // Row 0 runs west to east and row 1 east to west. The turn between
  // pt_east_out and pt_east_in is made outside the block.
  assign pt_stop_in[0] = pt_in;
  assign pt_stop_in[4] = pt_east_in;

  for (genvar stop = 0; stop < STOPS; stop++) begin : g_pass
    if (stop % 4 != 3) begin : g_row
      assign pt_stop_in[stop + 1] = pt_stop_out[stop];
    end
  end

  assign pt_east_out = pt_stop_out[3];
  assign pt_out      = pt_stop_out[7];

  // REGISTER PORT
  ring_regport u_regport (
    .clk_regport   (clk_regport),
    .regport_rst_n (regport_rst_n),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .chain_valid   (launch_valid),
    .chain_we      (launch_we),
    .chain_unit    (launch_unit),
    .chain_word    (launch_word),
    .chain_data    (launch_data),
    .return_valid  (chain_valid[3]),
    .return_data   (chain_data[3])
  );

  // COUNTER BANKS AND REGISTER CHAIN
  // An access runs west along row 1's banks from stop 4 to stop 7, crosses
  // the channel and returns east along row 0's banks from stop 0 to stop 3.
  // The register port takes only the read data back, so the address fields
  // of the last stage are left unused.
  ring_counter_bank #(.STOP(4)) u_bank4 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[4]),
    .ev_eject      (ev_eject[4]),
    .ev_reverse    (ev_reverse[4]),
    .ev_bounce_cw  (ev_bounce_cw[4]),
    .ev_bounce_ccw (ev_bounce_ccw[4]),
    .in_valid      (launch_valid),
    .in_we         (launch_we),
    .in_unit       (launch_unit),
    .in_word       (launch_word),
    .in_data       (launch_data),
    .out_valid     (chain_valid[4]),
    .out_we        (chain_we[4]),
    .out_unit      (chain_unit[4]),
    .out_word      (chain_word[4]),
    .out_data      (chain_data[4]),
    .cfg_valid     (cfg_valid[4]),
    .cfg_we        (cfg_we[4]),
    .cfg_addr      (cfg_addr[4]),
    .cfg_wdata     (cfg_wdata[4]),
    .cfg_rdata     (cfg_rdata[4])
  );

  ring_counter_bank #(.STOP(5)) u_bank5 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[5]),
    .ev_eject      (ev_eject[5]),
    .ev_reverse    (ev_reverse[5]),
    .ev_bounce_cw  (ev_bounce_cw[5]),
    .ev_bounce_ccw (ev_bounce_ccw[5]),
    .in_valid      (chain_valid[4]),
    .in_we         (chain_we[4]),
    .in_unit       (chain_unit[4]),
    .in_word       (chain_word[4]),
    .in_data       (chain_data[4]),
    .out_valid     (chain_valid[5]),
    .out_we        (chain_we[5]),
    .out_unit      (chain_unit[5]),
    .out_word      (chain_word[5]),
    .out_data      (chain_data[5]),
    .cfg_valid     (cfg_valid[5]),
    .cfg_we        (cfg_we[5]),
    .cfg_addr      (cfg_addr[5]),
    .cfg_wdata     (cfg_wdata[5]),
    .cfg_rdata     (cfg_rdata[5])
  );

  ring_counter_bank #(.STOP(6)) u_bank6 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[6]),
    .ev_eject      (ev_eject[6]),
    .ev_reverse    (ev_reverse[6]),
    .ev_bounce_cw  (ev_bounce_cw[6]),
    .ev_bounce_ccw (ev_bounce_ccw[6]),
    .in_valid      (chain_valid[5]),
    .in_we         (chain_we[5]),
    .in_unit       (chain_unit[5]),
    .in_word       (chain_word[5]),
    .in_data       (chain_data[5]),
    .out_valid     (chain_valid[6]),
    .out_we        (chain_we[6]),
    .out_unit      (chain_unit[6]),
    .out_word      (chain_word[6]),
    .out_data      (chain_data[6]),
    .cfg_valid     (cfg_valid[6]),
    .cfg_we        (cfg_we[6]),
    .cfg_addr      (cfg_addr[6]),
    .cfg_wdata     (cfg_wdata[6]),
    .cfg_rdata     (cfg_rdata[6])
  );

  ring_counter_bank #(.STOP(7)) u_bank7 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[7]),
    .ev_eject      (ev_eject[7]),
    .ev_reverse    (ev_reverse[7]),
    .ev_bounce_cw  (ev_bounce_cw[7]),
    .ev_bounce_ccw (ev_bounce_ccw[7]),
    .in_valid      (chain_valid[6]),
    .in_we         (chain_we[6]),
    .in_unit       (chain_unit[6]),
    .in_word       (chain_word[6]),
    .in_data       (chain_data[6]),
    .out_valid     (chain_valid[7]),
    .out_we        (chain_we[7]),
    .out_unit      (chain_unit[7]),
    .out_word      (chain_word[7]),
    .out_data      (chain_data[7]),
    .cfg_valid     (cfg_valid[7]),
    .cfg_we        (cfg_we[7]),
    .cfg_addr      (cfg_addr[7]),
    .cfg_wdata     (cfg_wdata[7]),
    .cfg_rdata     (cfg_rdata[7])
  );

  ring_counter_bank #(.STOP(0)) u_bank0 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[0]),
    .ev_eject      (ev_eject[0]),
    .ev_reverse    (ev_reverse[0]),
    .ev_bounce_cw  (ev_bounce_cw[0]),
    .ev_bounce_ccw (ev_bounce_ccw[0]),
    .in_valid      (chain_valid[7]),
    .in_we         (chain_we[7]),
    .in_unit       (chain_unit[7]),
    .in_word       (chain_word[7]),
    .in_data       (chain_data[7]),
    .out_valid     (chain_valid[0]),
    .out_we        (chain_we[0]),
    .out_unit      (chain_unit[0]),
    .out_word      (chain_word[0]),
    .out_data      (chain_data[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_we        (cfg_we[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_rdata     (cfg_rdata[0])
  );

  ring_counter_bank #(.STOP(1)) u_bank1 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[1]),
    .ev_eject      (ev_eject[1]),
    .ev_reverse    (ev_reverse[1]),
    .ev_bounce_cw  (ev_bounce_cw[1]),
    .ev_bounce_ccw (ev_bounce_ccw[1]),
    .in_valid      (chain_valid[0]),
    .in_we         (chain_we[0]),
    .in_unit       (chain_unit[0]),
    .in_word       (chain_word[0]),
    .in_data       (chain_data[0]),
    .out_valid     (chain_valid[1]),
    .out_we        (chain_we[1]),
    .out_unit      (chain_unit[1]),
    .out_word      (chain_word[1]),
    .out_data      (chain_data[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_we        (cfg_we[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_rdata     (cfg_rdata[1])
  );

  ring_counter_bank #(.STOP(2)) u_bank2 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[2]),
    .ev_eject      (ev_eject[2]),
    .ev_reverse    (ev_reverse[2]),
    .ev_bounce_cw  (ev_bounce_cw[2]),
    .ev_bounce_ccw (ev_bounce_ccw[2]),
    .in_valid      (chain_valid[1]),
    .in_we         (chain_we[1]),
    .in_unit       (chain_unit[1]),
    .in_word       (chain_word[1]),
    .in_data       (chain_data[1]),
    .out_valid     (chain_valid[2]),
    .out_we        (chain_we[2]),
    .out_unit      (chain_unit[2]),
    .out_word      (chain_word[2]),
    .out_data      (chain_data[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_we        (cfg_we[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_rdata     (cfg_rdata[2])
  );

  ring_counter_bank #(.STOP(3)) u_bank3 (
    .clk           (clk_phase[0]),
    .rst_n         (top_rst_n),
    .ev_inject     (ev_inject[3]),
    .ev_eject      (ev_eject[3]),
    .ev_reverse    (ev_reverse[3]),
    .ev_bounce_cw  (ev_bounce_cw[3]),
    .ev_bounce_ccw (ev_bounce_ccw[3]),
    .in_valid      (chain_valid[2]),
    .in_we         (chain_we[2]),
    .in_unit       (chain_unit[2]),
    .in_word       (chain_word[2]),
    .in_data       (chain_data[2]),
    .out_valid     (chain_valid[3]),
    .out_we        (chain_we[3]),
    .out_unit      (chain_unit[3]),
    .out_word      (chain_word[3]),
    .out_data      (chain_data[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_we        (cfg_we[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_rdata     (cfg_rdata[3])
  );

  // TOP SCAN CHAINS
  // scan_in[133:128] and scan_out[133:128] are joined to the top's own chains
  // when the flops are stitched, after the floorplan.
  assign scan_out[133:128] = '0;

endmodule
