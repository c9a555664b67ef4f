// One pipeline stage of the I/O fabric bus that crosses the tile.
module stop_passthru
  import bf_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] pt_in,
  output logic [PT_W-1:0] pt_out
);

  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
