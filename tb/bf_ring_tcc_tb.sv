`timescale 1ns/1ps

module bf_ring_tcc_tb;

  localparam real FAST_HALF   = 1.25;     // 400 MHz
  localparam real SLOW_HALF   = 5.0;      // 100 MHz, controller shift
  localparam real EDGE_WINDOW = 0.05;     // ns after a clk_test edge
  localparam int  CLOCKS      = 12;       // phases 0 to 3, then the pins of stops 0 to 7
  localparam int  SHOWN       = 6;        // failures printed per check
  localparam int  ALIGNMENTS  = 4;
  localparam int  SHORT_RUNS  = 16;
  localparam int  LOADED_RUNS = 16;
  localparam int  CHAIN_BITS  = 8;

  // CHECKS
  typedef enum int {QUIET, ALIGN, SINGLE, ORDER, WIDTH, FIRST, TILE, CHAIN, MARK, MODEL, CAPTURE, LOADED, CHECKS} check_t;

  string check_name [CHECKS] = '{"quiet", "align", "single", "order", "width", "first", "tile", "chain", "mark",
                                 "model", "capture", "loaded"};
  int    failures   [CHECKS];
  int    checked    [CHECKS];
  int    shown      [CHECKS];                // cleared for each part of the run
  bit    checks_on;
  bit    model_on;                           // chain, model, capture and loaded checks

  function automatic void fail(check_t check, string text);
    failures[check]++;
    shown[check]++;
    if (shown[check] <= SHOWN)
      $error("%s: %s (%0.3f ns)", check_name[check], text, $realtime);
  endfunction

  // DUT
  logic          clk_ring = 1'b0;
  logic          clk_reg = 1'b0;
  logic          clk_test = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          test_mode = 1'b0;
  logic [3:0]    scan_en = '0;
  logic          scan_tcc_en = 1'b0;
  logic          scan_tcc_in = 1'b0;
  logic          scan_tcc_out;
  logic          scan_phase_mark;
  logic [7:0]    ag_inj_ready;
  logic [7:0]    ag_ej_valid;
  logic [23:0]   ag_ej_src;
  logic [7:0]    ag_ej_class;
  logic [1023:0] ag_ej_payload;
  logic [255:0]  pt_east_out;
  logic [255:0]  pt_out;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic [133:0]  scan_out;

  bf_ring dut (
    .clk_ring        (clk_ring),
    .clk_reg         (clk_reg),
    .clk_test        (clk_test),
    .rst_ring_n      (rst_ring_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .ag_inj_valid    ('0),
    .ag_inj_ready    (ag_inj_ready),
    .ag_inj_dest     ('0),
    .ag_inj_type     ('0),
    .ag_inj_payload  ('0),
    .ag_ej_valid     (ag_ej_valid),
    .ag_ej_ready     ('0),
    .ag_ej_src       (ag_ej_src),
    .ag_ej_class     (ag_ej_class),
    .ag_ej_payload   (ag_ej_payload),
    .pt_in           ('0),
    .pt_east_out     (pt_east_out),
    .pt_east_in      ('0),
    .pt_out          (pt_out),
    .rp_req          (1'b0),
    .rp_we           (1'b0),
    .rp_addr         ('0),
    .rp_wdata        ('0),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .scan_tcc_en     (scan_tcc_en),
    .scan_tcc_in     (scan_tcc_in),
    .scan_tcc_out    (scan_tcc_out),
    .scan_phase_mark (scan_phase_mark)
  );

  // WATCHED CLOCKS
  // Clock i belongs to phase i % 4. Set 0 is the controller's outputs, set 1
  // the tiles' clock pins.
  wire [CLOCKS-1:0] clocks;

  assign clocks[3:0] = dut.u_tcc.clk_phase;
  assign clocks[4]   = dut.u_stop0.clk;
  assign clocks[5]   = dut.u_stop1.clk;
  assign clocks[6]   = dut.u_stop2.clk;
  assign clocks[7]   = dut.u_stop3.clk;
  assign clocks[8]   = dut.u_stop4.clk;
  assign clocks[9]   = dut.u_stop5.clk;
  assign clocks[10]  = dut.u_stop6.clk;
  assign clocks[11]  = dut.u_stop7.clk;

  function automatic string clock_name(int i);
    return i < 4 ? $sformatf("clk_phase[%0d]", i) : $sformatf("u_stop%0d.clk", i - 4);
  endfunction

  // EDGE BOOKKEEPING
  int  edge_count;
  real edge_time = -1.0;
  bit  window;                            // the divider runs freely
  int  window_edge;                       // clk_test edges before the window opened
  bit  first_pending [2];
  bit  baseline      [2];
  int  last_edge     [2] = '{-10, -10};
  int  last_phase    [2];
  int  first_phase   [2];
  int  first_edge    [2];
  int  rise_edge     [CLOCKS];
  real rise_time     [CLOCKS];
  int  fall_edge     [CLOCKS];
  bit  rise_in_window [CLOCKS];
  bit  fall_in_window [CLOCKS];
  logic [3:0] run_state;

  initial begin
    for (int i = 0; i < CLOCKS; i++)
      rise_edge[i] = -10;
  end

  function automatic bit on_clock_edge();
    return clk_test === 1'b1 && $realtime - edge_time <= EDGE_WINDOW;
  endfunction

  // The divider's reset stops a high phase at the next falling edge of
  // clk_test, half a period before the divider's first reset edge.
  real fall_time = -1.0;

  always @(negedge clk_test)
    fall_time = $realtime;

  function automatic bit reset_cut();
    return clk_test === 1'b0 && $realtime - fall_time <= EDGE_WINDOW && dut.u_tcc.divider_rst_n === 1'b0;
  endfunction

  // Within a window every clk_test edge raises the next phase.
  always @(posedge clk_test) begin
    if (checks_on && window) begin
      for (int set = 0; set < 2; set++) begin
        if (baseline[set]) begin
          checked[ORDER]++;
          if (last_edge[set] != edge_count)
            fail(ORDER, $sformatf("%s: no phase rose at clk_test edge %0d of the window, last was phase %0d at edge %0d",
                                  set == 0 ? "controller" : "tiles", edge_count - window_edge,
                                  last_phase[set], last_edge[set] - window_edge));
        end
      end
    end
    edge_count++;
    edge_time = $realtime;
  end

  task automatic open_window(bit after_shift);
    window      = 1'b1;
    window_edge = edge_count;
    for (int set = 0; set < 2; set++) begin
      first_pending[set] = after_shift;
      baseline[set]      = 1'b0;
    end
    for (int i = 0; i < CLOCKS; i++) begin
      rise_in_window[i] = 1'b0;
      fall_in_window[i] = 1'b0;
    end
  endtask

  // FIRST EDGE TABLE
  // The state is the rising-edge part of the chain after the shift, in chain
  // order: [0] stage1, [1] stage2, [2] divider[0], [3] divider[1], with
  // every phase enable loaded 0. The divider runs 00, 01, 11, 10 (divider[1:0]) and
  // raises phases 0, 1, 2 and 3 on those steps. Its reset is the
  // synchronizer's stage2, which takes stage1 and then rst_ring_n; in reset
  // it is 00 and every phase is stopped, so a 0 in either synchronizer flop
  // restarts the phases at phase 0.
  int table_phase [16];
  int table_edge  [16];
  int table_runs  [16];

  function automatic logic [1:0] divider_step(logic [1:0] divider, logic rst_n);
    if (!rst_n)
      return 2'b00;
    return {divider[0], ~divider[1]};
  endfunction

  function automatic int rising_phase(logic [1:0] divider);
    case (divider)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  function automatic string state_text(logic [3:0] state);
    return $sformatf("stage1 %b stage2 %b divider %b%b", state[0], state[1], state[3], state[2]);
  endfunction

  task automatic expected_first(logic [3:0] state, output int phase, output int edge_number);
    if (!state[0]) begin
      phase       = 0;
      edge_number = 3;
    end else if (!state[1]) begin
      phase       = 0;
      edge_number = 2;
    end else begin
      phase       = rising_phase(divider_step({state[3], state[2]}, 1'b1));
      edge_number = 2;
    end
  endtask

  task automatic first_rise(int set, int phase);
    int relative;
    int want_phase;
    int want_edge;
    relative = edge_count - window_edge;
    checked[FIRST]++;
    if (set == 0) begin
      first_phase[0] = phase;
      first_edge[0]  = relative;
      expected_first(run_state, want_phase, want_edge);
      if (relative < 2 || relative > 3)
        fail(FIRST, $sformatf("%s: phase %0d resumed at clk_test edge %0d after scan_tcc_en fell",
                              state_text(run_state), phase, relative));
      if (phase != want_phase || relative != want_edge)
        fail(FIRST, $sformatf("%s: phase %0d resumed at edge %0d, its slot is phase %0d at edge %0d",
                              state_text(run_state), phase, relative, want_phase, want_edge));
      if (table_runs[run_state] > 0 && (table_phase[run_state] != phase || table_edge[run_state] != relative))
        fail(FIRST, $sformatf("%s: phase %0d at edge %0d, an earlier run gave phase %0d at edge %0d",
                              state_text(run_state), phase, relative, table_phase[run_state], table_edge[run_state]));
      table_phase[run_state] = phase;
      table_edge[run_state]  = relative;
      table_runs[run_state]++;
    end else begin
      first_phase[1] = phase;
      first_edge[1]  = relative;
    end
  endtask

  // RISING AND FALLING EDGES
  task automatic clock_rose(int i);
    int set;
    int phase;
    set   = i < 4 ? 0 : 1;
    phase = i % 4;

    checked[QUIET]++;
    if (scan_tcc_en !== 1'b0)
      fail(QUIET, $sformatf("%s rose with scan_tcc_en %b", clock_name(i), scan_tcc_en));

    checked[ALIGN]++;
    if (!on_clock_edge())
      fail(ALIGN, $sformatf("%s rose %0.3f ns after the last clk_test rising edge, clk_test %b",
                            clock_name(i), $realtime - edge_time, clk_test));

    checked[SINGLE]++;
    for (int other = 0; other < CLOCKS; other++) begin
      if ((other < 4) == (i < 4) && other % 4 != phase && rise_edge[other] == edge_count)
        fail(SINGLE, $sformatf("%s and %s rose on clk_test edge %0d", clock_name(other), clock_name(i), edge_count));
    end

    if (window) begin
      if (first_pending[set]) begin
        first_rise(set, phase);
        first_pending[set] = 1'b0;
      end else if (baseline[set]) begin
        checked[ORDER]++;
        if (!(set == 1 && last_phase[set] == phase && last_edge[set] == edge_count) &&
            !(last_phase[set] == (phase + 3) % 4 && last_edge[set] == edge_count - 1))
          fail(ORDER, $sformatf("%s rose at window edge %0d after phase %0d at edge %0d",
                                clock_name(i), edge_count - window_edge, last_phase[set], last_edge[set] - window_edge));
      end
      baseline[set] = 1'b1;
      if (fall_in_window[i]) begin
        checked[WIDTH]++;
        if (edge_count - fall_edge[i] < 2)
          fail(WIDTH, $sformatf("%s low for %0d clk_test periods", clock_name(i), edge_count - fall_edge[i]));
      end
      rise_in_window[i] = 1'b1;
    end
    last_edge[set]  = edge_count;
    last_phase[set] = phase;
    rise_edge[i]    = edge_count;
    rise_time[i]    = $realtime;
  endtask

  task automatic clock_fell(int i);
    real high;
    if (scan_tcc_en === 1'b0) begin
      checked[ALIGN]++;
      if (!on_clock_edge() && !reset_cut())
        fail(ALIGN, $sformatf("%s fell %0.3f ns after the last clk_test rising edge, clk_test %b",
                              clock_name(i), $realtime - edge_time, clk_test));
    end
    if (window && rise_in_window[i]) begin
      high = $realtime - rise_time[i];
      checked[WIDTH]++;
      if (edge_count - rise_edge[i] != 2 || high < 4.0 * FAST_HALF - EDGE_WINDOW || high > 4.0 * FAST_HALF + EDGE_WINDOW)
        fail(WIDTH, $sformatf("%s high for %0d clk_test periods (%0.3f ns)", clock_name(i), edge_count - rise_edge[i], high));
    end
    if (window)
      fall_in_window[i] = 1'b1;
    fall_edge[i] = edge_count;
  endtask

  for (genvar i = 0; i < CLOCKS; i++) begin : g_watch
    always @(posedge clocks[i])
      if (checks_on)
        clock_rose(i);
    always @(negedge clocks[i])
      if (checks_on)
        clock_fell(i);
  end

  // LEVELS
  // Sampled just after every clk_test edge and every change of scan_tcc_en.
  always @(clk_test or scan_tcc_en) begin
    #(EDGE_WINDOW / 2.0);
    if (checks_on) begin
      checked[TILE]++;
      for (int stop = 0; stop < 8; stop++) begin
        if (clocks[4 + stop] !== clocks[stop % 4])
          fail(TILE, $sformatf("u_stop%0d.clk is %b, clk_phase[%0d] %b", stop, clocks[4 + stop], stop % 4, clocks[stop % 4]));
      end
      if (scan_tcc_en === 1'b1) begin
        checked[QUIET]++;
        if (clocks !== '0)
          fail(QUIET, $sformatf("clocks %b with scan_tcc_en high", clocks));
      end
    end
  end

  // PHASE MARK
  real  phase0_time = -1.0;
  logic mark_before;

  always @(posedge clocks[0]) begin
    phase0_time = $realtime;
    mark_before = scan_phase_mark;
    #(EDGE_WINDOW / 2.0);
    if (checks_on && scan_en[0] === 1'b0) begin
      checked[MARK]++;
      if ($isunknown(mark_before) || scan_phase_mark !== ~mark_before)
        fail(MARK, $sformatf("scan_phase_mark went from %b to %b at a rising edge of phase 0", mark_before, scan_phase_mark));
    end
  end

  always @(scan_phase_mark) begin
    if (checks_on && $realtime - phase0_time > EDGE_WINDOW)
      fail(MARK, $sformatf("scan_phase_mark changed to %b %0.3f ns after the last rising edge of phase 0",
                           scan_phase_mark, $realtime - phase0_time));
  end

  // CONTROLLER MODEL
  // The controller's eight flops in chain order: [3:0] phase_en[3:0],
  // [4] stage1, [5] stage2, [6] divider[0], [7] divider[1]. Position 0 takes
  // scan_tcc_in and position 7 drives scan_tcc_out. The enables shift and
  // capture on the falling edge of clk_test, the rest on the rising edge, so
  // one clk_test period moves the whole chain by one position. Unknown bits
  // stay unknown until a shift or a reset defines them.
  logic [CHAIN_BITS-1:0] model;

  function automatic logic [3:0] model_enables();
    return model[3:0];
  endfunction

  function automatic logic [3:0] model_phases();
    return {~model[7], ~model[6], model[7], model[6]};
  endfunction

  always @(posedge clk_test) begin
    if (scan_tcc_en === 1'b1)
      model[7:4] <= model[6:3];
    else
      model[7:4] <= {model[6] & model[5], ~model[7] & model[5], model[4], rst_ring_n};
  end

  always @(negedge clk_test) begin
    if (scan_tcc_en === 1'b1)
      model[3:0] <= {model[2:0], scan_tcc_in};
    else
      model[3:0] <= model[5] ? model[3:0] | ~model_phases() : 4'b0000;
  end

  // A phase runs while its enable is set and scan_tcc_en is low.
  function automatic logic [3:0] model_clocks();
    return model_phases() & model_enables() & {4{~scan_tcc_en}};
  endfunction

  always @(clk_test or scan_tcc_en) begin
    #(EDGE_WINDOW / 2.0);
    if (model_on) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (model_clocks()[phase] !== 1'bx) begin
          checked[MODEL]++;
          if (clocks[phase] !== model_clocks()[phase])
            fail(MODEL, $sformatf("%s is %b, the model gives %b (%s, enables %b, scan_tcc_en %b)", clock_name(phase),
                                  clocks[phase], model_clocks()[phase], state_text(model[7:4]), model[3:0], scan_tcc_en));
        end
      end
    end
  end

  // Bit j of an unload is chain position 7 - j at the start of the shift, so
  // bits 4 to 7 are what the enables captured in function.
  int captured_ones;
  int captured_zeros;

  task automatic check_chain_out(int bit_number);
    if (!model_on || $isunknown(model[CHAIN_BITS-1]))
      return;
    checked[CHAIN]++;
    if (scan_tcc_out !== model[CHAIN_BITS-1])
      fail(CHAIN, $sformatf("unload bit %0d: scan_tcc_out %b, the chain holds %b", bit_number, scan_tcc_out,
                            model[CHAIN_BITS-1]));
    if (bit_number >= 4 && bit_number < CHAIN_BITS) begin
      checked[CAPTURE]++;
      if (scan_tcc_out !== model[CHAIN_BITS-1])
        fail(CAPTURE, $sformatf("phase_en[%0d] unloaded as %b, it captured %b", CHAIN_BITS - 1 - bit_number,
                                scan_tcc_out, model[CHAIN_BITS-1]));
      if (model[CHAIN_BITS-1])
        captured_ones++;
      else
        captured_zeros++;
    end
  endtask

  // CLOCK AND SEQUENCES
  task automatic clock_edges(int count);
    repeat (count) begin
      clk_test = 1'b1;
      #(FAST_HALF);
      clk_test = 1'b0;
      #(FAST_HALF);
    end
  endtask

  function automatic real random_ns(real low, real high);
    return low + (high - low) * $urandom_range(1000, 0) / 1000.0;
  endfunction

  // Runs the divider until the given phase was the last to rise.
  task automatic run_to_phase(int phase);
    int guard;
    guard = 0;
    do begin
      clock_edges(1);
      guard++;
    end while ((last_phase[0] != phase || last_edge[0] != edge_count) && guard < 8);
  endtask

  // Tester's sequence: with clk_test low, raise scan_tcc_en and shift at
  // 100 MHz, with the four enable bits last and 0, then lower scan_tcc_en
  // while clk_test is low and return to 400 MHz. A loaded run breaks the
  // rule on purpose and keeps the shifted enables.
  int early_starts;

  task automatic controller_shift(int count, logic [15:0] bits, int after_edges, bit loaded = 1'b0);
    real        fall_at;
    logic [3:0] early;
    if (!loaded)
      for (int j = count - 4; j < count; j++)
        bits[j] = 1'b0;
    #(random_ns(0.1, 2.0));
    window      = 1'b0;
    checks_on   = 1'b1;
    scan_tcc_en = 1'b1;
    #(random_ns(0.1, 2.0));
    for (int j = 0; j < count; j++) begin
      check_chain_out(j);
      scan_tcc_in = bits[j];
      #(SLOW_HALF / 2.0);
      clk_test    = 1'b1;
      #(SLOW_HALF);
      clk_test = 1'b0;
      if (j < count - 1)
        #(SLOW_HALF / 2.0);
    end
    fall_at = random_ns(0.1, SLOW_HALF - 0.1);
    #(fall_at);
    check_chain_out(count);
    run_state   = model[7:4];
    early       = model_phases() & model_enables();
    checks_on   = !loaded;
    scan_tcc_en = 1'b0;
    open_window(1'b1);

    // A 1 loaded into the enable of a high phase starts it at once.
    #(EDGE_WINDOW / 2.0);
    checked[LOADED]++;
    if ($isunknown(early) || clocks[3:0] !== early)
      fail(LOADED, $sformatf("phases %b when scan_tcc_en fell with enables %b loaded and %s, expected %b",
                             clocks[3:0], model_enables(), state_text(run_state), early));
    early_starts += $countones(early);
    #(SLOW_HALF - fall_at - EDGE_WINDOW / 2.0);
    clock_edges(after_edges);
    if (loaded) begin
      window    = 1'b0;
      checks_on = 1'b1;
      clock_edges(4);
      return;
    end
    if (after_edges < 4)
      return;
    checked[FIRST]++;
    if (first_pending[0] || first_pending[1])
      fail(FIRST, $sformatf("%s: no phase resumed within %0d clk_test edges", state_text(run_state), after_edges));
    else if (first_phase[1] != first_phase[0] || first_edge[1] != first_edge[0])
      fail(FIRST, $sformatf("%s: the tiles resumed on phase %0d at edge %0d, the controller on phase %0d at edge %0d",
                            state_text(run_state), first_phase[1], first_edge[1], first_phase[0], first_edge[0]));
  endtask

  // The ring reset is asserted and released at random points of clk_test.
  task automatic ring_reset(int hold_edges);
    real assert_at;
    real release_at;
    assert_at  = 0.1 + 0.1 * $urandom_range(22, 0);
    release_at = 0.1 + 0.1 * $urandom_range(22, 0);
    window = 1'b0;
    fork
      clock_edges(hold_edges + 10);
      begin
        #(assert_at);
        rst_ring_n = 1'b0;
        #(2.0 * FAST_HALF * hold_edges - assert_at + release_at);
        rst_ring_n = 1'b1;
      end
    join
    open_window(1'b0);
    clock_edges(16);
  endtask

  // WATCHDOG
  real watchdog_ns = 40000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $error("watchdog: still running after %0.1f ns", watchdog_ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // RUN
  int controller_runs;
  int reset_runs;
  int hold_choices [6] = '{1, 2, 3, 5, 8, 12};
  int shift_failures;

  function automatic int sum_failures();
    int total;
    total = 0;
    for (int c = 0; c < CHECKS; c++)
      total += failures[c];
    return total;
  endfunction

  initial begin
    logic [15:0] bits;
    logic [3:0]  state;
    int          count;
    int          total;
    int          want_phase;
    int          want_edge;
    bit          ran_all;

    // Phase mark reset in function
    repeat (8) begin
      #1.0 clk_ring = 1'b1;
      #1.0 clk_ring = 1'b0;
    end
    rst_ring_n = 1'b1;
    rst_reg_n  = 1'b1;
    #5.0;
    test_mode = 1'b1;
    #5.0;

    // First controller shift, from an unknown controller
    checks_on = 1'b1;
    model_on  = 1'b1;
    controller_shift(10, 16'h0030, 16);

    // Every shifted state from every alignment of the running divider
    for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
      for (int target = 0; target < 16; target++) begin
        state = 4'(target);
        count = CHAIN_BITS + $urandom_range(2, 0);
        bits  = 16'($urandom());
        bits[count - 8] = state[3];
        bits[count - 7] = state[2];
        bits[count - 6] = state[1];
        bits[count - 5] = state[0];
        run_to_phase((alignment + target) % 4);
        controller_shift(count, bits, 12);
        controller_runs++;
      end
    end

    // Shorter shifts mix the captured state with the shifted bits
    for (int run = 0; run < SHORT_RUNS; run++) begin
      run_to_phase($urandom_range(3, 0));
      controller_shift(4 + run % 4, 16'($urandom()), 12);
      controller_runs++;
    end

    // Short windows leave some enables clear for the next unload
    for (int run = 0; run < SHORT_RUNS; run++) begin
      controller_shift(CHAIN_BITS + run % 3, 16'($urandom()), 1 + run % 3);
      controller_runs++;
    end
    run_to_phase(0);
    controller_shift(CHAIN_BITS, 16'($urandom()), 12);
    controller_runs++;

    // Enables loaded with 1, against the tester's rule
    for (int run = 0; run < LOADED_RUNS; run++) begin
      bits = 16'($urandom());
      bits[CHAIN_BITS - 4 +: 4] = 4'(1 + run % 15);
      run_to_phase($urandom_range(3, 0));
      controller_shift(CHAIN_BITS, bits, 12, 1'b1);
      controller_runs++;
    end
    run_to_phase(0);
    controller_shift(CHAIN_BITS, 16'($urandom()), 12);
    controller_runs++;

    shift_failures = sum_failures();
    shown = '{default: 0};

    // Ring resets in test mode at every alignment
    for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
      foreach (hold_choices[k]) begin
        run_to_phase(alignment);
        ring_reset(hold_choices[k]);
        reset_runs++;
      end
    end

    // REPORT
    $display("SUMMARY %0d failures in controller shifts, %0d in ring resets", shift_failures, sum_failures() - shift_failures);
    $display("First phase edge after scan_tcc_en falls, by the state shifted in");
    $display("  stage1 stage2 divider[1:0]  phase  edge  runs");
    ran_all = 1'b1;
    for (int s = 0; s < 16; s++) begin
      state = 4'(s);
      expected_first(state, want_phase, want_edge);
      if (table_runs[s] == 0) begin
        ran_all = 1'b0;
        $display("  %b      %b      %b%b            -      -     0   (expected phase %0d at edge %0d)",
                 state[0], state[1], state[3], state[2], want_phase, want_edge);
      end else begin
        $display("  %b      %b      %b%b            %0d      %0d     %0d", state[0], state[1], state[3], state[2],
                 table_phase[s], table_edge[s], table_runs[s]);
      end
    end
    total = sum_failures();
    for (int c = 0; c < CHECKS; c++) begin
      $display("check %s: %0d checked, %0d failed", check_name[c], checked[c], failures[c]);
      if (checked[c] == 0)
        ran_all = 1'b0;
    end
    $display("SUMMARY %0d controller shifts, %0d ring resets, %0d clk_test edges", controller_runs, reset_runs, edge_count);
    $display("SUMMARY enables unloaded as 1 %0d times and as 0 %0d times, %0d phases started by a loaded 1",
             captured_ones, captured_zeros, early_starts);
    if (captured_ones == 0 || captured_zeros == 0 || early_starts == 0)
      ran_all = 1'b0;
    if (!ran_all) begin
      $error("a check did not run or a state was never shifted in");
      total++;
    end
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", total);
    $finish;
  end

endmodule
