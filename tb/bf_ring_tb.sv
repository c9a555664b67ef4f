`timescale 1ns/1ps

module bf_ring_tb;

  localparam int TOP        = 8;
  localparam int ID         = 8'h00;
  localparam int ARB        = 8'h01;
  localparam int FILTER     = 8'h02;
  localparam int CLASSMAP   = 8'h03;
  localparam int STARVE     = 8'h04;
  localparam int STATUS     = 8'h05;
  localparam int EST        = 8'h10;
  localparam int INJECT     = 8'h00;
  localparam int EJECT      = 8'h08;
  localparam int REVERSE    = 8'h10;
  localparam int BOUNCE     = 8'h18;
  localparam int COUNT_CTRL = 8'h20;

  localparam logic [31:0] ARB_RESET      = 32'h211;
  localparam logic [31:0] FILTER_RESET   = 32'h42;
  localparam logic [31:0] CLASSMAP_RESET = 32'hC;
  localparam logic [31:0] STARVE_RESET   = 32'h10;
  localparam logic [31:0] ID_MASK        = 32'hFF7;

  // CLOCKS AND RESETS
  real  ring_period_ns = 0.943;
  logic clk_ring = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", ring_period_ns))
      ring_period_ns = 0.943;
    period_ps = $rtoi(ring_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #0.5;
    forever begin
      clk_ring = 1'b1;
      #(high_ps / 1000.0);
      clk_ring = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      clk_reg = 1'b1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  initial begin
    #0.9;
    forever begin
      clk_test = 1'b1;
      #1.25;
      clk_test = 1'b0;
      #1.25;
    end
  end

  // DUT
  logic [7:0]    ag_inj_valid;
  logic [7:0]    ag_inj_ready;
  logic [23:0]   ag_inj_dest;
  logic [15:0]   ag_inj_type;
  logic [1023:0] ag_inj_payload;
  logic [7:0]    ag_ej_valid;
  logic [7:0]    ag_ej_ready;
  logic [23:0]   ag_ej_src;
  logic [7:0]    ag_ej_class;
  logic [1023:0] ag_ej_payload;
  logic [255:0]  pt_in;
  logic [255:0]  pt_east_out;
  logic [255:0]  pt_east_in;
  logic [255:0]  pt_out;
  logic          rp_req;
  logic          rp_we;
  logic [11:0]   rp_addr;
  logic [31:0]   rp_wdata;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic [3:0]    scan_en = '0;
  logic [133:0]  scan_in = '0;
  logic [133:0]  scan_out;
  logic          scan_tcc_en = 1'b0;
  logic          scan_tcc_in = 1'b0;
  logic          scan_tcc_out;
  logic          scan_phase_mark;

  bf_ring dut (
    .clk_ring        (clk_ring),
    .clk_reg         (clk_reg),
    .clk_test        (clk_test),
    .rst_ring_n      (rst_ring_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .ag_inj_valid    (ag_inj_valid),
    .ag_inj_ready    (ag_inj_ready),
    .ag_inj_dest     (ag_inj_dest),
    .ag_inj_type     (ag_inj_type),
    .ag_inj_payload  (ag_inj_payload),
    .ag_ej_valid     (ag_ej_valid),
    .ag_ej_ready     (ag_ej_ready),
    .ag_ej_src       (ag_ej_src),
    .ag_ej_class     (ag_ej_class),
    .ag_ej_payload   (ag_ej_payload),
    .pt_in           (pt_in),
    .pt_east_out     (pt_east_out),
    .pt_east_in      (pt_east_in),
    .pt_out          (pt_out),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_tcc_en     (scan_tcc_en),
    .scan_tcc_in     (scan_tcc_in),
    .scan_tcc_out    (scan_tcc_out),
    .scan_phase_mark (scan_phase_mark)
  );

  // AGENTS, PASS-THROUGH AND REGISTER PORT
  bf_ring_agents agents (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ag_inj_valid   (ag_inj_valid),
    .ag_inj_ready   (ag_inj_ready),
    .ag_inj_dest    (ag_inj_dest),
    .ag_inj_type    (ag_inj_type),
    .ag_inj_payload (ag_inj_payload),
    .ag_ej_valid    (ag_ej_valid),
    .ag_ej_ready    (ag_ej_ready),
    .ag_ej_src      (ag_ej_src),
    .ag_ej_class    (ag_ej_class),
    .ag_ej_payload  (ag_ej_payload)
  );

  bf_ring_passthru pt (
    .clk_ring        (clk_ring),
    .clk_test        (clk_test),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_tcc_en     (scan_tcc_en),
    .scan_phase_mark (scan_phase_mark),
    .pt_in           (pt_in),
    .pt_east_in      (pt_east_in),
    .pt_east_out     (pt_east_out),
    .pt_out          (pt_out)
  );

  bf_ring_regport regs (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata)
  );

  // BENCH STATE
  string       test = "";
  int          errors = 0;
  logic [31:0] config_shadow [8][6];     // stop words 0x01 to 0x04
  int          self_at_clear [8];

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, agents.cycle, what);
  endtask

  task automatic note(input string what);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, agents.cycle, what);
  endtask

  task automatic reset_shadows();
    for (int s = 0; s < 8; s++) begin
      config_shadow[s][ARB] = ARB_RESET;
      config_shadow[s][FILTER] = FILTER_RESET;
      config_shadow[s][CLASSMAP] = CLASSMAP_RESET;
      config_shadow[s][STARVE] = STARVE_RESET;
      self_at_clear[s] = 0;
    end
  endtask

  always @(posedge rst_ring_n)
    reset_shadows();

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  function automatic logic [31:0] mask_of(input int unit, input int word);
    if (unit == TOP)
      return word == COUNT_CTRL ? 32'h1 : 32'hFFFF_FFFF;
    case (word)
      ID:       return ID_MASK;
      ARB:      return 32'hFFF;
      FILTER:   return 32'hF3;
      CLASSMAP: return 32'hF;
      STARVE:   return 32'h3F;
      STATUS:   return 32'h1;
      default:  return word >= EST && word < EST + 16 ? 32'hF : 32'hFFFF_FFFF;
    endcase
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(input int unit, input int word, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    regs.access(1'b1, {unit[3:0], word[7:0]}, data, unused, ok);
    if (!ok)
      fail($sformatf("write of unit %0d word %h did not complete", unit, word));
    if (unit < 8 && word >= ARB && word <= STARVE)
      config_shadow[unit][word] = data & mask_of(unit, word);
    if (unit < 8 && word == STARVE && data[5:0] == 0)
      config_shadow[unit][word] = 32'h1;
    if (unit < 8 && word == CLASSMAP)
      agents.classmap[unit] = data[3:0];
  endtask

  task automatic reg_read(input int unit, input int word, output logic [31:0] data);
    bit ok;
    regs.access(1'b0, {unit[3:0], word[7:0]}, 32'h0, data, ok);
    if (!ok)
      fail($sformatf("read of unit %0d word %h did not complete", unit, word));
    if ($isunknown(data))
      fail($sformatf("read of unit %0d word %h returned unknown bits %h", unit, word, data));
  endtask

  task automatic reg_expect(input int unit, input int word, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [31:0] mask;
    mask = mask_of(unit, word);
    reg_read(unit, word, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (unit %0d word %h) read %h, expected %h", name, unit, word, data & mask, expected & mask));
  endtask

  task automatic expect_config(input int s);
    reg_expect(s, ID, 32'h3C0 | s, "ID");
    reg_expect(s, ARB, config_shadow[s][ARB], "ARB");
    reg_expect(s, FILTER, config_shadow[s][FILTER], "FILTER");
    reg_expect(s, CLASSMAP, config_shadow[s][CLASSMAP], "CLASSMAP");
    reg_expect(s, STARVE, config_shadow[s][STARVE], "STARVE");
  endtask

  // Counters are compared only once the ring is idle, since the events of a
  // flit can reach them some cycles after its transfer at the port.
  task automatic check_traffic_counters();
    for (int s = 0; s < 8; s++) begin
      reg_expect(TOP, INJECT + s, agents.inject_count[s], $sformatf("INJECT[%0d]", s));
      reg_expect(TOP, EJECT + s, agents.eject_count[s], $sformatf("EJECT[%0d]", s));
    end
  endtask

  task automatic read_counters(input int word, output int unsigned values [8]);
    logic [31:0] data;
    for (int s = 0; s < 8; s++) begin
      reg_read(TOP, word + s, data);
      values[s] = data;
    end
  endtask

  // TRAFFIC CONTROL
  task automatic traffic_uniform(input int rate, input int ready);
    agents.traffic_off();
    for (int s = 0; s < 8; s++) begin
      agents.generate_on[s] = 1;
      agents.rate[s] = rate;
      agents.ready_percent[s] = ready;
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    for (int s = 0; s < 8; s++) begin
      agents.generate_on[s] = 0;
      agents.ready_percent[s] = 100;
    end
    waited = 0;
    while (!agents.idle() && waited < limit) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!agents.idle()) begin
      fail($sformatf("%0d flits still undelivered %0d cycles after traffic stopped", agents.outstanding, limit));
      for (int i = 0; i < 64; i++)
        if (agents.board[i].size() != 0)
          note($sformatf("flow %0d->%0d holds %0d flits, oldest accepted at cycle %0d", i / 8, i % 8,
                         agents.board[i].size(), agents.board[i][0].accepted));
      for (int i = 0; i < 64; i++)
        agents.board[i].delete();
      agents.outstanding = 0;
    end
    wait_ring(40);
    if (agents.prev_ready !== 8'hFF)
      fail($sformatf("ag_inj_ready %b low with every queue empty", agents.prev_ready));
  endtask

  task automatic measure(input int s, input int d, input int kind, output int latency);
    int previous;
    int waited;
    previous = agents.delivered[s*8 + d];
    agents.send(s, d, kind);
    waited = 0;
    while (agents.delivered[s*8 + d] == previous && waited < 600) begin
      @(posedge clk_ring);
      waited++;
    end
    if (agents.delivered[s*8 + d] == previous) begin
      fail($sformatf("flit %0d->%0d not delivered within 600 cycles", s, d));
      latency = 9999;
    end else
      latency = agents.last_latency[s*8 + d];
  endtask

  // Next stops within a row, both ways.
  int neighbour [12][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{4, 5}, '{5, 6}, '{6, 7},
                            '{1, 0}, '{2, 1}, '{3, 2}, '{5, 4}, '{6, 5}, '{7, 6}};

  task automatic check_neighbour_latency(input string when);
    int latency;
    int worst;
    worst = 0;
    for (int i = 0; i < 12; i++)
      for (int kind = 0; kind < 4; kind += 3) begin
        measure(neighbour[i][0], neighbour[i][1], kind, latency);
        if (latency > 7)
          fail($sformatf("%s: flit %0d->%0d type %0d took %0d cycles, limit 7", when, neighbour[i][0], neighbour[i][1], kind, latency));
        if (latency > worst)
          worst = latency;
      end
    note($sformatf("%s: worst next-stop latency %0d cycles", when, worst));
  endtask

  // START AND FINISH
  task automatic start_up();
    rst_ring_n = 1'b0;
    rst_reg_n = 1'b0;
    #60.3;
    rst_reg_n = 1'b1;
    #0.4;
    rst_ring_n = 1'b1;
    wait_ring(16);
    agents.active = 1;
    pt.func_on = 1;
    pt.mark_checks = 1;
    regs.checks_on = 1;
    wait_ring(4);
  endtask

  task automatic finish_run();
    int total;
    total = errors + agents.errors + regs.errors + pt.errors;
    $display("SUMMARY test %s: %0d cycles, %0d flits accepted, %0d delivered, %0d register accesses, %0d pass-through checks",
             test, agents.cycle, agents.total_accepted, agents.total_delivered, regs.accesses, pt.func_checks + pt.test_checks);
    $display("FIGURE cycles %0d", agents.cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // WATCHDOG
  real watchdog_us = 80.0;

  initial begin
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.1f us", test, watchdog_us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // SUSTAINED THROUGHPUT
  // Short windows read low, so the run warms up for 2,000 cycles and
  // measures over 6,000.
  task automatic test_sustained();
    localparam int WARM_UP = 2000;
    localparam int WINDOW = 6000;
    real least;
    real flits;
    string line;
    start_up();
    traffic_uniform(100, 100);
    wait_ring(WARM_UP);

    agents.window_clear();
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    wait_ring(WINDOW);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    least = 1.0;
    line = "";
    for (int s = 0; s < 8; s++) begin
      flits = real'(agents.window_accepted[s]) / WINDOW;
      line = {line, $sformatf(" %0.3f", flits)};
      if (flits < least)
        least = flits;
    end
    note($sformatf("accepted flits per cycle by stop:%s", line));
    $display("FIGURE sustained_flits_per_stop %0.4f", least);
    if (least < 0.7)
      fail($sformatf("sustained throughput %0.4f flits per stop per cycle, below 0.7", least));

    drain(3000);
    check_traffic_counters();
  endtask

  // LATENCY, ALSO AFTER A BURST AND AN IDLE GAP
  task automatic test_latency();
    int unsigned reversals [8];
    int unsigned bounces [8];
    logic [31:0] data;
    int latency;
    start_up();

    // idle ring from reset
    check_neighbour_latency("idle ring");
    read_counters(REVERSE, reversals);
    read_counters(BOUNCE, bounces);
    for (int s = 0; s < 8; s++)
      if (reversals[s] != 0 || bounces[s] != 0)
        fail($sformatf("stop %0d counted %0d reversals and %0d bounces on an idle ring", s, reversals[s], bounces[s]));
    check_traffic_counters();

    // Clockwise streams pass stops 0 and 4 from sources that never reverse.
    // Stops 0 and 4 weigh estimates alone, so their busy flows to the next
    // stop reverse to the long way and stay there while the streams last.
    for (int s = 2; s < 8; s++)
      if (s != 4 && s != 5)
        reg_write(s, ARB, 32'h201);
    reg_write(0, ARB, 32'h010);
    reg_write(4, ARB, 32'h010);
    agents.traffic_off();
    agents.dest_mask[0] = 8'b0000_0010;
    agents.dest_mask[4] = 8'b0010_0000;
    agents.fixed_kind[0] = 0;
    agents.fixed_kind[4] = 0;
    agents.generate_on[0] = 1;
    agents.generate_on[4] = 1;
    wait_ring(60);
    agents.dest_mask[6] = 8'b0000_0110;
    agents.dest_mask[7] = 8'b0000_0110;
    agents.dest_mask[2] = 8'b0110_0000;
    agents.dest_mask[3] = 8'b0110_0000;
    for (int s = 2; s < 8; s++)
      if (s != 4 && s != 5)
        agents.generate_on[s] = 1;
    wait_ring(300);
    reg_read(0, EST + 0, data);
    note($sformatf("stop 0 clockwise estimate during the burst: %0d", data[3:0]));
    if (data[3:0] == 0)
      fail("stop 0 reads a zero clockwise estimate while its clockwise slots are full");

    // The next-stop flows fall idle first, while the streams still hold
    // them on the long way.
    agents.generate_on[0] = 0;
    agents.generate_on[4] = 0;
    wait_ring(100);
    drain(3000);
    read_counters(REVERSE, reversals);
    note($sformatf("reversals during the burst: stop 0 %0d, stop 4 %0d", reversals[0], reversals[4]));
    if (reversals[0] == 0 || reversals[4] == 0)
      fail("the burst reversed no flow of stop 0 or stop 4");
    reg_write(0, ARB, ARB_RESET);
    reg_write(4, ARB, ARB_RESET);

    // estimates decay to zero, and idle flows take the short way again
    wait_ring(500);
    for (int i = 0; i < 16; i++) begin
      reg_expect(0, EST + i, 0, $sformatf("stop 0 EST word %h after the idle gap", EST + i));
      reg_expect(4, EST + i, 0, $sformatf("stop 4 EST word %h after the idle gap", EST + i));
    end
    check_neighbour_latency("after burst and idle gap");

    for (int s = 2; s < 8; s++)
      if (s != 4 && s != 5)
        reg_write(s, ARB, ARB_RESET);
    check_estimate_trains();
    check_traffic_counters();
  endtask

  // ESTIMATE TABLES
  // The filter moves an entry by the difference shifted right, rounded
  // towards the field.
  function automatic int filter_step(input int entry, input int field, input int shift);
    int diff;
    diff = field - entry;
    if (diff > 0)
      return entry + ((diff + (1 << shift) - 1) >> shift);
    if (diff < 0)
      return entry - ((-diff + (1 << shift) - 1) >> shift);
    return entry;
  endfunction

  task automatic read_table(input int s, output int entries [16]);
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      reg_read(s, EST + i, data);
      entries[i] = data[3:0];
    end
  endtask

  // Sixteen lone flits, 15 cycles apart, carry each relayed entry of the
  // source once whatever the order in which the entries are taken.
  task automatic lone_train(input int s, input int d);
    wait_ring(1);
    for (int i = 0; i < 16; i++) begin
      agents.send(s, d, 0);
      wait_ring(15);
    end
    wait_ring(40);
  endtask

  // Stop s sends lone flits to its neighbour n on an otherwise idle ring.
  // The table of n starts empty (decay 0, then the longest decay), so every
  // entry that a relay field names is filtered exactly once towards the
  // source's value, and once more towards 0 after the source's own table is
  // emptied. The entry that the source's occ field drives is left out.
  task automatic estimate_train(input int s, input int way, input int shift);
    int receiver;
    int source [16];
    int start [16];
    int finish [16];
    int expected;
    string label;
    receiver = way == 0 ? (s + 1) % 8 : (s + 7) % 8;
    traffic_uniform(100, 100);
    wait_ring(250);
    drain(3000);
    reg_write(receiver, FILTER, 32'h00 | shift);
    wait_ring(20);
    reg_write(receiver, FILTER, 32'hF0 | shift);
    read_table(s, source);
    for (int i = 0; i < 16; i++)
      start[i] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      label = pass == 0 ? "towards the source's entries" : "towards an empty source table";
      if (pass == 1) begin
        reg_write(s, FILTER, 32'h03);
        wait_ring(20);
        reg_write(s, FILTER, 32'hF3);
        for (int i = 0; i < 16; i++)
          source[i] = 0;
      end
      lone_train(s, receiver);
      read_table(receiver, finish);
      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 2; e++) begin
          if (t == s && e == way)
            continue;
          expected = t == receiver ? 0 : filter_step(start[2*t + e], source[2*t + e], shift);
          if (finish[2*t + e] != expected)
            fail($sformatf("stop %0d entry of stop %0d %s read %0d after lone flits from stop %0d %s (shift %0d, from %0d, field %0d), expected %0d",
                           receiver, t, e == 0 ? "clockwise" : "counterclockwise", finish[2*t + e], s, label, shift,
                           start[2*t + e], source[2*t + e], expected));
        end
      start = finish;
    end
    reg_write(s, FILTER, 32'hF3);
    reg_write(receiver, FILTER, 32'hF3);
  endtask

  task automatic check_estimate_trains();
    for (int s = 0; s < 8; s++) begin
      reg_write(s, ARB, ARB_RESET);
      reg_write(s, FILTER, 32'hF3);
    end
    for (int s = 0; s < 8; s++) begin
      estimate_train(s, 0, (s + 1) % 4);
      estimate_train(s, 1, s % 4);
    end
    for (int s = 0; s < 8; s++)
      reg_write(s, FILTER, FILTER_RESET);
  endtask

  // DIRECTION CHOICE
  function automatic int ring_cycles(input int s, input int hops, input int way);
    int cycles;
    int stop;
    cycles = hops;
    stop = s;
    for (int i = 0; i < hops; i++) begin
      if (way == 0 && (stop == 3 || stop == 7))
        cycles++;
      if (way == 1 && (stop == 4 || stop == 0))
        cycles++;
      stop = way == 0 ? (stop + 1) % 8 : (stop + 7) % 8;
    end
    return cycles;
  endfunction

  // An idle flow takes the cheaper way at once. The bench reads the source's
  // table and picks ARB weights that put the cost difference on a tie or one
  // step from it, so a cost one cycle or one estimate off turns the flit the
  // other way, which its latency on the idle ring shows. The steps to either
  // side are taken with weight_hop 1 or more where the table allows it, since
  // a cycle miscounted under a zero hop weight leaves the cost unchanged.
  task automatic route_probes(input int way, input int base);
    int entries [16];
    int t;
    int cycles_cw;
    int cycles_ccw;
    int est_cw;
    int est_ccw;
    int target;
    int hop_weight;
    int est_weight;
    int gap;
    int latency;
    int taken_ccw;
    int probes;
    bit found;
    probes = 0;
    for (int s = 0; s < 8; s++) begin
      read_table(s, entries);
      for (int h = 1; h < 8; h++) begin
        if (h == 4 || (way == 0 && h > 4) || (way == 1 && h < 4))
          continue;
        t = (s + h) % 8;
        cycles_cw = ring_cycles(s, h, 0);
        cycles_ccw = ring_cycles(s, 8 - h, 1);
        est_cw = 0;
        est_ccw = 0;
        for (int i = 1; i < h; i++)
          est_cw += entries[2 * ((s + i) % 8)];
        for (int i = 1; i < 8 - h; i++)
          est_ccw += entries[2 * ((s + 8 - i) % 8) + 1];
        for (int pass = 0; pass < 3; pass++) begin
          target = pass == 0 ? 0 : (pass == 1 ? 1 : -1);
          found = 0;
          for (int least_hop = pass == 0 ? 0 : 1; least_hop >= 0 && !found; least_hop--)
            for (int sum = 1; sum <= 30 && !found; sum++)
              for (int wh = least_hop; wh <= 15 && !found; wh++) begin
                int we;
                we = sum - wh;
                if (we < 0 || we > 15)
                  continue;
                if (wh * (cycles_cw - cycles_ccw) + we * (est_cw - est_ccw) == target) begin
                  hop_weight = wh;
                  est_weight = we;
                  found = 1;
                end
              end
          if (!found) begin
            continue;
          end
          gap = hop_weight * (cycles_cw - cycles_ccw) + est_weight * (est_cw - est_ccw);
          probes++;
          reg_write(s, ARB, 32'h100 | est_weight << 4 | hop_weight);
          wait_ring(20);
          measure(s, t, 0, latency);
          if (latency - base == cycles_cw)
            taken_ccw = 0;
          else if (latency - base == cycles_ccw)
            taken_ccw = 1;
          else begin
            fail($sformatf("lone flit %0d->%0d took %0d cycles, neither way (%0d or %0d cycles plus %0d)",
                           s, t, latency, cycles_cw, cycles_ccw, base));
            continue;
          end
          if (taken_ccw != (gap > 0 || (gap == 0 && s % 2 == 1)))
            fail($sformatf("flit %0d->%0d went %s with weight_hop %0d, weight_est %0d, cycles %0d/%0d, estimates %0d/%0d (clockwise/counterclockwise)",
                           s, t, taken_ccw ? "counterclockwise" : "clockwise", hop_weight, est_weight,
                           cycles_cw, cycles_ccw, est_cw, est_ccw));
        end
      end
      reg_write(s, ARB, ARB_RESET);
    end
    note($sformatf("%0d lone flits sent at a cost tie or one step from it after %s traffic", probes,
                   way == 0 ? "clockwise" : "counterclockwise"));
  endtask

  task automatic check_route_choice();
    int base;
    int latency;
    for (int s = 0; s < 8; s++) begin
      reg_write(s, ARB, ARB_RESET);
      reg_write(s, FILTER, 32'hF3);
    end
    measure(0, 1, 0, latency);
    base = latency - 1;
    for (int way = 0; way < 2; way++) begin
      // hops alone, so that every flow keeps the short way
      for (int s = 0; s < 8; s++)
        reg_write(s, ARB, 32'h001);
      agents.traffic_off();
      for (int s = 0; s < 8; s++) begin
        agents.dest_mask[s] = way == 0 ? 8'd1 << ((s + 1) % 8) | 8'd1 << ((s + 2) % 8) | 8'd1 << ((s + 3) % 8)
                                       : 8'd1 << ((s + 7) % 8) | 8'd1 << ((s + 6) % 8) | 8'd1 << ((s + 5) % 8);
        agents.generate_on[s] = 1;
      end
      wait_ring(300);
      drain(3000);
      route_probes(way, base);
    end
    for (int s = 0; s < 8; s++)
      reg_write(s, FILTER, FILTER_RESET);
    check_route_from_table(base);
  endtask

  // DIRECTION CHOICE FROM A TABLE SET UP BY THE BENCH
  // Stop s starts with an empty table, which then holds its entries (decay
  // shift 15) and takes every field as it comes (filter shift 0). Its
  // neighbour n, one stop away in direction way, sends a flit onward in
  // that direction every fifth cycle and sixteen lone flits back to s,
  // 15 cycles apart. Only n's flits reach s, and n's table holds nothing
  // but its own counts, so s ends with n's count in direction way, at least
  // 1 under the stream, as the one entry on the paths of its flits. The
  // bench reads the table back and picks weights that put the cost
  // difference within weight_hop of zero, so a wrap-around link counted
  // once too often or too rarely on either way turns the flit.
  task automatic set_up_table(input int s, input int way, output int entries [16]);
    int n;
    int onward;
    n = way == 0 ? (s + 1) % 8 : (s + 7) % 8;
    onward = way == 0 ? (n + 1) % 8 : (n + 7) % 8;
    agents.traffic_off();
    reg_write(n, ARB, 32'h001);
    reg_write(s, FILTER, 32'h00);
    reg_write(n, FILTER, 32'h00);
    wait_ring(20);
    reg_write(s, FILTER, 32'hF0);
    reg_write(n, FILTER, FILTER_RESET);

    for (int c = 0; c < 15 + 16 * 15 + 10; c++) begin
      if (c % 5 == 0)
        agents.send(n, onward, c % 4);
      if (c >= 15 && c < 15 + 16 * 15 && (c - 15) % 15 == 0)
        agents.send(n, s, 0);
      wait_ring(1);
    end
    drain(500);
    reg_write(n, ARB, ARB_RESET);

    read_table(s, entries);
    for (int i = 0; i < 16; i++)
      if (i / 2 != n && entries[i] != 0)
        fail($sformatf("stop %0d reads %0d in its entry of stop %0d %s, and only stop %0d sent it flits",
                       s, entries[i], i / 2, i % 2 == 0 ? "clockwise" : "counterclockwise", n));
    if (entries[2 * n + way] == 0)
      fail($sformatf("stop %0d reads 0 in its entry of stop %0d %s after lone flits from that stop while its slots were busy",
                     s, n, way == 0 ? "clockwise" : "counterclockwise"));
  endtask

  // Lone flit s->t under weights that must send it the given way, judged by
  // its latency on the idle ring.
  task automatic probe_way(input int s, input int t, input int hop_weight, input int est_weight, input int base,
                           input bit expect_ccw, input string why);
    int cycles_cw;
    int cycles_ccw;
    int latency;
    cycles_cw = ring_cycles(s, (t - s + 8) % 8, 0);
    cycles_ccw = ring_cycles(s, (s - t + 8) % 8, 1);
    reg_write(s, ARB, est_weight << 4 | hop_weight);
    wait_ring(20);
    measure(s, t, 0, latency);
    if (latency - base != (expect_ccw ? cycles_ccw : cycles_cw))
      fail($sformatf("lone flit %0d->%0d took %0d cycles, expected %0d %s (%s)", s, t, latency,
                     base + (expect_ccw ? cycles_ccw : cycles_cw), expect_ccw ? "counterclockwise" : "clockwise", why));
  endtask

  task automatic check_route_from_table(input int base);
    int entries [16];
    int t;
    int cycle_gap;
    int est_gap;
    int gap;
    int hop_weight;
    int est_weight;
    int probes;
    bit found;
    probes = 0;
    for (int s = 0; s < 8; s++)
      for (int way = 0; way < 2; way++) begin
        set_up_table(s, way, entries);
        for (int h = 1; h < 8; h++) begin
          t = (s + h) % 8;
          cycle_gap = ring_cycles(s, h, 0) - ring_cycles(s, 8 - h, 1);
          est_gap = 0;
          for (int i = 0; i < h; i++)
            est_gap += entries[2 * ((s + i) % 8)];
          for (int i = 0; i < 8 - h; i++)
            est_gap -= entries[2 * ((s + 8 - i) % 8) + 1];

          // A gap of exactly weight_hop still turns on the tie rule's side.
          for (int side = -1; side <= 1; side += 2) begin
            found = 0;
            for (int wh = 1; wh <= 15 && !found; wh++)
              for (int we = 0; we <= 15 && !found; we++) begin
                gap = wh * cycle_gap + we * est_gap;
                if ((side * gap >= 1 && side * gap < wh) || (side * gap == wh && (side < 0) == (s % 2 == 1))) begin
                  hop_weight = wh;
                  est_weight = we;
                  found = 1;
                end
              end
            if (found) begin
              probes++;
              probe_way(s, t, hop_weight, est_weight, base, side > 0,
                        $sformatf("weight_hop %0d, weight_est %0d, cycle difference %0d, estimate difference %0d",
                                  hop_weight, est_weight, cycle_gap, est_gap));
            end
          end
        end
        reg_write(s, ARB, ARB_RESET);
        reg_write(s, FILTER, FILTER_RESET);
      end
    note($sformatf("%0d lone flits sent within weight_hop of a cost tie from tables set up by the bench", probes));
  endtask

  // REVERSALS AND ORDER
  // RETRY WHILE THE CREDIT IS OUT
  // Both flows start the long way by the tie rule and the destination's
  // agent stalls, so the first flow's grant keeps the reversal credit out
  // until the stall ends. The second flow must be refused until then, and
  // must be granted on a later request once the credit is back.
  task automatic retry_while_granted(input int first, input int second, input int d);
    logic [31:0] first_before;
    logic [31:0] second_before;
    logic [31:0] data;
    longint released;
    bit granted;

    agents.traffic_off();
    reg_write(first, ARB, 0);
    reg_write(second, ARB, 0);
    wait_ring(50);
    agents.ready_percent[d] = 0;
    agents.dest_mask[first] = 8'd1 << d;
    agents.dest_mask[second] = 8'd1 << d;
    agents.fixed_kind[first] = 0;
    agents.fixed_kind[second] = 0;
    agents.generate_on[first] = 1;
    agents.generate_on[second] = 1;
    wait_ring(60);
    reg_read(TOP, REVERSE + first, first_before);
    reg_read(TOP, REVERSE + second, second_before);

    reg_write(first, ARB, ARB_RESET);
    wait_ring(100);
    reg_expect(TOP, REVERSE + first, first_before + 1, $sformatf("REVERSE[%0d] after the first flow asked", first));
    reg_write(second, ARB, ARB_RESET);
    wait_ring(200);
    reg_expect(TOP, REVERSE + first, first_before + 1, $sformatf("REVERSE[%0d] while stop %0d stalls", first, d));
    reg_expect(TOP, REVERSE + second, second_before, $sformatf("REVERSE[%0d] while the credit of stop %0d is out", second, d));

    released = agents.cycle;
    agents.ready_percent[d] = 100;
    granted = 0;
    while (!granted && agents.cycle < released + 600) begin
      reg_read(TOP, REVERSE + second, data);
      granted = data != second_before;
    end
    if (!granted)
      fail($sformatf("flow %0d->%0d was not granted within 600 cycles of the credit's return", second, d));
    else
      note($sformatf("flow %0d->%0d granted %0d cycles after stop %0d was released", second, d, agents.cycle - released, d));
    drain(2000);
  endtask

  // WAIT AFTER A RETRY
  // Source s weighs estimates alone with an empty table, so its flows to d
  // start the way of the tie rule. A stream of one type then fills that way,
  // and both classes of the flow ask to turn at once: class 0 first, which
  // is granted, and class 1, which is retried. Within 190 cycles the retried
  // class must be granted or the granted one turn back. A stream of type 3
  // (class 1) leaves the granted class idle, and the retried one may ask
  // again only 32 cycles later, so REVERSE[s] must read exactly one more 40
  // cycles after the start. The starts are spread over 32 cycles of the
  // ring reset's count, which moves the retry against the wait.
  task automatic retry_wait(input int s, input int d, input int kind);
    localparam int SAMPLE = 40;
    localparam int LATER = 150;
    logic [31:0] start;
    logic [31:0] data;
    reg_write(s, ARB, 32'h010);
    agents.traffic_off();
    wait_ring(50);
    for (int phase = 0; phase < 32; phase += 8) begin
      reg_read(TOP, REVERSE + s, start);
      while ((agents.cycle - agents.rise_edge) % 32 != phase)
        @(posedge clk_ring);
      agents.dest_mask[s] = 8'd1 << d;
      agents.fixed_kind[s] = kind;
      agents.generate_on[s] = 1;
      wait_ring(SAMPLE);
      reg_read(TOP, REVERSE + s, data);
      if (kind == 3 && data - start != 1)
        fail($sformatf("REVERSE[%0d] rose by %0d in the %0d cycles after stream %0d->%0d started at step %0d, expected one grant and a retry",
                       s, data - start, SAMPLE, s, d, phase));
      wait_ring(LATER);
      reg_read(TOP, REVERSE + s, data);
      if (data - start < 2)
        fail($sformatf("REVERSE[%0d] rose by only %0d in the %0d cycles after stream %0d->%0d started at step %0d",
                       s, data - start, SAMPLE + LATER, s, d, phase));
      drain(2000);
    end
    reg_write(s, ARB, ARB_RESET);
  endtask

  // A TIE AGAINST A FULL SLOT COUNT
  // Stops 0 and 1 stream counterclockwise past stop 7 to stops 5 and 6, and
  // stop 7 streams to stop 6 the short way, so stop 7's counterclockwise
  // slots are full and its own entry counts 14 or 15. With weight_hop 15,
  // weight_est 8 and no margin, the long way to stop 6 costs 15 * 9 = 135
  // plus its estimates, and the short way 15 * 1 + 8 * 15 = 135 at most, so
  // the busy flow 7->6 must never ask to turn. A long way counted one cycle
  // short would turn it.
  task automatic tie_against_full_slots();
    logic [31:0] start;
    logic [31:0] data;
    agents.traffic_off();
    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, 32'hF01);
    agents.dest_mask[0] = 8'b0110_0000;
    agents.dest_mask[1] = 8'b0110_0000;
    agents.dest_mask[7] = 8'b0100_0000;
    agents.generate_on[0] = 1;
    agents.generate_on[1] = 1;
    agents.generate_on[7] = 1;
    wait_ring(200);
    reg_read(7, EST + 15, data);
    if (data < 14)
      fail($sformatf("stop 7 counted %0d full counterclockwise slots of 15 under the streams", data));
    reg_read(TOP, REVERSE + 7, start);
    reg_write(7, ARB, 32'h08F);
    wait_ring(200);
    reg_expect(TOP, REVERSE + 7, start, "REVERSE[7] with the long way to stop 6 never cheaper");
    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, ARB_RESET);
    drain(3000);
  endtask

  task automatic test_reorder();
    int unsigned granted [8];
    int unsigned counted [8];
    int unsigned total;
    int unsigned most_alone = 0;
    logic [31:0] data;
    int s1;
    int s2;
    int latency;
    start_up();
    retry_wait(5, 3, 3);
    retry_wait(2, 6, 3);
    retry_wait(5, 4, 0);
    retry_wait(1, 4, 3);
    retry_wait(1, 5, 3);
    tie_against_full_slots();

    // Estimates dominate the cost and no margin holds a flow back, so busy
    // flows reverse often, also while other flows to the same stop ask.
    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, 32'h0F1);
    for (int round = 0; round < 6; round++) begin
      agents.traffic_off();
      for (int s = 0; s < 8; s++) begin
        agents.generate_on[s] = $urandom_range(99, 0) < 70;
        agents.rate[s] = $urandom_range(100, 50);
        agents.dest_mask[s] = 8'h0;
        for (int i = 0; i < 3; i++)
          agents.dest_mask[s][$urandom_range(7, 0)] = 1'b1;
        agents.dest_mask[s][s] = 1'b0;
        if (agents.dest_mask[s] == 0)
          agents.dest_mask[s][(s + 4) % 8] = 1'b1;
        agents.ready_percent[s] = $urandom_range(99, 0) < 25 ? 60 : 100;
      end
      wait_ring(300);
      for (int s = 0; s < 8; s++)
        agents.generate_on[s] = 0;
      wait_ring(100);
    end
    drain(3000);
    read_counters(REVERSE, granted);
    total = 0;
    for (int s = 0; s < 8; s++)
      total += granted[s];
    note($sformatf("%0d reversals during the bursts", total));
    if (total == 0)
      fail("no reversal was granted during the bursts");

    // After all that, every stop must still grant reversals: a lost reversal
    // credit would leave its flows with retries for ever.
    for (int d = 0; d < 8; d++) begin
      s1 = (d + 4) % 8;
      s2 = (d + 3) % 8;
      agents.traffic_off();
      agents.dest_mask[s1] = 8'd1 << d;
      agents.dest_mask[s2] = 8'd1 << d;
      agents.generate_on[s1] = 1;
      agents.generate_on[s2] = 1;
      wait_ring(250);
      drain(2000);
      reg_read(TOP, REVERSE + s1, data);
      counted[s1] = data;
      reg_read(TOP, REVERSE + s2, data);
      counted[s2] = data;
      if (counted[s1] == granted[s1] && counted[s2] == granted[s2])
        fail($sformatf("no reversal granted into stop %0d after the bursts", d));
      granted[s1] = counted[s1];
      granted[s2] = counted[s2];
    end

    // Every flow into every stop asks alone and must be granted, so no flow
    // can lose its answer or the destination's reversal credit.
    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, 32'h010);
    for (int d = 0; d < 8; d++)
      for (int s = 0; s < 8; s++)
        for (int kind = 0; kind < 4 && s != d; kind += 3) begin
          reg_read(TOP, REVERSE + s, data);
          counted[s] = data;
          agents.traffic_off();
          agents.dest_mask[s] = 8'd1 << d;
          agents.fixed_kind[s] = kind;
          agents.generate_on[s] = 1;
          wait_ring(30);
          agents.generate_on[s] = 0;
          wait_ring(30);
          reg_read(TOP, REVERSE + s, data);
          if (data == counted[s])
            fail($sformatf("flow %0d->%0d type %0d was not granted a reversal", s, d, kind));
          else if (data - counted[s] > 8)
            fail($sformatf("REVERSE[%0d] rose from %h to %h for flow %0d->%0d alone", s, counted[s], data, s, d));
          else if (data - counted[s] > most_alone)
            most_alone = data - counted[s];
        end
    note($sformatf("at most %0d reversals of a flow asking alone", most_alone));
    drain(2000);

    // Late switch message. Stop 1's counterclockwise flits make stop 0,
    // which filters without delay, prefer the short way just after flow 0->1
    // is granted, so the idle flow turns back and its next flit overtakes
    // the switch message. Stop 1 must take its reversal credit back at once,
    // and flow 2->1 must then be granted after every attempt.
    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, ARB_RESET);
    reg_write(0, ARB, 32'h010);
    reg_write(0, FILTER, 32'h40);
    reg_write(2, ARB, 32'h010);
    agents.traffic_off();
    wait_ring(300);
    for (int i = 0; i < 16; i++) begin
      agents.send(0, 1, 0);
      wait_ring(i % 12);
      agents.send(1, 0, 0);
      agents.send(1, 7, 0);
      agents.send(1, 6, 0);
      wait_ring(8 + i / 12);
      agents.send(0, 1, 0);
      wait_ring(100);

      reg_read(TOP, REVERSE + 2, data);
      counted[2] = data;
      agents.dest_mask[2] = 8'b0000_0010;
      agents.fixed_kind[2] = 0;
      agents.generate_on[2] = 1;
      wait_ring(40);
      agents.generate_on[2] = 0;
      wait_ring(60);
      reg_read(TOP, REVERSE + 2, data);
      if (data == counted[2])
        fail($sformatf("flow 2->1 was not granted a reversal after late-switch attempt %0d", i));
    end
    drain(2000);

    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, ARB_RESET);
    reg_write(0, FILTER, FILTER_RESET);
    retry_while_granted(7, 2, 1);
    retry_while_granted(4, 1, 2);
    two_grants_in_one_cycle();
    agents.traffic_off();
    measure(1, 2, 0, latency);
    for (int d = 0; d < 8; d++)
      if (d != 2 && d != 6)
        turn_after_retry(d, latency - 1);
    for (int d = 0; d < 8; d++)
      two_requests_in_one_cycle(d);
    for (int offset = 53; offset <= 55; offset++)
      retried_request_meets(offset);
    check_traffic_counters();
  endtask

  // TWO REQUESTS IN ONE CYCLE
  // Stops a (even) and b (odd) weigh estimates alone with empty tables, so
  // by the tie rule a reaches d clockwise and b counterclockwise. d's agent
  // stalls behind a flit from stop c, so every later flit for d waits in
  // its reorder buffer. a and b each send d one flit of each class, their
  // own counts then make the other way cheaper, and every one of the four
  // flows asks to turn. b sends earlier or later by the difference between
  // the two request paths, so that the first requests from a and b reach d
  // in one cycle from the two directions. d has one reversal credit, and
  // no granted flow can reach its switch number while d stalls, so exactly
  // one request may be granted. Once d takes its flits again the credit
  // must come back, and a flow that asks alone must be granted.
  task automatic two_requests_in_one_cycle(input int d);
    int a;
    int b;
    int c;
    int advance;
    int waited;
    logic [31:0] start_a;
    logic [31:0] start_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] asked;
    logic [31:0] answered;
    a = d % 2 == 1 ? (d + 7) % 8 : (d + 6) % 8;
    b = d % 2 == 0 ? (d + 1) % 8 : (d + 2) % 8;
    c = (d + 4) % 8;
    advance = ring_cycles(a, (d - a + 8) % 8, 0) - ring_cycles(b, (b - d + 8) % 8, 1);
    agents.traffic_off();
    agents.ready_percent[d] = 0;
    agents.send(c, d, 0);
    waited = 0;
    while (ag_ej_valid[d] !== 1'b1 && waited < 100) begin
      @(posedge clk_ring);
      waited++;
    end
    if (ag_ej_valid[d] !== 1'b1)
      fail($sformatf("flit %0d->%0d not presented at the stalled port within 100 cycles", c, d));

    reg_write(a, ARB, 32'h010);
    reg_write(b, ARB, 32'h010);
    reg_write(a, FILTER, 32'h00);
    reg_write(b, FILTER, 32'h00);
    wait_ring(20);
    reg_write(a, FILTER, 32'hF0);
    reg_write(b, FILTER, 32'hF0);
    reg_read(TOP, REVERSE + a, start_a);
    reg_read(TOP, REVERSE + b, start_b);

    @(posedge clk_ring);
    if (advance < 0) begin
      agents.send(b, d, 0);
      agents.send(b, d, 3);
      wait_ring(-advance);
    end
    agents.send(a, d, 0);
    agents.send(a, d, 3);
    if (advance > 0) begin
      wait_ring(advance);
      agents.send(b, d, 0);
      agents.send(b, d, 3);
    end
    wait_ring(150);
    reg_read(TOP, REVERSE + a, data_a);
    reg_read(TOP, REVERSE + b, data_b);
    if (data_a - start_a + data_b - start_b != 1)
      fail($sformatf("REVERSE[%0d] rose by %0d and REVERSE[%0d] by %0d after requests met at stalled stop %0d, expected one grant in all",
                     a, data_a - start_a, b, data_b - start_b, d));

    agents.ready_percent[d] = 100;
    drain(2000);
    for (int i = 0; i < 2; i++) begin
      int s;
      s = i == 0 ? a : b;
      reg_read(TOP, REVERSE + s, asked);
      agents.traffic_off();
      agents.dest_mask[s] = 8'd1 << d;
      agents.fixed_kind[s] = 3 * i;
      agents.generate_on[s] = 1;
      wait_ring(30);
      agents.generate_on[s] = 0;
      wait_ring(30);
      reg_read(TOP, REVERSE + s, answered);
      if (answered == asked)
        fail($sformatf("flow %0d->%0d was not granted a reversal after requests met at stop %0d", s, d, d));
      drain(2000);
    end
    reg_write(a, ARB, ARB_RESET);
    reg_write(b, ARB, ARB_RESET);
    reg_write(a, FILTER, FILTER_RESET);
    reg_write(b, FILTER, FILTER_RESET);
  endtask

  // A RETRIED CLASS MEETS ANOTHER REQUEST
  // Stop 1 stalls behind stop 5's first flit. Stop 5 weighs estimates alone
  // and sends three flits of type 3, which go counterclockwise by the tie
  // rule. Its own count then makes both classes ask to turn, class 0 is
  // granted and class 1 retried. Stop 6 then sends a flit to stop 4 every
  // fifth cycle, which keeps stop 5's counterclockwise count up, so class 0
  // stays clockwise and class 1 asks again alone once its wait is over. Stop
  // 2, which also weighs estimates alone, sends stop 1 a flit clockwise,
  // and its answers leave stop 1 on the other lane. Offsets of 53 to 55
  // cycles after stop 5's flits bring its request to stop 1 from the other
  // side in the cycle of that second request, and the check holds at any
  // offset. While stop 1 stalls, every flow that holds the
  // credit has a flit before its switch number, so stops 5 and 2 must count
  // two grants in all. Once stop 1 takes its flits again, a flow that asks
  // alone must be granted.
  task automatic retried_request_meets(input int offset);
    localparam int D = 1;
    localparam int RETRIED = 5;
    localparam int OTHER = 2;
    localparam int FEED = 6;
    bit feed_on;
    logic [31:0] start_retried;
    logic [31:0] start_other;
    logic [31:0] data_retried;
    logic [31:0] data_other;
    logic [31:0] asked;
    logic [31:0] answered;
    agents.traffic_off();
    reg_write(RETRIED, ARB, 32'h010);
    reg_write(OTHER, ARB, 32'h010);
    reg_write(FEED, ARB, 32'h001);
    for (int i = 0; i < 3; i++)
      reg_write(i == 0 ? RETRIED : (i == 1 ? OTHER : FEED), FILTER, 32'h00);
    wait_ring(20);
    for (int i = 0; i < 3; i++)
      reg_write(i == 0 ? RETRIED : (i == 1 ? OTHER : FEED), FILTER, 32'hF0);
    reg_read(TOP, REVERSE + RETRIED, start_retried);
    reg_read(TOP, REVERSE + OTHER, start_other);
    agents.ready_percent[D] = 0;

    while ((agents.cycle - agents.rise_edge) % 32 != 0)
      @(posedge clk_ring);
    for (int i = 0; i < 3; i++)
      agents.send(RETRIED, D, 3);
    feed_on = 1;
    fork
      begin
        wait_ring(2);
        while (feed_on) begin
          agents.send(FEED, FEED - 2, 0);
          wait_ring(5);
        end
      end
    join_none
    wait_ring(offset);
    agents.send(OTHER, D, 0);
    wait_ring(200 - offset);
    reg_read(TOP, REVERSE + RETRIED, data_retried);
    reg_read(TOP, REVERSE + OTHER, data_other);
    if (data_retried - start_retried + data_other - start_other != 2)
      fail($sformatf("REVERSE[%0d] rose by %0d and REVERSE[%0d] by %0d while stop %0d stalled (offset %0d), expected two grants in all",
                     RETRIED, data_retried - start_retried, OTHER, data_other - start_other, D, offset));
    feed_on = 0;
    agents.ready_percent[D] = 100;
    drain(2000);

    reg_read(TOP, REVERSE + OTHER, asked);
    agents.dest_mask[OTHER] = 8'd1 << D;
    agents.fixed_kind[OTHER] = 3;
    agents.generate_on[OTHER] = 1;
    wait_ring(30);
    agents.generate_on[OTHER] = 0;
    wait_ring(30);
    reg_read(TOP, REVERSE + OTHER, answered);
    if (answered == asked)
      fail($sformatf("flow %0d->%0d was not granted a reversal after a retried class met another request", OTHER, D));
    drain(2000);
    reg_write(RETRIED, ARB, ARB_RESET);
    reg_write(OTHER, ARB, ARB_RESET);
    reg_write(FEED, ARB, ARB_RESET);
    for (int i = 0; i < 3; i++)
      reg_write(i == 0 ? RETRIED : (i == 1 ? OTHER : FEED), FILTER, FILTER_RESET);
  endtask

  // A RETRIED FLOW THAT FALLS IDLE
  // Stop 2 weighs an estimate unit as fifteen cycles, so with empty tables
  // its flows to d take the way of fewer cycles. Six flits of type 3 then
  // raise its own count on that way, both classes of the flow ask to turn,
  // and one is granted while the other is retried. From the third cycle on
  // a neighbour sends a flit past stop 2 on the same way every fifth cycle,
  // to a stop other than d so that no two flits meet at d's eject port.
  // That keeps stop 2's count above zero and the other way cheaper. Once the
  // six flits are delivered and their credits are back, a lone flit of
  // type 3 must take the other way, also while its class still waits to ask
  // again. The starts are spread over the ring reset's count of 32 cycles,
  // which moves the lone flit against that wait.
  task automatic turn_after_retry(input int d, input int base);
    localparam int SOURCE = 2;
    int short_ccw;
    int feed;
    int feed_dest;
    int long_cycles;
    bit feed_on;
    int first;
    int waited;
    int latency;
    logic [31:0] start;
    logic [31:0] data;
    short_ccw = ring_cycles(SOURCE, (SOURCE - d + 8) % 8, 1) < ring_cycles(SOURCE, (d - SOURCE + 8) % 8, 0);
    feed = short_ccw ? SOURCE + 1 : SOURCE - 1;
    feed_dest = short_ccw ? (d == SOURCE - 1 ? SOURCE - 2 : SOURCE - 1) : (d == SOURCE + 1 ? SOURCE + 2 : SOURCE + 1);
    long_cycles = short_ccw ? ring_cycles(SOURCE, (d - SOURCE + 8) % 8, 0) : ring_cycles(SOURCE, (SOURCE - d + 8) % 8, 1);
    agents.traffic_off();
    reg_write(SOURCE, ARB, 32'h0F1);
    reg_write(feed, ARB, 32'h001);
    reg_write(SOURCE, FILTER, 32'h00);
    reg_write(feed, FILTER, 32'h00);
    wait_ring(20);
    reg_write(SOURCE, FILTER, FILTER_RESET);
    reg_write(feed, FILTER, FILTER_RESET);

    for (int phase = 0; phase < 32; phase += 8) begin
      reg_read(TOP, REVERSE + SOURCE, start);
      first = agents.delivered[SOURCE*8 + d];
      while ((agents.cycle - agents.rise_edge) % 32 != phase)
        @(posedge clk_ring);
      for (int i = 0; i < 6; i++)
        agents.send(SOURCE, d, 3);
      feed_on = 1;
      fork
        begin
          wait_ring(2);
          while (feed_on) begin
            agents.send(feed, feed_dest, 0);
            wait_ring(5);
          end
        end
      join_none

      waited = 0;
      while (agents.delivered[SOURCE*8 + d] - first < 6 && waited < 300) begin
        @(posedge clk_ring);
        waited++;
      end
      if (agents.delivered[SOURCE*8 + d] - first < 6)
        fail($sformatf("six flits %0d->%0d not delivered within 300 cycles at step %0d", SOURCE, d, phase));
      wait_ring(10);
      measure(SOURCE, d, 3, latency);
      if (latency - base != long_cycles)
        fail($sformatf("lone flit %0d->%0d of a retried flow took %0d cycles at step %0d, expected %0d %s",
                       SOURCE, d, latency, phase, base + long_cycles, short_ccw ? "clockwise" : "counterclockwise"));
      wait_ring(10);
      feed_on = 0;
      drain(1000);
      reg_read(TOP, REVERSE + SOURCE, data);
      if (data - start != 1)
        fail($sformatf("REVERSE[%0d] rose by %0d at step %0d with stream %0d->%0d, expected one class granted and the other retried",
                       SOURCE, data - start, phase, SOURCE, d));
    end
    reg_write(SOURCE, ARB, ARB_RESET);
    reg_write(feed, ARB, ARB_RESET);
  endtask

  // TWO GRANTS IN ONE CYCLE
  // Stop 5's flows to stops 0 and 2 run counterclockwise by the tie rule and
  // wait at their stalled destinations, and its table holds counterclockwise
  // estimates alone. Weighing estimates alone then makes both ask to turn
  // clockwise in one cycle. The request to stop 2 leaves two cycles after
  // the one to stop 0, behind the second class of stop 0's flow, and arrives
  // in the same cycle, and both answers take four cycles, so the two grants
  // reach stop 5 together from the two directions. Both must be counted.
  task automatic two_grants_in_one_cycle();
    int entries [16];
    logic [31:0] reversals;
    agents.traffic_off();
    for (int s = 0; s < 8; s++) begin
      reg_write(s, ARB, 32'h201);
      reg_write(s, FILTER, 32'h00);
    end
    wait_ring(20);
    for (int s = 0; s < 8; s++)
      reg_write(s, FILTER, 32'hF0);
    for (int s = 0; s < 8; s++) begin
      agents.dest_mask[s] = 8'd1 << ((s + 7) % 8) | 8'd1 << ((s + 6) % 8);
      agents.generate_on[s] = 1;
    end
    wait_ring(200);
    drain(2000);
    read_table(5, entries);
    if (entries[2*6] + entries[2*7] + entries[2*0] + entries[2*1] != 0 || entries[2*4+1] + entries[2*3+1] == 0)
      fail($sformatf("stop 5 holds clockwise estimates %0d %0d %0d %0d and counterclockwise %0d %0d after counterclockwise traffic",
                     entries[12], entries[14], entries[0], entries[2], entries[9], entries[7]));

    reg_write(5, ARB, 32'h000);
    agents.ready_percent[0] = 0;
    agents.ready_percent[2] = 0;
    for (int i = 0; i < 3; i++) begin
      agents.send(5, 0, 0);
      agents.send(5, 2, 0);
    end
    wait_ring(60);
    reg_read(TOP, REVERSE + 5, reversals);
    reg_write(5, ARB, 32'h010);
    wait_ring(100);
    reg_expect(TOP, REVERSE + 5, reversals + 2, "REVERSE[5] after two grants in one cycle");

    for (int s = 0; s < 8; s++) begin
      reg_write(s, ARB, ARB_RESET);
      reg_write(s, FILTER, FILTER_RESET);
    end
    drain(2000);
  endtask

  // ONE EJECT PORT STALLED
  function automatic int pending_for(input int t);
    int count;
    count = 0;
    for (int s = 0; s < 8; s++)
      count += agents.board[s*8 + t].size();
    return count;
  endfunction

  task automatic test_stall();
    localparam int WINDOW = 250;
    int unsigned bounces [8];
    string line;
    int waited;
    start_up();
    traffic_uniform(100, 100);
    agents.dest_mask[1] = 8'b0000_0100;
    wait_ring(200);

    // Each source offers stop 0 one flit more than it has credits for,
    // counting those still on their way. That flit waits in its queue while
    // its other flits go past it. A few more would fill the queue.
    for (int s = 1; s < 8; s++) begin
      agents.dest_budget[s][0] = 4 - agents.board[s*8].size();
      if (agents.ag_inj_valid[s] && agents.ag_inj_dest[s*3 +: 3] == 0)
        agents.dest_budget[s][0]--;
      if (agents.dest_budget[s][0] < 0)
        agents.dest_budget[s][0] = 0;
    end
    agents.dest_mask[1] = 8'b0000_0101;
    agents.ready_percent[0] = 0;
    for (int w = 0; w < 2000 / WINDOW; w++) begin
      agents.window_clear();
      wait_ring(WINDOW);
      line = "";
      for (int s = 1; s < 8; s++) begin
        line = {line, $sformatf(" %0d", agents.window_accepted[s])};
        if (agents.window_accepted[s] < 5)
          fail($sformatf("stop %0d accepted %0d flits in %0d cycles while stop 0 stalls", s, agents.window_accepted[s], WINDOW));
      end
      if (agents.window_delivered[1*8 + 2] < 5)
        fail($sformatf("only %0d flits from stop 1 reached stop 2 in %0d cycles while stop 0 stalls",
                       agents.window_delivered[1*8 + 2], WINDOW));
      if (w == 0 || w == 7)
        note($sformatf("stall window %0d: accepted by stops 1 to 7:%s, 1->2 delivered %0d", w, line, agents.window_delivered[1*8 + 2]));
    end

    // A trickle of takes churns the reorder buffer while every source keeps
    // its credits for stop 0 in use, so flits bounce past it in and out of
    // order. Once the port is released, stop 0 must drain within a bound.
    for (int s = 1; s < 8; s++)
      agents.dest_budget[s][0] = -1;
    agents.ready_percent[0] = 3;
    wait_ring(600);
    for (int s = 1; s < 8; s++)
      agents.dest_budget[s][0] = 0;
    agents.ready_percent[0] = 100;
    waited = 0;
    while (waited < 400 && pending_for(0) != 0) begin
      @(posedge clk_ring);
      waited++;
    end
    note($sformatf("stop 0 drained %0d cycles after its release", waited));
    if (pending_for(0) != 0)
      fail($sformatf("stop 0 still owes %0d flits 400 cycles after its release", pending_for(0)));

    drain(3000);
    check_traffic_counters();
    read_counters(BOUNCE, bounces);
    note($sformatf("bounces at stop 0: %0d", bounces[0]));
    if (bounces[0] == 0)
      fail("BOUNCE[0] is zero after stop 0 stalled with flits circulating for it");

    in_order_behind_full_buffer();
    check_traffic_counters();
  endtask

  // IN-ORDER FLITS BEHIND A FULL BUFFER
  // Every other stop streams to stop 0, whose agent takes a flit every fifth
  // cycle, half a loop. In-order flits that meet a full eject register
  // bounce while later flits of their flows fill the buffer, so a take then
  // finds a flit only through the in-order bypass. One take in 40 comes a
  // cycle late, to move the takes against the loop. A copy left in the
  // buffer by a bypass shows once its flow has carried 32 more flits, so
  // the port is then released while every flow carries more than that.
  task automatic in_order_behind_full_buffer();
    localparam int TAKES = 400;
    localparam int PERIOD = 5;
    localparam int SHIFT = 40;
    int start [8];
    int taken;
    agents.traffic_off();
    for (int s = 1; s < 8; s++) begin
      agents.dest_mask[s] = 8'd1;
      agents.fixed_kind[s] = 0;
      agents.generate_on[s] = 1;
    end
    agents.ready_percent[0] = 0;
    wait_ring(100);

    taken = 0;
    for (int s = 1; s < 8; s++)
      taken -= agents.delivered[s*8];
    for (int k = 0; k < TAKES; k++) begin
      @(posedge clk_ring);
      agents.ready_percent[0] = 100;
      repeat (k % SHIFT == SHIFT - 1 ? PERIOD : PERIOD - 1) begin
        @(posedge clk_ring);
        agents.ready_percent[0] = 0;
      end
    end
    for (int s = 1; s < 8; s++)
      taken += agents.delivered[s*8];
    note($sformatf("stop 0 presented a flit at %0d of %0d takes behind a full buffer", taken, TAKES));
    if (taken < TAKES - TAKES / 10)
      fail($sformatf("stop 0 presented a flit at only %0d of %0d takes behind a full buffer", taken, TAKES));

    for (int s = 1; s < 8; s++)
      start[s] = agents.delivered[s*8];
    agents.ready_percent[0] = 100;
    wait_ring(400);
    for (int s = 1; s < 8; s++)
      if (agents.delivered[s*8] - start[s] <= 32)
        fail($sformatf("flow %0d->0 carried only %0d flits after the takes", s, agents.delivered[s*8] - start[s]));
    drain(3000);
  endtask

  // A STOP STARVED BY PASSING TRAFFIC
  task automatic test_starve();
    int latency;
    int worst;
    int least;
    int limit;
    start_up();

    // Stop 0 streams to stops 2, 3 and 4 and stops 6 and 7 to stop 2, as
    // the review case has it, and stop 4 adds flits for stops 2 and 3 to
    // leave no gaps. Zero weights make every way a tie, which sends even
    // sources clockwise, and stops 1 and 7 weigh hops alone.
    for (int s = 0; s < 8; s += 2)
      reg_write(s, ARB, 32'h000);
    reg_write(1, ARB, 32'h201);
    reg_write(7, ARB, 32'h201);
    for (int round = 0; round < 2; round++) begin
      limit = round == 0 ? 16 : 63;
      reg_write(1, STARVE, limit);
      agents.traffic_off();
      agents.dest_mask[0] = 8'b0001_1100;
      agents.dest_mask[4] = 8'b0000_1100;
      agents.dest_mask[6] = 8'b0001_1100;
      agents.dest_mask[7] = 8'b0000_0100;
      agents.generate_on[0] = 1;
      agents.generate_on[4] = 1;
      agents.generate_on[6] = 1;
      agents.generate_on[7] = 1;
      wait_ring(150);
      worst = 0;
      least = 9999;
      for (int i = 0; i < 10; i++) begin
        measure(1, 2, i % 4, latency);
        if (latency > worst)
          worst = latency;
        if (latency < least)
          least = latency;
      end
      note($sformatf("STARVE.limit %0d: flits 1->2 took %0d to %0d cycles", limit, least, worst));
      if (worst > limit + 60)
        fail($sformatf("a flit 1->2 took %0d cycles with STARVE.limit %0d", worst, limit));
      if (worst < limit)
        fail($sformatf("no flit 1->2 waited STARVE.limit %0d cycles, so the streams left gaps", limit));
      drain(3000);
    end

    // the same pattern mirrored onto the counterclockwise ring, stop 0 starved
    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, s % 2 == 1 ? 32'h000 : 32'h201);
    agents.traffic_off();
    agents.dest_mask[1] = 8'b1110_0000;
    agents.dest_mask[5] = 8'b1100_0000;
    agents.dest_mask[3] = 8'b1110_0000;
    agents.dest_mask[2] = 8'b1000_0000;
    agents.generate_on[1] = 1;
    agents.generate_on[5] = 1;
    agents.generate_on[3] = 1;
    agents.generate_on[2] = 1;
    wait_ring(150);
    worst = 0;
    for (int i = 0; i < 10; i++) begin
      measure(0, 7, i % 4, latency);
      if (latency > worst)
        worst = latency;
    end
    note($sformatf("counterclockwise, STARVE.limit 16: flits 0->7 took up to %0d cycles", worst));
    if (worst > 16 + 60)
      fail($sformatf("a flit 0->7 took %0d cycles with STARVE.limit 16", worst));
    if (worst < 16)
      fail("no flit 0->7 waited STARVE.limit cycles, so the streams left gaps");
    drain(3000);

    for (int s = 0; s < 8; s++)
      reg_write(s, ARB, ARB_RESET);
    reg_write(1, STARVE, STARVE_RESET);
    check_route_choice();
    check_traffic_counters();
  endtask

  // REGISTER MAP
  // COUNTERS NEAR A CARRY
  // INJECT and EJECT must match the bench's counts exactly. The bench cannot
  // count reversals and bounces, so those are loaded once with every upper
  // bit clear and once with every upper bit set, and must rise by a small
  // amount without a carry.
  task automatic counters_near_carry();
    logic [31:0] start [2][8];
    logic [31:0] data;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 8; s++) begin
        agents.inject_count[s] = (32'd1 << (4 * s + 3 + round)) - 32'd3 + round;
        agents.eject_count[s] = (32'd1 << (31 - 3 * s - round)) - 32'd2;
        start[0][s] = round == 0 ? 32'h0000_0F00 + s : 32'hFFFF_F0F0 - s;
        start[1][s] = round == 0 ? 32'h0000_0300 + s : 32'hFFFF_0000 + s;
        reg_write(TOP, INJECT + s, agents.inject_count[s]);
        reg_write(TOP, EJECT + s, agents.eject_count[s]);
        reg_write(TOP, REVERSE + s, start[0][s]);
        reg_write(TOP, BOUNCE + s, start[1][s]);
      end
      for (int s = 0; s < 8; s++)
        reg_write(s, ARB, 32'h0F1);
      traffic_uniform(70, 60);
      wait_ring(200);
      drain(2000);
      check_traffic_counters();
      for (int s = 0; s < 8; s++) begin
        reg_read(TOP, REVERSE + s, data);
        if (data - start[0][s] > 32'd255)
          fail($sformatf("REVERSE[%0d] went from %h to %h in 200 cycles of traffic", s, start[0][s], data));
        reg_read(TOP, BOUNCE + s, data);
        if (data - start[1][s] > 32'd4095)
          fail($sformatf("BOUNCE[%0d] went from %h to %h in 200 cycles of traffic", s, start[1][s], data));
        reg_write(s, ARB, ARB_RESET);
      end
    end
    for (int s = 0; s < 8; s++) begin
      agents.inject_count[s] = 0;
      agents.eject_count[s] = 0;
    end
    reg_write(TOP, COUNT_CTRL, 3);
  endtask

  // DECAY WHILE IDLE
  // A few entries are followed after heavy traffic with a decay shift of 7.
  // Between two reads an entry must never rise, and must lose one every 128
  // cycles, with one step of slack for the time of each read and one tick
  // of 16 cycles for the first loss.
  task automatic check_decay();
    localparam int PERIOD = 128;
    int follow [4][2] = '{'{4, EST + 10}, '{0, EST + 15}, '{2, EST + 0}, '{6, EST + 7}};
    int value [4];
    longint read_start [4];
    longint read_end [4];
    longint idle_start;
    longint start;
    logic [31:0] data;
    int highest;
    int most;
    int least;

    for (int s = 0; s < 8; s++)
      reg_write(s, FILTER, 32'h70);
    traffic_uniform(100, 100);
    wait_ring(400);
    drain(2000);
    idle_start = agents.cycle;

    highest = 0;
    for (int i = 0; i < 4; i++) begin
      read_start[i] = agents.cycle;
      reg_read(follow[i][0], follow[i][1], data);
      read_end[i] = agents.cycle;
      value[i] = data[3:0];
      if (value[i] > highest)
        highest = value[i];
    end
    note($sformatf("followed entries after the traffic: %0d %0d %0d %0d", value[0], value[1], value[2], value[3]));
    if (highest < 8)
      fail($sformatf("no followed estimate reached 8 after the traffic (highest %0d)", highest));

    while (agents.cycle < idle_start + 16 * PERIOD + 64) begin
      for (int i = 0; i < 4; i++) begin
        start = agents.cycle;
        reg_read(follow[i][0], follow[i][1], data);
        most = (agents.cycle - read_start[i]) / PERIOD + 1;
        least = (start - read_end[i] - 16) / PERIOD;
        if (least > value[i])
          least = value[i];
        if (least < 0)
          least = 0;
        if (data[3:0] > value[i])
          fail($sformatf("idle estimate word %h of stop %0d rose from %0d to %0d", follow[i][1], follow[i][0], value[i], data[3:0]));
        else if (value[i] - data[3:0] > most || value[i] - data[3:0] < least)
          fail($sformatf("idle estimate word %h of stop %0d fell from %0d to %0d in %0d cycles", follow[i][1], follow[i][0],
                         value[i], data[3:0], agents.cycle - read_start[i]));
        value[i] = data[3:0];
        read_start[i] = start;
        read_end[i] = agents.cycle;
      end
    end

    for (int s = 0; s < 8; s += 4)
      for (int i = 0; i < 16; i++)
        reg_expect(s, EST + i, 0, $sformatf("EST %0d of stop %0d long after the traffic", i, s));
    for (int s = 0; s < 8; s++)
      reg_write(s, FILTER, FILTER_RESET);
  endtask

  task automatic test_regport();
    int unsigned counters [8];
    logic [31:0] data;
    logic [31:0] value;
    int latency;
    int short_latency;
    int s;
    start_up();

    // reset values
    for (s = 0; s < 8; s++) begin
      expect_config(s);
      reg_expect(s, STATUS, 0, "STATUS");
      for (int i = 0; i < 16; i++)
        reg_expect(s, EST + i, 0, "EST");
    end
    for (int i = 0; i < 32; i++)
      reg_expect(TOP, i, 0, "counter");
    reg_expect(TOP, COUNT_CTRL, 1, "COUNT_CTRL");

    // Traffic in one direction never fills a slot of the other, so every
    // estimate of the other direction must stay at zero. The longest decay
    // keeps a wrong entry visible while the tables are read.
    for (int way = 0; way < 2; way++) begin
      for (s = 0; s < 8; s++) begin
        reg_write(s, ARB, 32'h201);
        reg_write(s, FILTER, 32'hF2);
      end
      agents.traffic_off();
      for (s = 0; s < 8; s++) begin
        agents.dest_mask[s] = way == 0 ? 8'd1 << ((s + 1) % 8) | 8'd1 << ((s + 2) % 8)
                                       : 8'd1 << ((s + 7) % 8) | 8'd1 << ((s + 6) % 8);
        agents.generate_on[s] = 1;
      end
      wait_ring(300);
      drain(2000);
      for (s = 0; s < 8; s++)
        for (int t = 0; t < 8; t++)
          reg_expect(s, EST + 2*t + (1 - way), 0, $sformatf("%s estimate of stop %0d after %s traffic alone",
                     way == 0 ? "counterclockwise" : "clockwise", t, way == 0 ? "clockwise" : "counterclockwise"));
      for (s = 0; s < 8; s++) begin
        reg_write(s, FILTER, 32'h00);
        reg_write(s, FILTER, FILTER_RESET);
        reg_write(s, ARB, ARB_RESET);
      end
    end

    // read-write fields, read-only words and unused words
    for (s = 0; s < 8; s++) begin
      value = $urandom;
      reg_write(s, ARB, 32'hFFFF_FFFF);
      reg_write(s, FILTER, 32'hFFFF_FFFF);
      reg_write(s, CLASSMAP, 32'hFFFF_FFFF);
      reg_write(s, STARVE, 32'hFFFF_FFFF);
      reg_write(s, ID, 32'hFFFF_FFFF);
      reg_write(s, STATUS, 32'hFFFF_FFFF);
      reg_write(s, EST + s, 32'hFFFF_FFFF);
      expect_config(s);
      reg_expect(s, STATUS, 0, "STATUS");
      reg_expect(s, EST + s, 0, "EST after a write");
      reg_write(s, ARB, value);
      reg_write(s, FILTER, ~value);
      reg_write(s, CLASSMAP, value >> 4);
      reg_write(s, STARVE, 0);
      expect_config(s);
      reg_write(s, STARVE, value >> 8);
      reg_expect(s, STARVE, config_shadow[s][STARVE], "STARVE");
      for (int w = 0; w < 2; w++) begin
        int word;
        word = w == 0 ? 8'h06 + s : 8'h20 + s * 29;
        reg_write(s, word, 32'hFFFF_FFFF);
        reg_expect(s, word, 0, "unused stop word");
      end
      reg_write(s, ARB, ARB_RESET);
      reg_write(s, FILTER, FILTER_RESET);
      reg_write(s, CLASSMAP, CLASSMAP_RESET);
      reg_write(s, STARVE, STARVE_RESET);
    end
    reg_write(0, 8'h0F, 32'h5555_5555);
    reg_expect(0, 8'h0F, 0, "unused stop word");
    reg_write(7, 8'hFF, 32'hAAAA_AAAA);
    reg_expect(7, 8'hFF, 0, "unused stop word");
    reg_write(TOP, 8'h21, 32'hFFFF_FFFF);
    reg_expect(TOP, 8'h21, 0, "unused top word");
    reg_write(TOP, 8'hFF, 32'hFFFF_FFFF);
    reg_expect(TOP, 8'hFF, 0, "unused top word");
    for (int unit = 9; unit < 16; unit++) begin
      reg_write(unit, unit * 17, 32'hFFFF_FFFF);
      reg_expect(unit, unit * 17, 0, "unit above 8");
    end

    // counters load, hold while disabled, clear and count
    for (int i = 0; i < 32; i++)
      reg_write(TOP, i, 32'h0100_0000 * i + 32'h0001_0203 * (i + 1));
    for (int i = 0; i < 32; i++)
      reg_expect(TOP, i, 32'h0100_0000 * i + 32'h0001_0203 * (i + 1), "loaded counter");
    reg_write(TOP, COUNT_CTRL, 0);
    reg_expect(TOP, COUNT_CTRL, 0, "COUNT_CTRL");
    agents.count_enable = 0;
    traffic_uniform(50, 100);
    wait_ring(200);
    drain(2000);
    for (int i = 0; i < 16; i++)
      reg_expect(TOP, i, 32'h0100_0000 * i + 32'h0001_0203 * (i + 1), "counter while disabled");
    reg_write(TOP, COUNT_CTRL, 3);
    reg_expect(TOP, COUNT_CTRL, 1, "COUNT_CTRL");
    for (int i = 0; i < 32; i++)
      reg_expect(TOP, i, 0, "cleared counter");
    agents.count_enable = 1;
    for (s = 0; s < 8; s++) begin
      agents.inject_count[s] = 0;
      agents.eject_count[s] = 0;
    end
    traffic_uniform(60, 80);
    wait_ring(300);
    drain(2000);
    check_traffic_counters();
    reg_write(TOP, INJECT + 2, 32'hFFFF_FFFF);
    agents.inject_count[2] = 32'hFFFF_FFFF;
    agents.send(2, 3, 0);
    agents.send(2, 5, 2);
    wait_ring(10);
    drain(500);
    reg_expect(TOP, INJECT + 2, 1, "INJECT[2] after wrapping");
    reg_write(TOP, COUNT_CTRL, 2);
    reg_expect(TOP, COUNT_CTRL, 0, "COUNT_CTRL");
    reg_expect(TOP, INJECT + 2, 0, "INJECT[2] after a clear");
    reg_write(TOP, COUNT_CTRL, 1);
    for (s = 0; s < 8; s++) begin
      agents.inject_count[s] = 0;
      agents.eject_count[s] = 0;
    end
    counters_near_carry();

    // self-destination flits
    for (s = 0; s < 8; s++)
      agents.send(s, s, s % 4);
    wait_ring(30);
    drain(500);
    for (s = 0; s < 8; s++)
      reg_expect(s, STATUS, 1, "STATUS after a self-destination flit");
    reg_write(3, STATUS, 0);
    reg_expect(3, STATUS, 1, "STATUS after writing 0");
    for (s = 0; s < 8; s++) begin
      reg_write(s, STATUS, 1);
      reg_expect(s, STATUS, 0, "STATUS after writing 1");
    end
    check_traffic_counters();

    // class map
    for (s = 0; s < 8; s++)
      reg_write(s, CLASSMAP, (s * 5 + 3) & 4'hF);
    traffic_uniform(60, 90);
    wait_ring(300);
    drain(2000);
    for (s = 0; s < 8; s++)
      reg_write(s, CLASSMAP, CLASSMAP_RESET);

    // With both weights zero every direction ties, so odd sources go
    // counterclockwise and even ones clockwise, the long way to these stops.
    measure(1, 2, 0, short_latency);
    reg_write(1, ARB, 0);
    measure(1, 2, 0, latency);
    if (latency < short_latency + 8)
      fail($sformatf("flit 1->2 took %0d cycles with zero weights, %0d the short way", latency, short_latency));
    reg_write(1, ARB, ARB_RESET);
    measure(2, 1, 0, short_latency);
    reg_write(2, ARB, 0);
    measure(2, 1, 0, latency);
    if (latency < short_latency + 8)
      fail($sformatf("flit 2->1 took %0d cycles with zero weights, %0d the short way", latency, short_latency));
    reg_write(2, ARB, ARB_RESET);
    measure(2, 1, 1, latency);
    if (latency > 7)
      fail($sformatf("flit 2->1 took %0d cycles after ARB was restored", latency));

    // A long decay holds what stop 0 learnt about stop 7, and a short one
    // clears it.
    reg_write(0, FILTER, 32'hF2);
    agents.traffic_off();
    agents.dest_mask[7] = 8'b0000_0110;
    agents.dest_mask[6] = 8'b0000_0110;
    agents.generate_on[6] = 1;
    agents.generate_on[7] = 1;
    wait_ring(300);
    drain(2000);
    wait_ring(200);
    reg_read(0, EST + 14, data);
    note($sformatf("stop 0 estimate of stop 7 clockwise 200 cycles after the burst: %0d", data[3:0]));
    if (data[3:0] == 0)
      fail("stop 0 lost its estimate of stop 7 with a decay shift of 15");
    reg_write(0, FILTER, 32'h02);
    wait_ring(60);
    reg_expect(0, EST + 14, 0, "EST of stop 7 at stop 0 with a decay shift of 0");
    reg_write(0, FILTER, FILTER_RESET);

    check_decay();
    check_traffic_counters();
  endtask

  // RESET LENGTHS
  // The interface's minimum low times. +ring_reset_ns and +reg_reset_ns
  // shorten them to show what a pulse below the minimum breaks.
  real ring_reset_ns = 32.0;
  real reg_reset_ns = 40.0;

  task automatic read_reset_lengths();
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset_ns))
      ring_reset_ns = 32.0;
    if (!$value$plusargs("reg_reset_ns=%f", reg_reset_ns))
      reg_reset_ns = 40.0;
    note($sformatf("rst_ring_n held low %0.3f ns, rst_reg_n %0.3f ns", ring_reset_ns, reg_reset_ns));
  endtask

  // A reset sweep moves the fall by three quarters of a clk_ring cycle each
  // step, so the fall lands in every ring cycle of a register access and at
  // four points within the cycle. 56 steps span 39.6 ns, from rp_req rising
  // until past the end of a stop register's handshake.
  localparam int SWEEP_STEPS = 56;

  function automatic real sweep_offset(input int step);
    return step * 0.75 * ring_period_ns;
  endfunction

  // RING RESET ALONE
  // Outcome of an access that a ring reset met, from the time of rp_ack
  // against the reset.
  typedef enum int {BEFORE, EARLY, AFTER, BROKEN} outcome_t;

  task automatic ring_reset_during_access(input bit we, input int unit, input int word, input logic [31:0] wdata,
                                          input int delay, input real offset_ns, input real length_ns,
                                          output logic [31:0] rdata, output outcome_t outcome);
    realtime fall_time;
    realtime rise_time;
    realtime grace;
    bit ok;
    fork
      regs.access(we, {unit[3:0], word[7:0]}, wdata, rdata, ok);
      begin
        wait (rp_req === 1'b1);
        repeat (delay) @(posedge clk_reg);
        #(offset_ns);
        fall_time = $realtime;
        rst_ring_n = 1'b0;
        #(length_ns);
        rst_ring_n = 1'b1;
        rise_time = $realtime;
      end
    join
    // The ring side is in reset within 4 ring edges, and its acknowledge
    // then needs a few register-port cycles to reach rp_ack.
    grace = 4 * ring_period_ns + 21.0;
    if (!ok) begin
      fail("access met by a ring reset did not complete");
      outcome = BROKEN;
    end else if (regs.ack_time < fall_time)
      outcome = BEFORE;
    else if (regs.ack_time < fall_time + grace)
      outcome = EARLY;
    else if (regs.ack_time <= rise_time) begin
      fail($sformatf("rp_ack rose %0.1f ns into a %0.1f ns ring reset", regs.ack_time - fall_time, length_ns));
      outcome = BROKEN;
    end else
      outcome = AFTER;
  endtask

  // Every stop register and counter takes a random value before traffic
  // starts, with the counters stopped so they keep it. Bit 31 of each counter
  // is set, which no count since the reset can reach.
  task automatic randomize_registers();
    for (int s = 0; s < 8; s++) begin
      reg_write(s, ARB, $urandom);
      reg_write(s, FILTER, $urandom);
      reg_write(s, CLASSMAP, $urandom);
      reg_write(s, STARVE, $urandom);
    end
    reg_write(TOP, COUNT_CTRL, 0);
    agents.count_enable = 0;
    for (int word = 0; word < 32; word++)
      reg_write(TOP, word, $urandom | 32'h8000_0000);
  endtask

  task automatic expect_registers_reset();
    logic [31:0] data;
    for (int s = 0; s < 8; s++)
      expect_config(s);
    reg_expect(TOP, COUNT_CTRL, 1, "COUNT_CTRL after a ring reset");
    for (int word = 0; word < 32; word++) begin
      reg_read(TOP, word, data);
      if (data[31] || (word < 8 && data > agents.inject_count[word]))
        fail($sformatf("top counter word %h read %h after a ring reset", word, data));
    end
  endtask

  // The agents stop offering flits while the ring is full of traffic, so
  // that the reset falls with the stops' outgoing slots full in the cycles
  // before it and no flit enters the ring after it. The fall follows within
  // a few cycles of the last flit taken.
  task automatic stop_injection_in_traffic();
    int waited;
    for (int s = 0; s < 8; s++)
      agents.generate_on[s] = 0;
    waited = 0;
    while (agents.ag_inj_valid !== 8'h00 && waited < 30) begin
      @(posedge clk_ring);
      waited++;
    end
    if (agents.ag_inj_valid !== 8'h00)
      fail($sformatf("ag_inj_valid %b still high 30 cycles after the agents stopped offering flits", agents.ag_inj_valid));
    note($sformatf("agents idle %0d cycles before the ring reset, %0d flits in the block", waited, agents.outstanding));
  endtask

  // A ring reset clears every stop's estimates, the occupancy that counts
  // the last 15 cycles included, and a stop's outgoing slot has not been
  // full since. With no flit in the ring since the reset, every entry of
  // every stop, its own occupancy included, must read 0 however full the
  // slots were before it.
  task automatic expect_estimates_reset();
    logic [31:0] data;
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 16; i++) begin
        reg_read(s, EST + i, data);
        if (data[3:0] != 0)
          fail($sformatf("stop %0d EST word %h read %0d after a ring reset with no flit since",
                         s, EST + i, data[3:0]));
      end
  endtask

  // A write acknowledged before the ring side left reset is wiped by the
  // reset and must not be performed again. One acknowledged after the reset
  // was held and is performed once.
  task automatic expect_held_write(input int s, input logic [31:0] written, input outcome_t outcome);
    logic [31:0] data;
    reg_read(s, ARB, data);
    if (outcome == AFTER && data[11:0] != written[11:0])
      fail($sformatf("ARB %h after a write held across a ring reset, expected %h", data[11:0], written[11:0]));
    if ((outcome == BEFORE || outcome == EARLY) && data[11:0] != ARB_RESET[11:0])
      fail($sformatf("ARB %h after a ring reset that followed the acknowledge of a write of %h, so the write ran again",
                     data[11:0], written[11:0]));
    config_shadow[s][ARB] = data & 32'hFFF;
  endtask

  task automatic test_reset_ring();
    int outcomes [4] = '{0, 0, 0, 0};
    logic [31:0] data;
    logic [31:0] written;
    outcome_t outcome;
    int s;
    read_reset_lengths();
    start_up();
    randomize_registers();
    traffic_uniform(70, 85);
    for (s = 0; s < 8; s++)
      agents.self_percent[s] = 2;

    // mid-traffic, at the minimum length, with an access in the first cycle after
    for (int i = 0; i < 3; i++) begin
      reg_write(i + 2, ARB, 32'h3A5);
      wait_ring($urandom_range(350, 150));
      if (i == 0)
        stop_injection_in_traffic();
      #($urandom_range(900, 0) / 1000.0);
      rst_ring_n = 1'b0;
      #(ring_reset_ns);
      rst_ring_n = 1'b1;
      reg_expect(i + 2, ID, 32'h3C0 | (i + 2), "ID in the first cycle after a ring reset");
      reg_expect(i + 2, ARB, ARB_RESET, "ARB after a ring reset");
      if (i == 0) begin
        expect_registers_reset();
        expect_estimates_reset();
        traffic_uniform(70, 85);
        for (s = 0; s < 8; s++)
          agents.self_percent[s] = 2;
      end
    end

    // mid-handshake, at each register-port cycle of the access
    for (int k = 0; k < 8; k++) begin
      s = k;
      wait_ring($urandom_range(120, 40));
      if (k % 2 == 0) begin
        written = 32'h300 | (k << 4) | 2;
        reg_write(s, FILTER, 32'h31);
        ring_reset_during_access(1'b1, s, ARB, written, k, $urandom_range(4000, 0) / 1000.0,
                                 k == 4 ? 200.0 : ring_reset_ns, data, outcome);
        expect_held_write(s, written, outcome);
        reg_expect(s, FILTER, FILTER_RESET, "FILTER after a ring reset");
      end else begin
        reg_write(s, FILTER, 32'h31);
        ring_reset_during_access(1'b0, s, FILTER, 0, k, $urandom_range(4000, 0) / 1000.0,
                                 k == 5 ? 200.0 : ring_reset_ns, data, outcome);
        if (outcome == AFTER && data[7:0] != FILTER_RESET)
          fail($sformatf("FILTER read %h across a ring reset, expected the reset value", data[7:0]));
        if (outcome == BEFORE && data[7:0] != 8'h31)
          fail($sformatf("FILTER read %h before a ring reset, expected 31", data[7:0]));
        if (outcome == EARLY && data[7:0] != 8'h31 && data[7:0] != FILTER_RESET)
          fail($sformatf("FILTER read %h as a ring reset began", data[7:0]));
      end
      note($sformatf("ring reset met an access at cycle %0d: %s", k, outcome.name()));
    end

    // sweep over a stop register write, with the write read back first after
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      s = step % 8;
      written = 32'h500 | step;
      wait_ring($urandom_range(40, 10));
      ring_reset_during_access(1'b1, s, ARB, written, 0, sweep_offset(step), ring_reset_ns, data, outcome);
      expect_held_write(s, written, outcome);
      outcomes[outcome]++;
    end
    note($sformatf("ring reset sweep: %0d before the access, %0d while it ended, %0d held, %0d broken",
                   outcomes[BEFORE], outcomes[EARLY], outcomes[AFTER], outcomes[BROKEN]));

    drain(3000);
    for (s = 0; s < 8; s++)
      expect_config(s);
    check_traffic_counters();
  endtask

  // REGISTER-PORT RESET ALONE
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] written;
    bit ok;
    int s;
    read_reset_lengths();
    start_up();
    traffic_uniform(70, 90);

    for (int k = 0; k < 9; k++) begin
      s = k % 8;
      old = config_shadow[s][ARB];
      written = {20'h0, 4'(k % 3), 4'(k % 5), 4'(1 + k % 4)};
      wait_ring($urandom_range(60, 20));
      fork
        if (k == 8)
          #20.0;
        else if (k % 3 == 1)
          regs.access(1'b0, {4'(s), 8'(ID)}, 0, data, ok);
        else
          regs.access(1'b1, {4'(s), 8'(ARB)}, written, data, ok);
        begin
          if (k < 8) begin
            wait (rp_req === 1'b1);
            repeat (k % 7) @(posedge clk_reg);
          end
          #($urandom_range(4500, 200) / 1000.0);
          rst_reg_n = 1'b0;
          #(reg_reset_ns);
          rst_reg_n = 1'b1;
        end
      join

      // first cycle after the reset, a read that the abandoned access cannot answer
      reg_expect(s, ID, 32'h3C0 | s, "ID in the first access after a register-port reset");
      reg_read(s, ARB, data);
      if (k % 3 != 1 && k < 8 && data[11:0] != old[11:0] && data[11:0] != written[11:0])
        fail($sformatf("ARB %h after an abandoned write of %h over %h", data[11:0], written[11:0], old[11:0]));
      if ((k % 3 == 1 || k == 8) && data[11:0] != old[11:0])
        fail($sformatf("ARB %h changed by a register-port reset, expected %h", data[11:0], old[11:0]));
      reg_write(s, ARB, written);
      reg_expect(s, ARB, written, "ARB written after a register-port reset");
      reg_expect(s, ID, 32'h3C0 | s, "ID");
    end

    drain(3000);
    for (s = 0; s < 8; s++)
      reg_write(s, ARB, ARB_RESET);
    check_traffic_counters();
  endtask

  // BOTH RESETS TOGETHER
  // Each reset is held for its minimum length and falls in each ring cycle of
  // a write. On even steps both fall together and the ring reset ends first.
  // On odd steps the ring reset falls later and ends 20 ns after the
  // register-port reset, which is after the register port's own side has
  // left reset, so the first access after waits for the ring side.
  task automatic test_reset_both();
    logic [31:0] data;
    realtime ring_rise;
    real ring_later;
    bit ok;
    int s;
    read_reset_lengths();
    start_up();
    traffic_uniform(40, 90);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      s = step % 8;
      ring_later = step % 2 == 1 ? reg_reset_ns - ring_reset_ns + 20.0 : 0.0;
      if (ring_later < 0.0)
        ring_later = 0.0;
      reg_write(s, STARVE, 5);
      reg_write(s, FILTER, 32'h31);
      wait_ring($urandom_range(40, 10));
      ring_rise = 0;
      fork
        regs.access(1'b1, {4'(s), 8'(ARB)}, 32'h5A3, data, ok);
        begin
          wait (rp_req === 1'b1);
          #(sweep_offset(step));
          fork
            begin
              #(ring_later);
              rst_ring_n = 1'b0;
              #(ring_reset_ns);
              rst_ring_n = 1'b1;
              ring_rise = $realtime;
            end
          join_none
          rst_reg_n = 1'b0;
          #(reg_reset_ns);
          rst_reg_n = 1'b1;
        end
      join

      // first access after the register-port reset, which only the ring side out of reset answers
      reg_expect(s, ID, 32'h3C0 | s, "ID in the first access after both resets");
      if (ring_rise == 0 || regs.ack_time <= ring_rise)
        fail("rp_ack rose for a request raised after both resets before rst_ring_n rose");
      wait (rst_ring_n === 1'b1);
      reg_read(s, ARB, data);
      if (data[11:0] != ARB_RESET && data[11:0] != 12'h5A3)
        fail($sformatf("ARB %h after both resets met a write of 5A3", data[11:0]));
      config_shadow[s][ARB] = data & 32'hFFF;
      reg_expect(s, STARVE, STARVE_RESET, "STARVE after both resets");
      reg_expect(s, FILTER, FILTER_RESET, "FILTER after both resets");
      reg_expect(TOP, COUNT_CTRL, 1, "COUNT_CTRL after both resets");
    end

    drain(3000);
    check_traffic_counters();
  endtask

  // TEST MODE: PHASES, PHASE MARK, SHIFT AND THE CONTROLLER'S OWN SHIFT
  task automatic wait_for_phase_mark(input string when);
    int waited;
    int checks;
    waited = 0;
    while (!pt.aligned && waited < 48) begin
      @(posedge clk_test);
      waited++;
    end
    if (!pt.aligned) begin
      fail($sformatf("%s: scan_phase_mark did not toggle every fourth clk_test edge", when));
      return;
    end
    checks = pt.test_checks;
    repeat (120) @(posedge clk_test);
    if (pt.test_checks - checks < 20)
      fail($sformatf("%s: pass-through not checked on the shift phases", when));
  endtask

  task automatic shift_chains(input int edges);
    int phase;
    for (int e = 0; e < edges; e++) begin
      @(negedge clk_test);
      phase = pt.phase_now;
      for (int c = 0; c < 134; c++)
        if (phase < 0 || (c < 128 ? (c / 16) % 4 : 0) == phase)
          scan_in[c] = $urandom_range(1, 0);
    end
  endtask

  task automatic test_shift();
    start_up();
    wait_ring(40);

    // test mode, with the divider released at several offsets into clk_test
    @(negedge clk_test);
    agents.active = 0;
    pt.func_on = 0;
    test_mode = 1'b1;
    pt.test_on = 1;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_test);
      rst_ring_n = 1'b0;
      #32.0;
      repeat (i % 4) @(posedge clk_test);
      @(posedge clk_test);
      #(0.15 + 0.4 * i);
      rst_ring_n = 1'b1;
      wait_for_phase_mark($sformatf("divider released %0.2f ns after a clk_test edge", 0.15 + 0.4 * i));
    end

    // shift workload: random patterns into every chain on its own phase
    // The power window opens once 400 shift cycles have filled the longest
    // chain (376 flops) with random bits, so that the reset state shifting
    // out is not counted as the workload.
    @(negedge clk_test);
    scan_en = 4'hF;
    shift_chains(1600);
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    shift_chains(800);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    @(negedge clk_test);
    scan_en = 4'h0;
    wait_for_phase_mark("after the shift");

    // one phase shifting at a time
    for (int p = 0; p < 4; p++) begin
      @(negedge clk_test);
      scan_en = 4'b0001 << p;
      shift_chains(40);
    end
    @(negedge clk_test);
    scan_en = 4'h0;
    wait_for_phase_mark("after shifting each phase alone");

    // the controller's own chain, ending with 0s for the four phase enables
    @(negedge clk_test);
    scan_tcc_en = 1'b1;
    for (int e = 0; e < 48; e++) begin
      @(negedge clk_test);
      scan_tcc_in = e < 40 ? $urandom_range(1, 0) : 1'b0;
    end
    scan_tcc_en = 1'b0;
    wait_for_phase_mark("after the controller's own shift");

    // back to function
    @(negedge clk_test);
    pt.test_on = 0;
    test_mode = 1'b0;
    scan_in = '0;
    start_up();
    for (int i = 0; i < 24; i++)
      agents.send(i % 8, (i + 1 + i / 8) % 8, i % 4);
    drain(1000);
    expect_config(5);
    check_traffic_counters();
  endtask

  // RANDOM TRAFFIC WITH RANDOM REGISTER ACCESSES
  task automatic test_mixed();
    int unsigned last_count [32];
    logic [31:0] data;
    logic [31:0] value;
    longint segment_end;
    int s;
    int word;
    int unit;
    start_up();
    for (int i = 0; i < 32; i++)
      last_count[i] = 0;

    for (int segment = 0; segment < 8; segment++) begin
      agents.traffic_off();
      for (s = 0; s < 8; s++) begin
        agents.generate_on[s] = $urandom_range(99, 0) < 85;
        agents.rate[s] = $urandom_range(100, 20);
        agents.dest_mask[s] = $urandom_range(255, 1);
        agents.dest_mask[s][s] = 1'b0;
        if (agents.dest_mask[s] == 0)
          agents.dest_mask[s] = ~(8'd1 << s);
        agents.self_percent[s] = $urandom_range(99, 0) < 30 ? 3 : 0;
        agents.ready_percent[s] = $urandom_range(99, 0) < 30 ? $urandom_range(90, 30) : 100;
        agents.fixed_kind[s] = $urandom_range(99, 0) < 20 ? $urandom_range(3, 0) : -1;
      end

      segment_end = agents.cycle + 400;
      while (agents.cycle < segment_end) begin
        s = $urandom_range(7, 0);
        case ($urandom_range(5, 0))
          0: expect_config(s);
          1: begin
            value = $urandom;
            reg_write(s, ARB, value);
            reg_write(s, STARVE, value >> 16);
          end
          2: reg_write(s, FILTER, $urandom);
          3: begin
            word = $urandom_range(31, 0);
            reg_read(TOP, word, data);
            if (data < last_count[word])
              fail($sformatf("top counter word %h went back from %0d to %0d", word, last_count[word], data));
            if (word < 8 && data > agents.inject_count[word])
              fail($sformatf("INJECT[%0d] %0d ahead of the %0d flits accepted", word, data, agents.inject_count[word]));
            if (word >= 8 && word < 16 && data > agents.eject_count[word - 8] + 1)
              fail($sformatf("EJECT[%0d] %0d ahead of the %0d flits taken", word - 8, data, agents.eject_count[word - 8]));
            last_count[word] = data;
          end
          4: begin
            reg_read(s, STATUS, data);
            if (data[0] && agents.self_accepted[s] == self_at_clear[s])
              fail($sformatf("STATUS.self_dest set at stop %0d with no self-destination flit", s));
          end
          default: begin
            reg_read(s, EST + $urandom_range(15, 0), data);
            if (data[31:4] != 0)
              fail($sformatf("EST read %h, wider than 4 bits", data));
          end
        endcase
      end

      // quiet point: class maps, status and the counter enable change here
      drain(3000);
      s = $urandom_range(7, 0);
      reg_write(s, CLASSMAP, $urandom);
      unit = $urandom_range(7, 0);
      reg_read(unit, STATUS, data);
      if (data[0] != (agents.self_accepted[unit] != self_at_clear[unit]))
        fail($sformatf("STATUS.self_dest %0d at stop %0d after %0d self-destination flits", data[0], unit,
                       agents.self_accepted[unit] - self_at_clear[unit]));
      reg_write(unit, STATUS, 1);
      self_at_clear[unit] = agents.self_accepted[unit];
      if (segment == 3) begin
        reg_write(TOP, COUNT_CTRL, 0);
        agents.count_enable = 0;
      end
      if (segment == 4) begin
        reg_write(TOP, COUNT_CTRL, 1);
        agents.count_enable = 1;
      end
    end

    check_traffic_counters();
    for (s = 0; s < 8; s++)
      expect_config(s);
  endtask

  // RUN SELECTION
  // Each run has a process of its own. The simulator's C++ build took half
  // an hour over one process that called every run, because every task is
  // inlined into the process that calls it.
  bit selected;

  initial begin
    int seed;
    reset_shadows();
    if (!$value$plusargs("test=%s", test))
      test = "sustained";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    agents.skew_ns = 0.25 * ring_period_ns;
    pt.skew_ns = 0.25 * ring_period_ns;
    #0.1;
    agents.skew_ns = 0.25 * ring_period_ns;
    pt.skew_ns = 0.25 * ring_period_ns;
    if (!(test inside {"sustained", "latency", "reorder", "stall", "starve", "regport", "reset_ring", "reset_reg", "reset_both", "shift", "mixed"})) begin
      fail($sformatf("no test named %s", test));
      finish_run();
    end
    selected = 1;
  end

  initial begin
    wait (selected);
    if (test == "sustained") begin
      test_sustained();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "reorder") begin
      test_reorder();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "starve") begin
      test_starve();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "regport") begin
      test_regport();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_ring") begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "shift") begin
      test_shift();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

endmodule
