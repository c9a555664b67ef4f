// Output gate of one divider phase, held low while stop is high.
module bf_clock_phase_gate (
  input  logic clk_n,   // inverted phase from the divider
  input  logic stop,
  output logic clk
);

  (* keep = "true", dont_touch = "true" *)
  NOR2x2_ASAP7_75t_R u_phase_nor (
    .A (clk_n),
    .B (stop),
    .Y (clk)
  );

endmodule
