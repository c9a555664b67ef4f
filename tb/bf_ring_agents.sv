`timescale 1ns/1ps

module bf_ring_agents (
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  output logic [7:0]    ag_inj_valid,
  input  logic [7:0]    ag_inj_ready,
  output logic [23:0]   ag_inj_dest,
  output logic [15:0]   ag_inj_type,
  output logic [1023:0] ag_inj_payload,
  input  logic [7:0]    ag_ej_valid,
  output logic [7:0]    ag_ej_ready,
  input  logic [23:0]   ag_ej_src,
  input  logic [7:0]    ag_ej_class,
  input  logic [1023:0] ag_ej_payload
);

  typedef struct packed {
    logic [127:0] payload;
    logic [31:0]  accepted;              // edge of the transfer
    logic [1:0]   kind;
    logic         cls;
  } flit_t;

  typedef struct packed {
    logic [2:0] dest;
    logic [1:0] kind;
  } order_t;

  // CONTROL
  real         skew_ns = 0.2;
  bit          active = 1'b0;            // drive and check the agent ports
  bit          generate_on [8];
  int          rate [8];                 // percent of cycles that offer a new flit
  logic [7:0]  dest_mask [8];
  int          self_percent [8];
  int          dest_budget [8][8];       // flits still allowed to a destination, -1 for any number
  int          ready_percent [8];
  int          fixed_kind [8];           // -1 for random types
  logic [3:0]  classmap [8];
  order_t      pending [8][$];

  // RESULTS
  int          errors = 0;
  longint      edges = 0;
  longint      cycle = 0;
  int unsigned inject_count [8];         // model of the INJECT counters
  int unsigned eject_count [8];
  bit          count_enable = 1'b1;
  int          window_accepted [8];
  int          window_delivered [64];
  int          delivered [64];           // index source * 8 + destination
  int          last_latency [64];
  int          max_latency [64];
  int          self_accepted [8];
  int          outstanding = 0;
  int          total_accepted = 0;
  int          total_delivered = 0;

  flit_t       board [64][$];

  // SAMPLED OUTPUTS
  logic [7:0]    prev_ready;
  logic [7:0]    prev_ej_valid;
  logic [23:0]   prev_ej_src;
  logic [7:0]    prev_ej_class;
  logic [1023:0] prev_ej_payload;
  longint        presented [8];

  // RING RESET TRACKING
  bit          in_reset = 1'b0;
  bit          rise_watch = 1'b0;
  longint      fall_edge = 0;
  longint      rise_edge = 0;
  logic [7:0]  ready_seen = '0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, what);
  endtask

  function automatic int pick_destination(int s);
    int choices [8];
    int count;
    int d;
    count = 0;
    if (self_percent[s] > 0 && $urandom_range(99, 0) < self_percent[s])
      return s;
    for (int t = 0; t < 8; t++)
      if (t != s && dest_mask[s][t] && dest_budget[s][t] != 0) begin
        choices[count] = t;
        count++;
      end
    if (count == 0)
      return -1;
    d = choices[$urandom_range(count - 1, 0)];
    if (dest_budget[s][d] > 0)
      dest_budget[s][d]--;
    return d;
  endfunction

  task automatic send(input int s, input int d, input int kind);
    order_t order;
    order.dest = d[2:0];
    order.kind = kind[1:0];
    pending[s].push_back(order);
  endtask

  task automatic traffic_off();
    for (int s = 0; s < 8; s++) begin
      generate_on[s] = 0;
      rate[s] = 100;
      dest_mask[s] = ~(8'd1 << s);
      self_percent[s] = 0;
      ready_percent[s] = 100;
      fixed_kind[s] = -1;
      for (int d = 0; d < 8; d++)
        dest_budget[s][d] = -1;
    end
  endtask

  task automatic window_clear();
    for (int s = 0; s < 8; s++)
      window_accepted[s] = 0;
    for (int i = 0; i < 64; i++)
      window_delivered[i] = 0;
  endtask

  function automatic bit idle();
    if (outstanding != 0 || ag_inj_valid != 0)
      return 0;
    for (int s = 0; s < 8; s++)
      if (pending[s].size() != 0 || generate_on[s])
        return 0;
    return 1;
  endfunction

  // Every flit still in the block is lost at a ring reset, and the bench
  // counts start again with the counters. Flits taken in the edges before
  // the reset acts stay on the board until then, since a few of them can
  // still leave.
  task automatic forget_all();
    for (int i = 0; i < 64; i++)
      board[i].delete();
    outstanding = 0;
    for (int s = 0; s < 8; s++) begin
      inject_count[s] = 0;
      eject_count[s] = 0;
      self_accepted[s] = 0;
      classmap[s] = 4'hC;
    end
    count_enable = 1'b1;
  endtask

  // NEXT FLIT OF ONE AGENT
  task automatic next_flit(input int s);
    order_t order;
    int d;
    int kind;
    if (pending[s].size() != 0) begin
      order = pending[s].pop_front();
      d = order.dest;
      kind = order.kind;
    end else if (generate_on[s] && $urandom_range(99, 0) < rate[s]) begin
      d = pick_destination(s);
      if (d < 0) begin
        ag_inj_valid[s] = 1'b0;
        return;
      end
      kind = fixed_kind[s] >= 0 ? fixed_kind[s] : $urandom_range(3, 0);
    end else begin
      ag_inj_valid[s] = 1'b0;
      return;
    end
    ag_inj_valid[s] = 1'b1;
    ag_inj_dest[s*3 +: 3] = d[2:0];
    ag_inj_type[s*2 +: 2] = kind[1:0];
    ag_inj_payload[s*128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // ACCEPTED FLIT
  task automatic accept(input int s);
    flit_t flit;
    int d;
    d = ag_inj_dest[s*3 +: 3];
    if (count_enable)
      inject_count[s]++;
    window_accepted[s]++;
    total_accepted++;
    if (d == s) begin
      self_accepted[s]++;
      return;
    end
    flit.payload = ag_inj_payload[s*128 +: 128];
    flit.accepted = cycle[31:0];
    flit.kind = ag_inj_type[s*2 +: 2];
    flit.cls = classmap[s][flit.kind];
    board[s*8 + d].push_back(flit);
    outstanding++;
  endtask

  // EJECTED FLIT
  task automatic deliver(input int t);
    int src;
    logic cls;
    logic [127:0] payload;
    int flow;
    int first;
    int found;
    int latency;
    src = prev_ej_src[t*3 +: 3];
    cls = prev_ej_class[t];
    payload = prev_ej_payload[t*128 +: 128];
    flow = src * 8 + t;
    if (count_enable)
      eject_count[t]++;
    if (src == t) begin
      fail($sformatf("stop %0d ejected a flit with its own source, payload %h", t, payload));
      return;
    end
    first = -1;
    found = -1;
    for (int i = 0; i < board[flow].size(); i++) begin
      if (first < 0 && board[flow][i].cls == cls)
        first = i;
      if (found < 0 && board[flow][i].payload == payload)
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("stop %0d ejected a flit that was never accepted or was lost: src %0d class %0d payload %h",
                     t, src, cls, payload));
      return;
    end
    if (board[flow][found].cls != cls)
      fail($sformatf("flit %0d->%0d type %0d accepted at cycle %0d ejected with class %0d, expected %0d",
                     src, t, board[flow][found].kind, board[flow][found].accepted, cls, board[flow][found].cls));
    else if (found != first)
      fail($sformatf("flow %0d->%0d class %0d out of order: flit accepted at cycle %0d ejected before the one accepted at cycle %0d",
                     src, t, cls, board[flow][found].accepted, board[flow][first].accepted));
    latency = int'(presented[t]) - int'(board[flow][found].accepted);
    last_latency[flow] = latency;
    if (latency > max_latency[flow])
      max_latency[flow] = latency;
    delivered[flow]++;
    window_delivered[flow]++;
    total_delivered++;
    board[flow].delete(found);
    outstanding--;
  endtask

  // ONE CYCLE
  // Inputs are driven skew_ns after each rising edge, and outputs are sampled
  // there too. Every output is registered, so the values sampled after edge k
  // are the ones that the DUT presents at edge k+1.
  task automatic step();
    logic [7:0] took;
    logic [7:0] gave;
    cycle = edges;

    if (!active) begin
      ag_inj_valid = '0;
      ag_ej_ready = '1;
      prev_ready = '0;
      prev_ej_valid = '0;
      return;
    end

    // transfers at this edge
    for (int s = 0; s < 8; s++) begin
      took[s] = ag_inj_valid[s] & prev_ready[s];
      gave[s] = prev_ej_valid[s] & ag_ej_ready[s];
      if (took[s])
        accept(s);
      if (gave[s])
        deliver(s);
    end

    // output checks
    if ($isunknown(ag_inj_ready) || $isunknown(ag_ej_valid))
      fail($sformatf("unknown handshake outputs: ag_inj_ready %b ag_ej_valid %b", ag_inj_ready, ag_ej_valid));
    for (int s = 0; s < 8; s++) begin
      if (ag_ej_valid[s] === 1'b1 && ($isunknown(ag_ej_src[s*3 +: 3]) || $isunknown(ag_ej_class[s]) || $isunknown(ag_ej_payload[s*128 +: 128])))
        fail($sformatf("stop %0d presents a flit with unknown bits", s));
      if (prev_ej_valid[s] && !ag_ej_ready[s] && !in_reset) begin
        if (ag_ej_valid[s] !== 1'b1 || ag_ej_src[s*3 +: 3] !== prev_ej_src[s*3 +: 3] || ag_ej_class[s] !== prev_ej_class[s] ||
            ag_ej_payload[s*128 +: 128] !== prev_ej_payload[s*128 +: 128])
          fail($sformatf("stop %0d changed its eject outputs while stalled", s));
      end
      if (ag_ej_valid[s] === 1'b1 && (!prev_ej_valid[s] || gave[s]))
        presented[s] = cycle;
    end

    // ring reset windows
    if (in_reset && cycle >= fall_edge + 4) begin
      if (ag_inj_ready !== 8'h00)
        fail($sformatf("ag_inj_ready %b high %0d edges after rst_ring_n fell", ag_inj_ready, cycle - fall_edge));
      if (ag_ej_valid !== 8'h00)
        fail($sformatf("ag_ej_valid %b high %0d edges after rst_ring_n fell", ag_ej_valid, cycle - fall_edge));
    end
    if (rise_watch && cycle > rise_edge) begin
      ready_seen |= ag_inj_ready;
      if (cycle >= rise_edge + 8) begin
        if (ready_seen !== 8'hFF)
          fail($sformatf("ag_inj_ready %b still low 8 edges after rst_ring_n rose", ~ready_seen));
        rise_watch = 0;
      end
    end

    prev_ready = ag_inj_ready;
    prev_ej_valid = ag_ej_valid;
    prev_ej_src = ag_ej_src;
    prev_ej_class = ag_ej_class;
    prev_ej_payload = ag_ej_payload;

    // inputs for the next edge
    for (int s = 0; s < 8; s++) begin
      if (!ag_inj_valid[s] || took[s])
        next_flit(s);
      ag_ej_ready[s] = $urandom_range(99, 0) < ready_percent[s];
    end
  endtask

  initial begin
    ag_inj_valid = '0;
    ag_inj_dest = '0;
    ag_inj_type = '0;
    ag_inj_payload = '0;
    ag_ej_ready = '1;
    prev_ready = '0;
    prev_ej_valid = '0;
    prev_ej_src = '0;
    prev_ej_class = '0;
    prev_ej_payload = '0;
    for (int s = 0; s < 8; s++) begin
      classmap[s] = 4'hC;
      presented[s] = 0;
      inject_count[s] = 0;
      eject_count[s] = 0;
      window_accepted[s] = 0;
      self_accepted[s] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      delivered[i] = 0;
      last_latency[i] = 0;
      max_latency[i] = 0;
      window_delivered[i] = 0;
    end
    traffic_off();
  end

  initial forever begin
    @(posedge clk_ring);
    edges++;
  end

  initial forever begin
    @(posedge clk_ring);
    #(skew_ns);
    step();
  end

  always @(negedge rst_ring_n) begin
    if (active) begin
      in_reset = 1;
      fall_edge = edges;
      rise_watch = 0;
    end
  end

  always @(posedge rst_ring_n) begin
    in_reset = 0;
    rise_edge = edges;
    ready_seen = '0;
    rise_watch = active;
    forget_all();
  end

endmodule
