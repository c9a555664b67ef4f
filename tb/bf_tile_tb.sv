`timescale 1ns/1ps

module bf_tile_tb;

  // FIELDS OF THE RING PROTOCOL
  localparam int FLIT_W    = 152;
  localparam int MSG_W     = 15;
  localparam int CREDIT    = 1;
  localparam int REQUEST   = 2;
  localparam int GRANT     = 3;
  localparam int RETRY     = 4;
  localparam int SWITCH    = 5;
  localparam int ARB       = 8'h01;
  localparam int STARVE    = 8'h04;
  localparam int LIMIT     = 4;            // STARVE.limit in the reservation run
  localparam int LOCAL     = 0;

  // CLOCK AND RESET
  real  period_ns = 0.943;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    #0.5;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // DUT
  logic               cw_in_valid = 1'b0;
  logic [FLIT_W-1:0]  cw_in_flit = '0;
  logic [MSG_W-1:0]   cw_in_msg = '0;
  logic [3:0]         cw_in_rsv = '0;
  logic [3:0]         cw_in_mrsv = '0;
  logic               cw_out_valid;
  logic [FLIT_W-1:0]  cw_out_flit;
  logic [MSG_W-1:0]   cw_out_msg;
  logic [3:0]         cw_out_rsv;
  logic [3:0]         cw_out_mrsv;
  logic               ccw_in_valid = 1'b0;
  logic [FLIT_W-1:0]  ccw_in_flit = '0;
  logic [MSG_W-1:0]   ccw_in_msg = '0;
  logic [3:0]         ccw_in_rsv = '0;
  logic [3:0]         ccw_in_mrsv = '0;
  logic               ccw_out_valid;
  logic [FLIT_W-1:0]  ccw_out_flit;
  logic [MSG_W-1:0]   ccw_out_msg;
  logic [3:0]         ccw_out_rsv;
  logic [3:0]         ccw_out_mrsv;
  logic [255:0]       pt_in = '0;
  logic [255:0]       pt_out;
  logic               ag_inj_valid = 1'b0;
  logic               ag_inj_ready;
  logic [2:0]         ag_inj_dest = '0;
  logic [1:0]         ag_inj_type = '0;
  logic [127:0]       ag_inj_payload = '0;
  logic               ag_ej_valid;
  logic               ag_ej_ready = 1'b1;
  logic [2:0]         ag_ej_src;
  logic               ag_ej_class;
  logic [127:0]       ag_ej_payload;
  logic               cfg_valid = 1'b0;
  logic               cfg_we = 1'b0;
  logic [7:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic [31:0]        cfg_rdata;
  logic               ev_inject;
  logic               ev_eject;
  logic               ev_reverse;
  logic               ev_bounce_cw;
  logic               ev_bounce_ccw;
  logic [15:0]        scan_out;

  bf_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stop_id        (3'(LOCAL)),
    .cw_in_valid    (cw_in_valid),
    .cw_in_flit     (cw_in_flit),
    .cw_in_msg      (cw_in_msg),
    .cw_in_rsv      (cw_in_rsv),
    .cw_in_mrsv     (cw_in_mrsv),
    .cw_out_valid   (cw_out_valid),
    .cw_out_flit    (cw_out_flit),
    .cw_out_msg     (cw_out_msg),
    .cw_out_rsv     (cw_out_rsv),
    .cw_out_mrsv    (cw_out_mrsv),
    .ccw_in_valid   (ccw_in_valid),
    .ccw_in_flit    (ccw_in_flit),
    .ccw_in_msg     (ccw_in_msg),
    .ccw_in_rsv     (ccw_in_rsv),
    .ccw_in_mrsv    (ccw_in_mrsv),
    .ccw_out_valid  (ccw_out_valid),
    .ccw_out_flit   (ccw_out_flit),
    .ccw_out_msg    (ccw_out_msg),
    .ccw_out_rsv    (ccw_out_rsv),
    .ccw_out_mrsv   (ccw_out_mrsv),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .ag_inj_valid   (ag_inj_valid),
    .ag_inj_ready   (ag_inj_ready),
    .ag_inj_dest    (ag_inj_dest),
    .ag_inj_type    (ag_inj_type),
    .ag_inj_payload (ag_inj_payload),
    .ag_ej_valid    (ag_ej_valid),
    .ag_ej_ready    (ag_ej_ready),
    .ag_ej_src      (ag_ej_src),
    .ag_ej_class    (ag_ej_class),
    .ag_ej_payload  (ag_ej_payload),
    .cfg_valid      (cfg_valid),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .ev_inject      (ev_inject),
    .ev_eject       (ev_eject),
    .ev_reverse     (ev_reverse),
    .ev_bounce_cw   (ev_bounce_cw),
    .ev_bounce_ccw  (ev_bounce_ccw),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string  test = "";
  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, what);
  endtask

  task automatic note(input string what);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cycle, what);
  endtask

  // Inputs change and outputs are read at the falling edge. Every output
  // shows the slot and stage registers loaded at the rising edge before it.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  function automatic logic [MSG_W-1:0] message(input int kind, input int from, input int to, input int cls, input int value);
    return {kind[2:0], from[2:0], to[2:0], cls[0], value[4:0]};
  endfunction

  function automatic logic [FLIT_W-1:0] flit(input int dest, input int src, input int cls, input int seq,
                                             input logic [127:0] payload);
    return {8'h00, 4'h0, seq[4:0], cls[0], src[2:0], dest[2:0], payload};
  endfunction

  function automatic logic [127:0] random_payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // CONFIGURATION BUS
  task automatic cfg_write(input int word, input logic [31:0] data);
    next_cycle();
    cfg_valid = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = word[7:0];
    cfg_wdata = data;
    next_cycle();
    cfg_valid = 1'b0;
    cfg_we = 1'b0;
    repeat (4)
      next_cycle();
  endtask

  // One flit at the injection port, held until the transfer.
  task automatic inject(input int dest, input int kind, input logic [127:0] payload);
    next_cycle();
    ag_inj_valid = 1'b1;
    ag_inj_dest = dest[2:0];
    ag_inj_type = kind[1:0];
    ag_inj_payload = payload;
    while (ag_inj_ready !== 1'b1)
      next_cycle();
    next_cycle();
    ag_inj_valid = 1'b0;
  endtask

  // SLOTS DRIVEN INTO THE STOP
  // Passing data slots are full with flits for stop 3, and passing message
  // halves carry credit returns from stop 5 to stop 3, so the stop takes
  // neither half off.
  bit   feed_data [2] = '{0, 0};
  bit   feed_msg [2] = '{0, 0};
  int   passing = 0;

  task automatic drive_passing();
    passing++;
    cw_in_valid = feed_data[0];
    cw_in_flit = flit(3, 2, 0, passing, random_payload());
    cw_in_rsv = 4'h0;
    cw_in_msg = feed_msg[0] ? message(CREDIT, 5, 3, 0, 1) : '0;
    cw_in_mrsv = 4'h0;
    ccw_in_valid = feed_data[1];
    ccw_in_flit = flit(3, 4, 0, passing, random_payload());
    ccw_in_rsv = 4'h0;
    ccw_in_msg = feed_msg[1] ? message(CREDIT, 5, 3, 0, 1) : '0;
    ccw_in_mrsv = 4'h0;
  endtask

  function automatic string name(input int way);
    return way == 0 ? "clockwise" : "counterclockwise";
  endfunction

  // an empty data half with the given reservation, in place of the passing flit
  task automatic empty_slot(input int way, input logic [3:0] rsv);
    if (way == 0) begin
      cw_in_valid = 1'b0;
      cw_in_rsv = rsv;
    end else begin
      ccw_in_valid = 1'b0;
      ccw_in_rsv = rsv;
    end
  endtask

  function automatic logic out_valid(input int way);
    return way == 0 ? cw_out_valid : ccw_out_valid;
  endfunction

  function automatic logic [3:0] out_rsv(input int way);
    return way == 0 ? cw_out_rsv : ccw_out_rsv;
  endfunction

  function automatic logic marked(input int way);
    return way == 0 ? cw_out_rsv[3] : ccw_out_rsv[3];
  endfunction

  function automatic logic [2:0] holder(input int way);
    return way == 0 ? cw_out_rsv[2:0] : ccw_out_rsv[2:0];
  endfunction

  function automatic logic [3:0] out_mrsv(input int way);
    return way == 0 ? cw_out_mrsv : ccw_out_mrsv;
  endfunction

  function automatic logic [MSG_W-1:0] out_msg(input int way);
    return way == 0 ? cw_out_msg : ccw_out_msg;
  endfunction

  function automatic bit own_flit(input int way);
    logic [FLIT_W-1:0] value;
    value = way == 0 ? cw_out_flit : ccw_out_flit;
    return (way == 0 ? cw_out_valid : ccw_out_valid) === 1'b1 && value[133:131] == 3'(LOCAL);
  endfunction

  function automatic int own_seq(input int way);
    logic [FLIT_W-1:0] value;
    value = way == 0 ? cw_out_flit : ccw_out_flit;
    return value[139:135];
  endfunction

  // START AND FINISH
  task automatic start_up();
    feed_data = '{0, 0};
    feed_msg = '{0, 0};
    next_cycle();
    drive_passing();
    rst_n = 1'b0;
    repeat (12)
      next_cycle();
    rst_n = 1'b1;
    repeat (8)
      next_cycle();
  endtask

  task automatic finish_run();
    $display("SUMMARY test %s: %0d cycles", test, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #(20000.0);
    $display("ERROR watchdog: test %s still running", test);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // PASS-THROUGH STAGE
  // pt_out is pt_in one clk stage later, bit for bit.
  task automatic test_passthru();
    logic [255:0] previous;
    logic [255:0] word;
    int checks;
    start_up();
    checks = 0;
    for (int i = 0; i < 300; i++) begin
      for (int j = 0; j < 8; j++)
        word[j*32 +: 32] = $urandom;
      if (i >= 40 && i < 296)
        word = i % 2 == 0 ? 256'd1 << (i - 40) : ~(256'd1 << (i - 40));
      next_cycle();
      if (i > 0) begin
        if (pt_out !== previous)
          fail($sformatf("pt_out differs from pt_in of one cycle before in bits %h", pt_out ^ previous));
        checks++;
      end
      pt_in = word;
      previous = word;
    end
    note($sformatf("%0d pass-through cycles checked", checks));
  endtask

  // DATA RESERVATION
  // Flits for stop 1 go clockwise and flits for stop 7 counterclockwise
  // under hop weights alone. Every passing slot of that way is full, so the
  // first flit marks one after STARVE.limit cycles. An empty slot then takes that flit while the mark is still on
  // its way round, so the second flit must wait without a second mark until
  // the marked slot returns empty and takes it.
  task automatic data_reservation(input int way);
    int waited;
    int marks;
    feed_data = '{way == 0, way == 1};
    feed_msg = '{0, 0};
    for (int i = 0; i < 20; i++) begin
      next_cycle();
      drive_passing();
    end

    fork
      begin
        inject(way == 0 ? 1 : 7, 0, random_payload());
        inject(way == 0 ? 1 : 7, 0, random_payload());
      end
      begin
        waited = 0;
        marks = 0;
        while (marks == 0 && waited < LIMIT + 30) begin
          next_cycle();
          drive_passing();
          waited++;
          if (marked(way) === 1'b1) begin
            marks++;
            if (holder(way) !== 3'(LOCAL) || out_valid(way) !== 1'b1)
              fail($sformatf("%s mark %h on a slot with valid %b", name(way), out_rsv(way), out_valid(way)));
          end
          if (own_flit(way))
            fail({"a flit of this stop entered a full ", name(way), " slot"});
        end
      end
    join
    if (marks == 0)
      fail($sformatf("no %s slot marked %0d cycles after a flit had to wait", name(way), waited));
    else
      note($sformatf("%s slot marked %0d cycles after the first offer", name(way), waited));

    // an empty slot that stop 5 holds, then an empty unreserved one
    next_cycle();
    drive_passing();
    empty_slot(way, 4'b1101);
    next_cycle();
    drive_passing();
    empty_slot(way, 4'b0000);
    if (out_valid(way) !== 1'b0 || out_rsv(way) !== 4'b1101)
      fail($sformatf("an empty slot held by stop 5 left with valid %b and reservation %h", out_valid(way), out_rsv(way)));
    next_cycle();
    drive_passing();
    if (!own_flit(way) || own_seq(way) != 0)
      fail($sformatf("the first flit did not enter the empty unreserved slot (valid %b)", out_valid(way)));

    // the second flit waits, and the stop keeps its single mark
    for (int i = 0; i < LIMIT + 30; i++) begin
      next_cycle();
      drive_passing();
      if (marked(way) === 1'b1)
        fail($sformatf("a second %s mark %h while the first is still on its way round", name(way), out_rsv(way)));
      if (own_flit(way))
        fail({"a flit of this stop entered a full ", name(way), " slot"});
    end

    // the marked slot returns empty
    next_cycle();
    drive_passing();
    empty_slot(way, {1'b1, 3'(LOCAL)});
    next_cycle();
    drive_passing();
    if (!own_flit(way) || own_seq(way) != 1)
      fail($sformatf("the second flit did not enter its own marked slot (valid %b)", out_valid(way)));
    else if (marked(way) !== 1'b0)
      fail($sformatf("the mark stayed on the slot that its stop filled (%h)", out_rsv(way)));
    for (int i = 0; i < LIMIT + 10; i++) begin
      next_cycle();
      drive_passing();
      if (marked(way) === 1'b1)
        fail({"a ", name(way), " mark with nothing staged"});
    end
  endtask

  // MESSAGE RESERVATION
  // A flit from a neighbour is ejected, so a credit return for it waits for
  // a message half while every passing one is full. After STARVE.limit
  // cycles one passing slot must carry the stop's mark in mrsv, and the
  // credit return must enter that slot when it comes back empty.
  task automatic message_reservation(input int source);
    logic [127:0] payload;
    int waited;
    int way;
    bit taken;
    logic [MSG_W-1:0] sent;
    logic [3:0] mark;
    feed_data = '{0, 0};
    feed_msg = '{1, 1};
    for (int i = 0; i < 20; i++) begin
      next_cycle();
      drive_passing();
    end

    payload = random_payload();
    next_cycle();
    drive_passing();
    if (source == 1) begin
      ccw_in_valid = 1'b1;
      ccw_in_flit = flit(LOCAL, source, 0, 0, payload);
    end else begin
      cw_in_valid = 1'b1;
      cw_in_flit = flit(LOCAL, source, 0, 0, payload);
    end
    taken = 0;
    waited = 0;
    way = -1;
    while (way < 0 && waited < LIMIT + 40) begin
      next_cycle();
      drive_passing();
      waited++;
      if (ag_ej_valid === 1'b1 && ag_ej_ready) begin
        if (ag_ej_src !== 3'(source) || ag_ej_class !== 1'b0 || ag_ej_payload !== payload)
          fail($sformatf("ejected src %0d class %0d payload %h, expected the flit from stop %0d", ag_ej_src, ag_ej_class,
                         ag_ej_payload, source));
        taken = 1;
      end
      for (int d = 0; d < 2; d++) begin
        mark = out_mrsv(d);
        sent = out_msg(d);
        if (mark[3] === 1'b1) begin
          if (way >= 0 || mark[2:0] !== 3'(LOCAL))
            fail($sformatf("message mark %h on the %s stage", mark, name(d)));
          way = d;
        end
        if (sent[11:9] == 3'(LOCAL) && sent[14:12] != 0)
          fail("a message of this stop entered a full message half");
      end
    end
    if (!taken)
      fail($sformatf("the flit from stop %0d was never ejected", source));
    if (way < 0) begin
      fail($sformatf("no message half marked %0d cycles after a credit return had to wait", waited));
      return;
    end
    note($sformatf("%s message half marked %0d cycles after the flit from stop %0d arrived", name(way), waited, source));

    for (int i = 0; i < 6; i++) begin
      next_cycle();
      drive_passing();
      for (int d = 0; d < 2; d++) begin
        mark = out_mrsv(d);
        if (mark[3] === 1'b1)
          fail($sformatf("a second message mark %h while the first is on its way round", mark));
      end
    end

    next_cycle();
    drive_passing();
    if (way == 0) begin
      cw_in_msg = '0;
      cw_in_mrsv = {1'b1, 3'(LOCAL)};
    end else begin
      ccw_in_msg = '0;
      ccw_in_mrsv = {1'b1, 3'(LOCAL)};
    end
    next_cycle();
    drive_passing();
    sent = out_msg(way);
    mark = out_mrsv(way);
    if (sent[14:12] != 3'(CREDIT) || sent[11:9] != 3'(LOCAL) || sent[8:6] != 3'(source) || sent[4:0] != 5'd1)
      fail($sformatf("the marked message half came back empty and left with %h, expected one credit for stop %0d", sent, source));
    else if (mark[3] !== 1'b0)
      fail($sformatf("the message mark stayed on the half that its stop filled (%h)", mark));
  endtask

  task automatic test_reserve();
    start_up();
    cfg_write(ARB, 32'h001);
    cfg_write(STARVE, LIMIT);
    for (int way = 0; way < 2; way++)
      data_reservation(way);
    message_reservation(1);
    message_reservation(7);
  endtask

  // REVERSAL SEEN FROM THE SOURCE
  // With zero weights the flow to stop 7 goes clockwise by the tie rule.
  // Hop weights then make the other way cheaper, so the busy flow sends one
  // request clockwise. On the grant it must send exactly one switch message
  // counterclockwise with the next sequence number, and stage its next flit
  // that way.
  task automatic test_switch();
    int requests [2];
    int switches;
    bit seen;
    logic [MSG_W-1:0] value;
    start_up();
    cfg_write(ARB, 32'h000);
    repeat (10)
      next_cycle();

    fork
      inject(7, 0, random_payload());
      begin
        seen = 0;
        for (int i = 0; i < 12 && !seen; i++) begin
          next_cycle();
          seen = own_flit(0) && own_seq(0) == 0;
          if (own_flit(1))
            fail("with zero weights the flit 0->7 went counterclockwise");
        end
        if (!seen)
          fail("with zero weights the flit 0->7 did not leave clockwise");
      end
    join

    // Both classes share the destination's credits, so the class 1 flow
    // may ask as well.
    cfg_write(ARB, 32'h001);
    requests = '{0, 0};
    for (int i = 0; i < 60; i++) begin
      next_cycle();
      for (int d = 0; d < 2; d++) begin
        value = out_msg(d);
        if (value[14:12] == 3'(REQUEST) && value[11:9] == 3'(LOCAL)) begin
          requests[value[5]]++;
          if (d != 0 || value[8:6] != 3'd7)
            fail($sformatf("request %h on the %s stage, expected to stop 7 clockwise", value,
                           name(d)));
        end
      end
    end
    note($sformatf("reversal requests of flow 0->7 before an answer: class 0 %0d, class 1 %0d", requests[0], requests[1]));
    if (requests[0] != 1 || requests[1] > 1) begin
      fail($sformatf("flow 0->7 sent %0d and %0d reversal requests (class 0 and 1) without an answer, expected 1 and at most 1",
                     requests[0], requests[1]));
      return;
    end

    next_cycle();
    cw_in_msg = message(GRANT, 7, LOCAL, 0, 0);
    next_cycle();
    cw_in_msg = '0;
    switches = 0;
    for (int i = 0; i < 80; i++) begin
      next_cycle();
      for (int d = 0; d < 2; d++) begin
        value = out_msg(d);
        if (value[14:12] == 3'(SWITCH) && value[11:9] == 3'(LOCAL)) begin
          switches++;
          if (d != 1 || value[8:6] != 3'd7 || value[5] != 1'b0 || value[4:0] != 5'd1)
            fail($sformatf("switch message %h on the %s stage, expected to stop 7 class 0 value 1 counterclockwise", value,
                           name(d)));
        end
        if (value[14:12] == 3'(REQUEST) && value[11:9] == 3'(LOCAL))
          fail($sformatf("reversal request %h after the first requests", value));
      end
    end
    if (switches != 1)
      fail($sformatf("%0d switch messages after one grant, expected 1", switches));

    fork
      inject(7, 0, random_payload());
      begin
        seen = 0;
        for (int i = 0; i < 12 && !seen; i++) begin
          next_cycle();
          seen = own_flit(1) && own_seq(1) == 1;
          if (own_flit(0))
            fail("after the switch a flit 0->7 went clockwise");
        end
        if (!seen)
          fail("after the switch the flit 0->7 did not leave counterclockwise with sequence number 1");
      end
    join
  endtask

  // MESSAGE LANES
  // Credit returns and answers go to their stop the way with fewer cycles.
  // Stop 4 is 5 cycles away both ways, so stop 0 sends them clockwise by the
  // tie rule, and stop 5 is 4 cycles away counterclockwise.
  task automatic expect_lane(input int kind, input int to, input int value, input int way, input string what);
    logic [MSG_W-1:0] sent;
    int seen [2];
    seen = '{0, 0};
    for (int i = 0; i < 20; i++) begin
      next_cycle();
      drive_passing();
      for (int d = 0; d < 2; d++) begin
        sent = out_msg(d);
        if (sent[14:12] == 3'(kind) && sent[11:9] == 3'(LOCAL) && sent[8:6] == 3'(to)) begin
          seen[d]++;
          if (sent[4:0] != 5'(value))
            fail($sformatf("%s to stop %0d left with value %0d, expected %0d", what, to, sent[4:0], value));
        end
      end
    end
    if (seen[way] != 1 || seen[1 - way] != 0)
      fail($sformatf("%s to stop %0d left %0d times clockwise and %0d times counterclockwise, expected once %s", what, to,
                     seen[0], seen[1], name(way)));
    else
      note($sformatf("%s to stop %0d left %s", what, to, name(way)));
  endtask

  task automatic test_lanes();
    start_up();
    feed_data = '{0, 0};
    feed_msg = '{0, 0};

    // credit returns for ejected flits
    for (int source = 4; source <= 5; source++) begin
      next_cycle();
      drive_passing();
      cw_in_valid = 1'b1;
      cw_in_flit = flit(LOCAL, source, 0, 0, random_payload());
      expect_lane(CREDIT, source, 1, source == 4 ? 0 : 1, "a credit return");
    end

    // a grant, then a retry while the reversal credit is out
    next_cycle();
    drive_passing();
    cw_in_msg = message(REQUEST, 4, LOCAL, 0, 0);
    expect_lane(GRANT, 4, 0, 0, "a grant");
    next_cycle();
    drive_passing();
    cw_in_msg = message(REQUEST, 5, LOCAL, 1, 0);
    expect_lane(RETRY, 5, 0, 1, "a retry");
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "ports";
    case (test)
      "passthru": test_passthru();
      "reserve":  test_reserve();
      "switch":   test_switch();
      "lanes":    test_lanes();
      "ports": begin
        test_passthru();
        test_reserve();
        test_switch();
        test_lanes();
      end
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
