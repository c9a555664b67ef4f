`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_RING
  localparam int SCAN_PORTS = 134;
`else
  localparam int SCAN_PORTS = 16;
`endif
  localparam int MAX_CYCLES = 1024;
  localparam int MARGIN     = 64;
  localparam real WINDOW    = 1.0;        // ns each side of the capturing edge

  // CHAIN TABLE
  int  chain_out       [SCAN_PORTS];      // indexed by scan_in bit
  int  chain_phase     [SCAN_PORTS];
  int  chain_length    [SCAN_PORTS];
  int  chain_inversion [SCAN_PORTS];
  bit  chain_listed    [SCAN_PORTS];
  bit  out_listed      [SCAN_PORTS];
  bit  controller_listed;
  int  controller_length;
  int  controller_inversion;
  int  longest;
  int  errors;

  // STIMULUS AND RESULTS
  logic [MAX_CYCLES-1:0] stream [SCAN_PORTS];
  int  checked    [SCAN_PORTS];
  int  mismatches [SCAN_PORTS];
  int  unknowns   [SCAN_PORTS];

  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_RING
  logic       clk_test;
  logic       test_mode;
  logic       rst_ring_n;
  logic       rst_reg_n;
  logic [3:0] scan_en;
  logic       scan_tcc_en;
  logic       scan_tcc_in;
  wire        scan_tcc_out;
  wire        scan_phase_mark;
  real        half_period;

  bf_ring dut (
    .clk_ring        (1'b0),
    .clk_reg         (1'b0),
    .clk_test        (clk_test),
    .rst_ring_n      (rst_ring_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .ag_inj_valid    ('0),
    .ag_inj_dest     ('0),
    .ag_inj_type     ('0),
    .ag_inj_payload  ('0),
    .ag_ej_ready     ('0),
    .pt_in           ('0),
    .pt_east_in      ('0),
    .rp_req          (1'b0),
    .rp_we           (1'b0),
    .rp_addr         ('0),
    .rp_wdata        ('0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_tcc_en     (scan_tcc_en),
    .scan_tcc_in     (scan_tcc_in),
    .scan_tcc_out    (scan_tcc_out),
    .scan_phase_mark (scan_phase_mark)
  );

  bit clock_free = 1'b1;                  // else the bench drives clk_test itself

  initial begin
    half_period = 1.25;
    clk_test = 1'b0;
    forever begin
      #(half_period);
      if (clock_free) begin
        clk_test = ~clk_test;
      end else begin
        wait (clock_free);
      end
    end
  end
`else
  logic clk;
  logic scan_en;

  bf_tile dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .stop_id        ('0),
    .cw_in_valid    (1'b0),
    .cw_in_flit     ('0),
    .cw_in_msg      ('0),
    .cw_in_rsv      ('0),
    .cw_in_mrsv     ('0),
    .ccw_in_valid   (1'b0),
    .ccw_in_flit    ('0),
    .ccw_in_msg     ('0),
    .ccw_in_rsv     ('0),
    .ccw_in_mrsv    ('0),
    .ag_inj_valid   (1'b0),
    .ag_inj_dest    ('0),
    .ag_inj_type    ('0),
    .ag_inj_payload ('0),
    .ag_ej_ready    (1'b0),
    .cfg_valid      (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .pt_in          ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end
`endif

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

`ifdef SCAN_RING
  // CONTROLLER SHIFTS WITH THE CHAINS LOADED
  // The main chains shift a long pattern. Between segments the tester
  // stops clk_test low, shifts the controller's chain at 100 MHz with every
  // scan_en low, lowers scan_tcc_en while clk_test is low and returns to
  // 400 MHz. It takes the first phase edge from the bits it shifted in, so
  // every chain must go on where it stopped. The four phase enables are
  // loaded 0, and the next shift unloads what they captured.
  localparam int STREAM_BITS = 4096;

  // States as {divider[1], divider[0], stage2, stage1}, the enables at 0
  localparam logic [3:0] TCC_ORDER [16] = '{4'h3, 4'h7, 4'hf, 4'hb, 4'h2, 4'h6, 4'he, 4'ha,
                                            4'h1, 4'h5, 4'hd, 4'h9, 4'h0, 4'h4, 4'hc, 4'h8};

  localparam int TCC_FLOPS = 8;

  function automatic string tcc_flop(int flop);
    case (flop)
      0:       return "u_divider_reset.stage1";
      1:       return "u_divider_reset.stage2";
      2:       return "u_tcc.divider[0]";
      3:       return "u_tcc.divider[1]";
      default: return $sformatf("u_tcc.phase_en[%0d]", flop - 4);
    endcase
  endfunction

  int   tcc_position [TCC_FLOPS] = '{default: -1};
  int   tcc_shifts;
  int   tcc_segment;
  int   tcc_done;
  bit   tcc_ran;
  int   tcc_checked;
  int   tcc_wrong;
  int   tcc_unknown;
  bit   [15:0] tcc_states;
  logic [STREAM_BITS-1:0] kept_stream [SCAN_PORTS];
  int   kept_fed     [SCAN_PORTS];
  int   kept_checked [SCAN_PORTS];
  int   kept_wrong   [SCAN_PORTS];
  int   kept_unknown [SCAN_PORTS];
  int   segment_wrong;
  int   segment_unknown;
  logic tcc_model [MAX_CYCLES];
  bit   tcc_known [MAX_CYCLES];

  function automatic bit has_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic read_controller_flop(string line);
    int    position;
    string instance_name;
    if ($sscanf(line, "flop tcc %d %s", position, instance_name) != 2) begin
      $display("ERROR unreadable controller flop line: %s", line);
      errors++;
      return;
    end
    for (int flop = 0; flop < TCC_FLOPS; flop++) begin
      if (has_text(instance_name, tcc_flop(flop))) begin
        tcc_position[flop] = position;
      end
    end
  endtask

  // The divider runs 00, 01, 11, 10 (divider[1:0]) and raises phases 0, 1, 2
  // and 3 on those steps. Its reset is stage2, which takes stage1 and then
  // rst_ring_n; in reset it is 00 and every phase is stopped. A 0 in either
  // synchronizer flop restarts the phases at phase 0, at the third rising
  // edge of clk_test after scan_tcc_en falls when stage1 holds it, else at
  // the second. Otherwise the divider takes one step and the phase of its
  // next step rises at the second edge.
  task automatic first_phase_edge(logic stage1, logic stage2, logic [1:0] divider,
                                  output int phase, output int edge_number);
    if (!stage1) begin
      phase       = 0;
      edge_number = 3;
    end else if (!stage2) begin
      phase       = 0;
      edge_number = 2;
    end else begin
      divider = {divider[0], ~divider[1]};
      case (divider)
        2'b00:   phase = 0;
        2'b01:   phase = 1;
        2'b11:   phase = 2;
        default: phase = 3;
      endcase
      edge_number = 2;
    end
  endtask

  // Edge k comes at first + 2.5 ns * k on phase (first_phase + k) % 4, and
  // the bench drives clk_test for it.
  task automatic shift_kept(real first, int first_phase, int edges);
    real edge_time;
    int  phase;
    int  out_bit;
    int  loaded;
    for (int k = 0; k < edges; k++) begin
      edge_time = first + 2.5 * k;
      phase     = (first_phase + k) % 4;
      wait_until(edge_time - WINDOW);
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        if (chain_listed[chain] && chain_phase[chain] == phase) begin
          scan_in[chain] = kept_stream[chain][kept_fed[chain]];
        end
      end
      wait_until(edge_time);
      clk_test = 1'b1;
      wait_until(edge_time + WINDOW);
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        if (!chain_listed[chain] || chain_phase[chain] != phase) begin
          continue;
        end
        scan_in[chain] = 1'bx;
        loaded = kept_fed[chain] - chain_length[chain] + 1;
        kept_fed[chain]++;
        if (loaded < 0) begin
          continue;
        end
        out_bit = chain_out[chain];
        kept_checked[chain]++;
        if ($isunknown(scan_out[out_bit])) begin
          kept_unknown[chain]++;
          segment_unknown++;
        end else if (scan_out[out_bit] !== (kept_stream[chain][loaded] ^ chain_inversion[chain][0])) begin
          kept_wrong[chain]++;
          segment_wrong++;
        end
      end
      wait_until(edge_time + 1.25);
      clk_test = 1'b0;
    end
  endtask

  task automatic check_controller_out();
    if (!tcc_known[controller_length - 1]) begin
      return;
    end
    tcc_checked++;
    if ($isunknown(scan_tcc_out)) begin
      tcc_unknown++;
    end else if (scan_tcc_out !== (tcc_model[controller_length - 1] ^ controller_inversion[0])) begin
      tcc_wrong++;
    end
  endtask

  // Shift 0 loads the chains and ends with the last segment's unload, so
  // shifts 1 to the given number meet loaded chains. The four states with
  // the synchronizer at 11 come first.
  task automatic controller_shifts(int shifts, int segment);
    logic [MAX_CYCLES-1:0] bits;
    logic [3:0] state;
    real  low_start;
    real  fall_at;
    real  resume;
    int   count;
    int   phase;
    int   edge_number;
    int   cycles;
    int   last_phase;
    int   loaded_bits;

    loaded_bits = longest + MARGIN;
    if (controller_length != TCC_FLOPS) begin
      $display("ERROR the controller chain has %0d flops, not %0d", controller_length, TCC_FLOPS);
      errors++;
      return;
    end
    for (int flop = 0; flop < TCC_FLOPS; flop++) begin
      if (tcc_position[flop] < 0) begin
        $display("ERROR %s is not on the controller chain", tcc_flop(flop));
        errors++;
        return;
      end
    end
    if (2 * loaded_bits + shifts * segment > STREAM_BITS) begin
      $display("ERROR %0d controller shifts of %0d cycles need more than %0d pattern bits", shifts, segment,
               STREAM_BITS);
      errors++;
      return;
    end
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
        kept_stream[chain][cycle] = $urandom_range(1);
      end
    end
    tcc_ran = 1'b1;

    // clk_test runs at 10 ns with scan_tcc_en high and is held from its next fall.
    @(negedge clk_test);
    clock_free = 1'b0;
    low_start  = $realtime;
    for (int flop = 0; flop < controller_length; flop++) begin
      tcc_known[flop] = 1'b0;
    end

    for (int shift = 0; shift <= shifts; shift++) begin
      state = shift == 0 ? 4'($urandom_range(15)) : TCC_ORDER[(shift - 1) % 16];
      segment_wrong   = 0;
      segment_unknown = 0;

      // stop in scan_en, start the controller's shift
      wait_until(low_start + 0.5 + 0.1 * $urandom_range(20));
      scan_en = '0;
      #0.5;
      scan_tcc_en = 1'b1;
      count = controller_length + $urandom_range(2);
      for (int j = 0; j < count; j++) begin
        bits[j] = $urandom_range(1);
      end
      for (int flop = 0; flop < TCC_FLOPS; flop++) begin
        bits[count - 1 - tcc_position[flop]] = flop < 4 ? state[flop] : 1'b0;
      end
      for (int j = 0; j < count; j++) begin
        #2.5;
        check_controller_out();
        scan_tcc_in = bits[j];
        #2.5;
        clk_test = 1'b1;
        for (int flop = controller_length - 1; flop > 0; flop--) begin
          tcc_model[flop] = tcc_model[flop - 1];
          tcc_known[flop] = tcc_known[flop - 1];
        end
        tcc_model[0] = bits[j];
        tcc_known[0] = 1'b1;
        #5.0;
        clk_test = 1'b0;
      end
      low_start = $realtime;

      // lower scan_tcc_en somewhere in the low time, then scan_en
      fall_at = 0.2 + 0.1 * $urandom_range(40);
      wait_until(low_start + fall_at);
      check_controller_out();
      scan_tcc_in = 1'bx;
      scan_tcc_en = 1'b0;
      wait_until(low_start + fall_at + (5.0 - fall_at) / 2.0);
      scan_en = 4'hf;

      // realign from the bits shifted in
      first_phase_edge(tcc_model[tcc_position[0]], tcc_model[tcc_position[1]],
                       {tcc_model[tcc_position[3]], tcc_model[tcc_position[2]]}, phase, edge_number);
      resume = low_start + 5.0;
      for (int k = 0; k < edge_number - 1; k++) begin
        wait_until(resume + 2.5 * k);
        clk_test = 1'b1;
        #1.25;
        clk_test = 1'b0;
      end
      cycles = (shift == 0 || shift == shifts) ? loaded_bits : segment;
      shift_kept(resume + 2.5 * (edge_number - 1), phase, 4 * cycles);
      low_start = $realtime;

      if (shift > 0) begin
        tcc_done++;
        tcc_states[state] = 1'b1;
      end
      $display("controller shift %0d: stage1 %b stage2 %b divider %b%b, phase %0d first at clk_test edge %0d; %0d wrong and %0d unknown bits in the %0d cycles after it",
               shift, tcc_model[tcc_position[0]], tcc_model[tcc_position[1]], tcc_model[tcc_position[3]],
               tcc_model[tcc_position[2]], phase, edge_number, segment_wrong, segment_unknown, cycles);

      // The last phase to rise gives the divider, rst_ring_n is high, and
      // every enable has been set while its phase was low.
      last_phase = (phase + 3) % 4;
      for (int flop = 0; flop < controller_length; flop++) begin
        tcc_known[flop] = 1'b0;
      end
      tcc_model[tcc_position[0]] = 1'b1;
      tcc_model[tcc_position[1]] = 1'b1;
      tcc_model[tcc_position[2]] = last_phase == 0 || last_phase == 1;
      tcc_model[tcc_position[3]] = last_phase == 1 || last_phase == 2;
      for (int flop = 4; flop < TCC_FLOPS; flop++) begin
        tcc_model[tcc_position[flop]] = 1'b1;
      end
      for (int flop = 0; flop < TCC_FLOPS; flop++) begin
        tcc_known[tcc_position[flop]] = 1'b1;
      end
    end
  endtask

  task automatic report_controller_shifts();
    string verdict;
    int    states;
    states  = $countones(tcc_states);
    verdict = (tcc_done == tcc_shifts && states == (tcc_shifts < 16 ? tcc_shifts : 16) && tcc_checked >= TCC_FLOPS * tcc_shifts &&
               tcc_wrong == 0 && tcc_unknown == 0) ? "pass" : "FAIL";
    $display("%s scan_tcc_in to scan_tcc_out in %0d of %0d controller shifts with the chains loaded, %0d of 16 states: %0d bits checked, %0d wrong, %0d unknown",
             verdict, tcc_done, tcc_shifts, states, tcc_checked, tcc_wrong, tcc_unknown);
    if (verdict != "pass") begin
      errors++;
    end
  endtask
`endif

  // CHAIN DESCRIPTION
  // Chain lines give index, scan_in, scan_out, clock, enable, length,
  // inversion and lockup latches.
  task automatic read_description(string path);
    int    file;
    string line;
    string index;
    string in_port;
    string out_port;
    string clock;
    string enable;
    int    length;
    int    inversion;
    int    latches;
    int    in_bit;
    int    out_bit;
    int    phase;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read chain description %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
`ifdef SCAN_RING
      if (line.len() > 9 && line.substr(0, 8) == "flop tcc ") begin
        read_controller_flop(line);
        continue;
      end
`endif
      if (line.len() < 6 || line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain %s %s %s %s %s %d %d %d", index, in_port, out_port, clock, enable,
                  length, inversion, latches) != 8) begin
        $display("ERROR unreadable chain line: %s", line);
        errors++;
        continue;
      end
      if (length < 1 || length > MAX_CYCLES - MARGIN || inversion < 0 || inversion > 1) begin
        $display("ERROR chain %s: length %0d or inversion %0d out of range", index, length, inversion);
        errors++;
        continue;
      end
      if (in_port == "scan_tcc_in") begin
        if (out_port != "scan_tcc_out" || clock != "clk_test") begin
          $display("ERROR controller chain listed as %s to %s on %s", in_port, out_port, clock);
          errors++;
        end
        controller_listed    = 1;
        controller_length    = length;
        controller_inversion = inversion;
        continue;
      end
      if ($sscanf(in_port, "scan_in[%d]", in_bit) != 1 || $sscanf(out_port, "scan_out[%d]", out_bit) != 1 ||
          in_bit < 0 || in_bit >= SCAN_PORTS || out_bit < 0 || out_bit >= SCAN_PORTS) begin
        $display("ERROR chain %s: ports %s and %s", index, in_port, out_port);
        errors++;
        continue;
      end
      if (clock == "clk") begin
        phase = 0;
      end else if ($sscanf(clock, "clk_sh%d", phase) != 1 || phase < 0 || phase > 3) begin
        $display("ERROR chain %s: unknown clock %s", index, clock);
        errors++;
        continue;
      end
      if (chain_listed[in_bit] || out_listed[out_bit]) begin
        $display("ERROR chain %s: %s or %s listed twice", index, in_port, out_port);
        errors++;
      end
      chain_listed[in_bit]    = 1;
      out_listed[out_bit]     = 1;
      chain_out[in_bit]       = out_bit;
      chain_phase[in_bit]     = phase;
      chain_length[in_bit]    = length;
      chain_inversion[in_bit] = inversion;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);

    for (int bit_index = 0; bit_index < SCAN_PORTS; bit_index++) begin
      if (!chain_listed[bit_index]) begin
        $display("ERROR no chain from scan_in[%0d]", bit_index);
        errors++;
      end
      if (!out_listed[bit_index]) begin
        $display("ERROR no chain to scan_out[%0d]", bit_index);
        errors++;
      end
    end
`ifdef SCAN_RING
    if (!controller_listed) begin
      $display("ERROR no controller chain");
      errors++;
    end
    for (int flop = 0; flop < TCC_FLOPS; flop++) begin
      if (tcc_position[flop] < 0 || tcc_position[flop] >= controller_length) begin
        $display("ERROR controller flop %s at position %0d of %0d", tcc_flop(flop), tcc_position[flop],
                 controller_length);
        errors++;
      end
    end
`endif
  endtask

  // SHIFT
  // Phase p captures at start + 10 ns * cycle + 2.5 ns * p. A chain's input
  // is valid only within the window around its own phase's edges and unknown
  // elsewhere, so a chain on another phase shifts X and fails. The output is
  // read after the edge, when capture k shows the bit loaded length - 1
  // captures before.
  task automatic shift_chains(real start, int cycles);
    real edge_time;
    int  out_bit;
    int  loaded;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int phase = 0; phase < 4; phase++) begin
        edge_time = start + 10.0 * cycle + 2.5 * phase;
        wait_until(edge_time - WINDOW);
        for (int chain = 0; chain < SCAN_PORTS; chain++) begin
          if (chain_listed[chain] && chain_phase[chain] == phase) begin
            scan_in[chain] = stream[chain][cycle];
          end
        end
        wait_until(edge_time + WINDOW);
        for (int chain = 0; chain < SCAN_PORTS; chain++) begin
          if (!chain_listed[chain] || chain_phase[chain] != phase) begin
            continue;
          end
          scan_in[chain] = 1'bx;
          loaded = cycle - chain_length[chain] + 1;
          if (loaded < 0) begin
            continue;
          end
          out_bit = chain_out[chain];
          checked[chain]++;
          if ($isunknown(scan_out[out_bit])) begin
            unknowns[chain]++;
          end else if (scan_out[out_bit] !== (stream[chain][loaded] ^ chain_inversion[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  function automatic void report_chain(string name, string clock, int length, int inversion,
                                       int bits, int wrong, int unknown);
    string verdict;
    verdict = (bits > MARGIN && wrong == 0 && unknown == 0) ? "pass" : "FAIL";
    $display("%s %s on %s, length %0d, inversion %0d: %0d bits checked, %0d wrong, %0d unknown",
             verdict, name, clock, length, inversion, bits, wrong, unknown);
    if (verdict != "pass") begin
      errors++;
    end
  endfunction

  // RUN
  initial begin
    string path;
    string clock;
    real   start;
    real   mark_edge;
    int    cycles;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    read_description(path);
    cycles = longest + MARGIN;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = $urandom_range(1);
      end
    end

`ifdef SCAN_RING
    // Reset with the phases stopped, then let the divider run.
    test_mode   = 1'b1;
    rst_ring_n  = 1'b0;
    rst_reg_n   = 1'b0;
    scan_en     = '0;
    scan_tcc_en = 1'b0;
    scan_tcc_in = 1'b0;
    #100;
    @(negedge clk_test);
    rst_ring_n = 1'b1;
    rst_reg_n  = 1'b1;

    // The flops start unknown, scan_phase_mark too. A constant shift on every
    // phase defines them before the mark is read.
    scan_en = 4'hf;
    #(10.0 * cycles);

    // Phase 0 rises where scan_phase_mark toggles with scan_en[0] low.
    scan_en[0] = 1'b0;
    fork
      begin
        @(scan_phase_mark);
        @(scan_phase_mark);
        mark_edge = $realtime;
        @(scan_phase_mark);
        if ($realtime - mark_edge != 10.0 || $isunknown(scan_phase_mark)) begin
          $display("ERROR scan_phase_mark toggles after %.2f ns, value %b", $realtime - mark_edge, scan_phase_mark);
          errors++;
        end
        mark_edge = $realtime;
      end
      begin
        #200;
        $display("SCAN SHIFT FAIL: scan_phase_mark does not toggle (value %b)", scan_phase_mark);
        $finish;
      end
    join_any
    disable fork;
    wait_until(mark_edge + 6.0);
    scan_en[0] = 1'b1;
    start = mark_edge + 20.0;
`else
    scan_en = 1'b1;
    @(posedge clk);
    start = $realtime + 20.0;
`endif

    shift_chains(start, cycles);

`ifdef SCAN_RING
    // CONTROLLER CHAIN
    // clk_test runs at 10 ns with the phases stopped. The change of period
    // is made while clk_test is low.
    begin
      logic [MAX_CYCLES-1:0] pattern;
      int bits;
      int wrong;
      int unknown;
      int loaded;
      real edge_time;

      @(negedge clk_test);
      scan_tcc_en = 1'b1;
      scan_en     = '0;
      half_period = 5.0;
      @(posedge clk_test);
      start = $realtime + 20.0;
      for (int cycle = 0; cycle < controller_length + MARGIN; cycle++) begin
        pattern[cycle] = $urandom_range(1);
      end
      // The chain's first flop is a phase enable, which takes scan_tcc_in
      // on the falling edge, so the input is valid only around that edge.
      for (int cycle = 0; cycle < controller_length + MARGIN; cycle++) begin
        edge_time = start + 10.0 * cycle;
        wait_until(edge_time + WINDOW);
        loaded = cycle - controller_length + 1;
        if (loaded >= 0) begin
          bits++;
          if ($isunknown(scan_tcc_out)) begin
            unknown++;
          end else if (scan_tcc_out !== (pattern[loaded] ^ controller_inversion[0])) begin
            wrong++;
          end
        end
        wait_until(edge_time + 5.0 - WINDOW);
        scan_tcc_in = pattern[cycle];
        wait_until(edge_time + 5.0 + WINDOW);
        scan_tcc_in = 1'bx;
      end
      if (controller_listed) begin
        report_chain("scan_tcc_in to scan_tcc_out", "clk_test", controller_length, controller_inversion,
                     bits, wrong, unknown);
      end
    end

    if (!$value$plusargs("tcc_shifts=%d", tcc_shifts)) begin
      tcc_shifts = 16;
    end
    if (!$value$plusargs("tcc_segment=%d", tcc_segment)) begin
      tcc_segment = 24;
    end
    // A failed shift gives no alignment to trust, so the step is left out.
    if (tcc_shifts > 0) begin
      if (errors == 0 && mismatches.sum() == 0 && unknowns.sum() == 0) begin
        controller_shifts(tcc_shifts, tcc_segment);
      end else begin
        $display("ERROR controller shifts with the chains loaded left out after the failures above");
        errors++;
      end
    end
`endif

    // REPORT
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      if (chain_listed[chain]) begin
`ifdef SCAN_RING
        clock = $sformatf("clk_sh%0d", chain_phase[chain]);
`else
        clock = "clk";
`endif
        report_chain($sformatf("scan_in[%0d] to scan_out[%0d]", chain, chain_out[chain]), clock,
                     chain_length[chain], chain_inversion[chain], checked[chain], mismatches[chain], unknowns[chain]);
      end
    end
`ifdef SCAN_RING
    if (tcc_ran) begin
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        if (chain_listed[chain]) begin
          report_chain($sformatf("scan_in[%0d] to scan_out[%0d] across controller shifts", chain, chain_out[chain]),
                       $sformatf("clk_sh%0d", chain_phase[chain]), chain_length[chain], chain_inversion[chain],
                       kept_checked[chain], kept_wrong[chain], kept_unknown[chain]);
        end
      end
      report_controller_shifts();
    end
`endif
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of up to %0d flops, %0d shift cycles",
               SCAN_PORTS + controller_listed, longest, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
