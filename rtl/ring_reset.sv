// Reset synchronizers for the ring and register port domains.
module ring_reset
  import bf_pkg::*;
(
  input  logic             clk_top,         // phase 0 in test mode
  input  logic             clk_regport,
  input  logic             rst_ring_n,
  input  logic             rst_reg_n,
  output logic [STOPS-1:0] stop_rst_n,
  output logic             top_rst_n,
  output logic             regport_rst_n
);

  logic ring_sync_n;

  // RING DOMAIN
  bf_reset_sync u_ring_sync (
    .clk         (clk_top),
    .rst_async_n (rst_ring_n),
    .shift_en    (1'b0),
    .shift_in    (1'b0),
    .rst_sync_n  (ring_sync_n)
  );

  // The stops register rst_n once more at their inner edge. The top's own
  // logic takes one flop here to leave reset in the same cycle. No further
  // stage is added, because each would delay ag_inj_ready and ag_ej_valid
  // by one more edge after rst_ring_n.
  always_ff @(posedge clk_top) begin
    top_rst_n <= ring_sync_n;
  end

  assign stop_rst_n = {STOPS{ring_sync_n}};

  // REGISTER PORT DOMAIN
  bf_reset_sync u_reg_sync (
    .clk         (clk_regport),
    .rst_async_n (rst_reg_n),
    .shift_en    (1'b0),
    .shift_in    (1'b0),
    .rst_sync_n  (regport_rst_n)
  );

endmodule
