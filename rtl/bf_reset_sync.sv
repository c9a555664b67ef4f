// Reset synchronizer built from two plain flops, with a shift path for its own chain.
module bf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic shift_en,    // scan_tcc_en where the flops sit on the controller chain
  input  logic shift_in,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The flops have no reset of their own. Both assertion and release take
  // two edges, and the stages are defined two edges after reset is asserted.
  always_ff @(posedge clk) begin
    stage1 <= shift_en ? shift_in : rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
