// Release 1.2's test clock controller (rtl/ring_tcc.sv at commit 907f457),
// kept as a bad input whose phase enables sit on no chain.
// Test clock controller with the shift phase divider and the clock selects.
module ring_tcc (
  input  logic       clk_ring,
  input  logic       clk_reg,
  input  logic       clk_test,
  input  logic       rst_ring_n,
  input  logic       test_mode,
  input  logic       scan_tcc_en,
  input  logic       scan_tcc_in,
  output logic       scan_tcc_out,
  output logic [3:0] clk_phase,      // stops p and p+4, and the top on 0
  output logic       clk_regport,
  input  logic       top_rst_n,
  input  logic       phase0_scan_en,
  output logic       scan_phase_mark
);

  logic       divider_rst_n;
  logic [1:0] divider;
  logic [3:0] phase_n;
  logic [3:0] phase_en;
  logic [3:0] phase_stop;
  logic [3:0] clk_shift;

  // DIVIDER RESET
  bf_reset_sync u_divider_reset (
    .clk         (clk_test),
    .rst_async_n (rst_ring_n),
    .shift_en    (scan_tcc_en),
    .shift_in    (scan_tcc_in),
    .rst_sync_n  (divider_rst_n)
  );

  // JOHNSON DIVIDER
  // The sequence 00, 01, 11, 10 gives phase 0 on divider[0], phase 1 on
  // divider[1] and phases 2 and 3 on their complements, each rising one
  // clk_test period after the one before.
  always_ff @(posedge clk_test) begin
    if (scan_tcc_en) begin
      divider[0] <= divider_rst_n;
      divider[1] <= divider[0];
    end else if (!divider_rst_n) begin
      divider <= 2'b00;
    end else begin
      divider[0] <= ~divider[1];
      divider[1] <= divider[0];
    end
  end

  assign scan_tcc_out = divider[1];

  // PHASE GATES
  assign phase_n[0] = ~divider[0];
  assign phase_n[1] = ~divider[1];
  assign phase_n[2] = divider[0];
  assign phase_n[3] = divider[1];

  // PHASE ENABLES
  // An enable changes only on a falling edge of clk_test, where the divider
  // is steady, and is set only while its phase is low. A phase therefore
  // resumes at its own rising edge of clk_test with full high and low times,
  // never when scan_tcc_en falls, and never on an edge that the divider's
  // reset or a shifted state takes out of its sequence. The enables are
  // cleared while the controller shifts and while the divider is in reset,
  // a half period before the divider's first reset edge.
  always_ff @(negedge clk_test) begin
    if (scan_tcc_en || !divider_rst_n) begin
      phase_en <= 4'b0000;
    end else begin
      phase_en <= phase_en | phase_n;
    end
  end

  assign phase_stop = ~phase_en | {4{scan_tcc_en}};

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    bf_clock_phase_gate u_gate (
      .clk_n (phase_n[phase]),
      .stop  (phase_stop[phase]),
      .clk   (clk_shift[phase])
    );

    bf_clock_mux u_mux (
      .clk0   (clk_ring),
      .clk1   (clk_shift[phase]),
      .select (test_mode),
      .clk    (clk_phase[phase])
    );
  end

  // REGISTER PORT CLOCK
  bf_clock_mux u_regport_mux (
    .clk0   (clk_reg),
    .clk1   (clk_shift[0]),
    .select (test_mode),
    .clk    (clk_regport)
  );

  // PHASE MARK
  // The mark takes top_rst_n in function only. Its reset synchronizer sits on
  // a phase-0 chain, so after a shift it holds pattern bits, and a 0 there
  // would stop the mark for up to three phase-0 edges with scan_en[0] low.
  always_ff @(posedge clk_phase[0]) begin
    if (test_mode) begin
      if (!phase0_scan_en) begin
        scan_phase_mark <= ~scan_phase_mark;
      end
    end else if (!top_rst_n) begin
      scan_phase_mark <= 1'b0;
    end
  end

endmodule
