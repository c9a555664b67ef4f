// Widths, field positions and codes shared by the ring and its stops.
package bf_pkg;

  // RING
  localparam int STOPS = 8;
  localparam int STOP_W = 3;

  // FLIT
  localparam int PAYLOAD_W = 128;
  localparam int HEADER_W = 24;
  localparam int FLIT_W = PAYLOAD_W + HEADER_W;
  localparam int TYPE_W = 2;
  localparam int SEQ_W = 5;
  localparam int OCC_W = 4;
  localparam int EST_W = 4;
  localparam int RELAY_W = 8;

  // HEADER FIELDS IN THE FLIT
  localparam int F_DEST = PAYLOAD_W + 0;  // [130:128]
  localparam int F_SRC = PAYLOAD_W + 3;  // [133:131]
  localparam int F_CLASS = PAYLOAD_W + 6;  // [134]
  localparam int F_SEQ = PAYLOAD_W + 7;  // [139:135]
  localparam int F_OCC = PAYLOAD_W + 12;  // [143:140]
  localparam int F_RELAY = PAYLOAD_W + 16;  // [151:144], stop, dir, est

  // MESSAGE LANE
  localparam int MSG_W = 15;
  localparam int KIND_W = 3;
  localparam int M_VALUE = 0;  // [4:0]
  localparam int M_CLASS = 5;  // [5]
  localparam int M_TO = 6;  // [8:6]
  localparam int M_FROM = 9;  // [11:9]
  localparam int M_KIND = 12;  // [14:12]

  localparam logic [KIND_W-1:0] KIND_NONE = 3'd0;
  localparam logic [KIND_W-1:0] KIND_CREDIT = 3'd1;
  localparam logic [KIND_W-1:0] KIND_REQUEST = 3'd2;
  localparam logic [KIND_W-1:0] KIND_GRANT = 3'd3;
  localparam logic [KIND_W-1:0] KIND_RETRY = 3'd4;
  localparam logic [KIND_W-1:0] KIND_SWITCH = 3'd5;

  // SLOT RESERVATION
  localparam int RSV_W = 4;  // [3] reserved, [2:0] holder

  // PASS-THROUGH AND SCAN
  localparam int PT_W = 256;
  localparam int SCAN_CHAINS = 16;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  localparam logic [CFG_ADDR_W-1:0] REG_ID = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] REG_ARB = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] REG_FILTER = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] REG_CLASSMAP = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] REG_STARVE = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] REG_STATUS = 8'h05;
  localparam logic [CFG_ADDR_W-1:0] REG_EST = 8'h10;  // 0x10 to 0x1F

  localparam logic [11:0] ARB_RESET = 12'h211;
  localparam logic [7:0] FILTER_RESET = 8'h42;
  localparam logic [3:0] CLASSMAP_RESET = 4'hC;
  localparam logic [5:0] STARVE_RESET = 6'h10;

  // WRAP-AROUND LINKS
  // A hop that leaves one of these stops takes two cycles.
  function automatic logic leaves_by_wrap(input logic [STOP_W-1:0] stop, input logic dir);
    if (dir == 1'b0) begin
      return (stop == 3'd3) || (stop == 3'd7);
    end
    return (stop == 3'd4) || (stop == 3'd0);
  endfunction

endpackage
