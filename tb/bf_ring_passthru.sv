`timescale 1ns/1ps

module bf_ring_passthru (
  input  logic         clk_ring,
  input  logic         clk_test,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic [3:0]   scan_en,
  input  logic         scan_tcc_en,
  input  logic         scan_phase_mark,
  output logic [255:0] pt_in,
  output logic [255:0] pt_east_in,
  input  logic [255:0] pt_east_out,
  input  logic [255:0] pt_out
);

  // CONTROL
  real         skew_ns = 0.2;
  bit          func_on = 1'b0;           // drive and check on clk_ring
  bit          test_on = 1'b0;           // drive and check on the shift phases
  bit          mark_checks = 1'b0;

  // RESULTS
  int          errors = 0;
  int          func_checks = 0;
  int          test_checks = 0;
  int          mark_toggles = 0;
  bit          aligned = 1'b0;
  int          phase_now = -1;                // phase of the last clk_test edge, -1 while unknown

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, what);
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[i*32 +: 32] = $urandom;
    return word;
  endfunction

  // FUNCTIONAL MODE
  // Both rows delay the bus by four ring cycles. The value driven after edge
  // k-4 leaves the fourth stage at edge k.
  logic [255:0] west_history [4];
  logic [255:0] east_history [4];
  int           filled = 0;

  initial forever begin
    @(posedge clk_ring);
    #(skew_ns);
    if (func_on && !test_mode) begin
      if (filled >= 4) begin
        if (pt_east_out !== west_history[3])
          fail($sformatf("pt_east_out %h, expected pt_in of four cycles before %h", pt_east_out[63:0], west_history[3][63:0]));
        if (pt_out !== east_history[3])
          fail($sformatf("pt_out %h, expected pt_east_in of four cycles before %h", pt_out[63:0], east_history[3][63:0]));
        func_checks++;
      end
      for (int i = 3; i > 0; i--) begin
        west_history[i] = west_history[i-1];
        east_history[i] = east_history[i-1];
      end
      west_history[0] = random_word();
      east_history[0] = random_word();
      pt_in = west_history[0];
      pt_east_in = east_history[0];
      filled++;
    end else
      filled = 0;
  end

  // TEST MODE
  // Stage i of each row sits on shift phase i, so a value taken by stage 0 at
  // a phase-0 edge reaches pt_east_out and pt_out at the following phase-3
  // edge. Phase 0 is found from scan_phase_mark alone.
  int unsigned  test_edges = 0;
  int unsigned  phase0_edge = 0;
  int unsigned  candidate_edge = 0;
  bit           candidate = 1'b0;
  int unsigned  tcc_edges = 0;
  int unsigned  func_edges = 0;
  logic         mark_last = 1'b0;
  logic [255:0] west_stage [4];
  logic [255:0] east_stage [4];
  logic [3:0]   known = '0;
  logic [255:0] frozen_east = '0;
  logic [255:0] frozen_out = '0;

  task automatic unalign();
    aligned = 0;
    candidate = 0;
    known = '0;
    phase_now = -1;
  endtask

  initial begin
    pt_in = '0;
    pt_east_in = '0;
    for (int i = 0; i < 4; i++) begin
      west_history[i] = '0;
      east_history[i] = '0;
      west_stage[i] = '0;
      east_stage[i] = '0;
    end
    unalign();
  end

  always @(negedge rst_ring_n)
    unalign();

  initial forever begin
    @(negedge clk_test);
    if (test_on) begin
      pt_in = random_word();
      pt_east_in = random_word();
    end
  end

  initial forever begin
    logic mark;
    logic toggled;
    int   phase;
    @(posedge clk_test);
    #0.3;
    test_edges++;
    mark = scan_phase_mark;
    toggled = mark !== mark_last;
    mark_last = mark;
    if (toggled)
      mark_toggles++;

    // The mark may settle once around a reset, and holds in function after that.
    if (!test_mode && rst_ring_n)
      func_edges++;
    else
      func_edges = 0;

    if (!test_on) begin
      if (mark_checks && toggled && func_edges > 16)
        fail("scan_phase_mark toggled in functional mode");
    end else if (!rst_ring_n) begin
      unalign();
    end else if (scan_tcc_en) begin
      // the phases stop while the controller shifts its own chain
      tcc_edges++;
      unalign();
      if (tcc_edges == 4) begin
        frozen_east = pt_east_out;
        frozen_out = pt_out;
      end
      if (tcc_edges > 4) begin
        if (toggled)
          fail("scan_phase_mark toggled while scan_tcc_en was high");
        if (pt_east_out !== frozen_east || pt_out !== frozen_out)
          fail("pass-through stages moved while scan_tcc_en was high");
        test_checks++;
      end
    end else begin
      tcc_edges = 0;
      if (!aligned) begin
        if (toggled) begin
          if (candidate && test_edges - candidate_edge == 4) begin
            aligned = 1;
            phase0_edge = test_edges;
          end
          candidate = 1;
          candidate_edge = test_edges;
        end
      end else begin
        phase = (test_edges - phase0_edge) % 4;
        if (toggled && phase != 0)
          fail($sformatf("scan_phase_mark toggled at a phase-%0d edge", phase));
        if (!toggled && phase == 0 && !scan_en[0])
          fail("scan_phase_mark did not toggle at a phase-0 edge");
      end

      if (aligned) begin
        phase = (test_edges - phase0_edge) % 4;
        phase_now = phase;

        // stages of this phase take their inputs
        if (scan_en[phase])
          known[phase] = 1'b0;
        else if (phase == 0) begin
          west_stage[0] = pt_in;
          east_stage[0] = pt_east_in;
          known[0] = 1'b1;
        end else begin
          west_stage[phase] = west_stage[phase-1];
          east_stage[phase] = east_stage[phase-1];
          known[phase] = known[phase-1];
        end

        if (known[3]) begin
          if (pt_east_out !== west_stage[3])
            fail($sformatf("pt_east_out %h at a phase-%0d edge, expected %h", pt_east_out[63:0], phase, west_stage[3][63:0]));
          if (pt_out !== east_stage[3])
            fail($sformatf("pt_out %h at a phase-%0d edge, expected %h", pt_out[63:0], phase, east_stage[3][63:0]));
          test_checks++;
        end
      end
    end
  end

endmodule
