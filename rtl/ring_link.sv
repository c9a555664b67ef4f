// Pipeline register for one direction of a wrap-around link.
module ring_link
  import bf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,
  input  logic [MSG_W-1:0]  in_msg,
  input  logic [RSV_W-1:0]  in_rsv,
  input  logic [RSV_W-1:0]  in_mrsv,
  output logic              out_valid,
  output logic [FLIT_W-1:0] out_flit,
  output logic [MSG_W-1:0]  out_msg,
  output logic [RSV_W-1:0]  out_rsv,
  output logic [RSV_W-1:0]  out_mrsv
);

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_msg   <= '0;
      out_rsv   <= '0;
      out_mrsv  <= '0;
    end else begin
      out_valid <= in_valid;
      out_msg   <= in_msg;
      out_rsv   <= in_rsv;
      out_mrsv  <= in_mrsv;
    end
  end

  // FLIT DATA
  always_ff @(posedge clk) begin
    out_flit <= in_flit;
  end

endmodule
