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

  initial begin
    half_period = 1.25;
    clk_test = 1'b0;
    forever begin
      #(half_period);
      clk_test = ~clk_test;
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
      for (int cycle = 0; cycle < controller_length + MARGIN; cycle++) begin
        edge_time = start + 10.0 * cycle;
        wait_until(edge_time - WINDOW);
        scan_tcc_in = pattern[cycle];
        wait_until(edge_time + WINDOW);
        scan_tcc_in = 1'bx;
        loaded = cycle - controller_length + 1;
        if (loaded < 0) begin
          continue;
        end
        bits++;
        if ($isunknown(scan_tcc_out)) begin
          unknown++;
        end else if (scan_tcc_out !== (pattern[loaded] ^ controller_inversion[0])) begin
          wrong++;
        end
      end
      if (controller_listed) begin
        report_chain("scan_tcc_in to scan_tcc_out", "clk_test", controller_length, controller_inversion,
                     bits, wrong, unknown);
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
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of up to %0d flops, %0d shift cycles",
               SCAN_PORTS + controller_listed, longest, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
