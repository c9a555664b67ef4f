// Static clock select built from kit cells.
module bf_clock_mux (
  input  logic clk0,    // select low
  input  logic clk1,    // select high
  input  logic select,
  output logic clk
);

  logic select_n;

  // ASAP7 has no mux cell, so the select is an inverter into an AO22.
  (* keep = "true", dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  (* keep = "true", dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_clock_ao (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
