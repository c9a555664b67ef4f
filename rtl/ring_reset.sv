// Reset synchronizers and the registered ring reset fanned out to the stops.
module ring_reset (
  input  logic [3:0] clk_phase,       // stops p and p+4, and the top on 0
  input  logic       clk_regport,
  input  logic       rst_ring_n,
  input  logic       rst_reg_n,
  output logic [7:0] stop_rst_n,
  output logic       top_rst_n,
  output logic       regport_rst_n
);

  logic ring_sync_n;

  // RING DOMAIN
  bf_reset_sync u_ring_sync (
    .clk         (clk_phase[0]),
    .rst_async_n (rst_ring_n),
    .shift_en    (1'b0),
    .shift_in    (1'b0),
    .rst_sync_n  (ring_sync_n)
  );

  always_ff @(posedge clk_phase[0]) begin
    top_rst_n <= ring_sync_n;
  end

  // Each stop gets its own flop on the stop's phase, placed at the tile's
  // inner edge.
  for (genvar stop = 0; stop < 8; stop++) begin : g_stop
    logic stage;

    always_ff @(posedge clk_phase[stop % 4]) begin
      stage <= ring_sync_n;
    end

    assign stop_rst_n[stop] = stage;
  end

  // REGISTER PORT DOMAIN
  bf_reset_sync u_reg_sync (
    .clk         (clk_regport),
    .rst_async_n (rst_reg_n),
    .shift_en    (1'b0),
    .shift_in    (1'b0),
    .rst_sync_n  (regport_rst_n)
  );

endmodule
