// Message lane endpoints of the stop: flow directions, reversal and credit returns.
module stop_message
  import bf_pkg::*;
#(
  parameter int CREDITS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [STOP_W-1:0]       local_id,

  // DIRECTION CHOICE
  input  logic [STOPS-1:0]        prefer_ccw,
  input  logic [STOPS-1:0]        cheaper_cw,
  input  logic [STOPS-1:0]        cheaper_ccw,

  // SOURCE SIDE
  input  logic [STOPS-1:0]        dest_idle,
  input  logic [15:0][SEQ_W-1:0]  flow_seq,
  output logic [15:0]             flow_ccw,  // [{dest, class}]
  output logic [15:0]             flow_hold,
  output logic [1:0]              credit_valid,
  output logic [1:0][STOP_W-1:0]  credit_dest,
  output logic [1:0][$clog2(CREDITS+1)-1:0] credit_count,

  // DESTINATION SIDE
  input  logic                    delivered,
  input  logic [STOP_W-1:0]       delivered_src,
  input  logic [15:0][SEQ_W-1:0]  expected,  // [{src, class}]

  // RING
  input  logic [1:0]              arrive_valid,
  input  logic [1:0][MSG_W-1:0]   arrive_msg,
  input  logic [1:0]              msg_taken,
  output logic [1:0]              msg_valid,
  output logic [1:0][MSG_W-1:0]   msg,

  output logic                    reversed
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  typedef enum logic [2:0] {
    FLOW_IDLE,
    FLOW_ASK,     // request waits for the lane
    FLOW_WAIT,    // request sent, no answer yet
    FLOW_SWITCH,  // granted, switch message waits for the lane
    FLOW_SENT,    // switch message staged, not yet on the ring
    FLOW_HOLD1,   // retried, waiting for two timer ticks
    FLOW_HOLD2
  } flow_state_t;

  logic [1:0]                 in_valid;
  logic [1:0][MSG_W-1:0]      in_msg;
  logic [1:0][KIND_W-1:0]     in_kind;
  logic [1:0][3:0]            in_flow;

  flow_state_t [15:0]         state;
  logic [15:0]                grant_in;
  logic [15:0]                retry_in;
  logic [15:0]                switch_entered;
  logic [15:0]                turn;
  logic [4:0]                 timer;
  logic                       tick;

  logic                       reversal_credit;
  logic [3:0]                 granted_flow;
  logic [SEQ_W-1:0]           granted_first;
  logic                       granted_first_valid;
  logic [SEQ_W-1:0]           granted_lag;
  logic [1:0]                 request_in;
  logic [1:0]                 grant_out;
  logic [15:0]                answer_pending;
  logic [15:0]                answer_grant;

  logic [STOPS-1:0][CREDIT_W-1:0] owed;
  logic [STOPS-1:0]           toward_ccw;
  logic [1:0]                 merge;

  logic [1:0][15:0]           switch_sent;
  logic [1:0][15:0]           answer_sent;
  logic [1:0][15:0]           ask_sent;
  logic [1:0][STOPS-1:0]      credit_sent;
  logic [1:0]                 grant_seen;
  logic [1:0]                 grants_taken;
  logic [1:0]                 reverse_pending;

  // ARRIVING MESSAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_msg <= arrive_msg;
  end

  for (genvar d = 0; d < 2; d++) begin : g_in
    assign in_kind[d] = in_msg[d][M_KIND +: KIND_W];
    assign in_flow[d] = {in_msg[d][M_FROM +: STOP_W], in_msg[d][M_CLASS]};
    // Credit returns go to the counters straight from the slot, a cycle ahead of the other kinds.
    assign credit_valid[d] = arrive_valid[d] && arrive_msg[d][M_KIND +: KIND_W] == KIND_CREDIT;
    assign credit_dest[d] = arrive_msg[d][M_FROM +: STOP_W];
    assign credit_count[d] = arrive_msg[d][M_VALUE +: CREDIT_W];
  end

  // RETRY TIMER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  assign tick = &timer;

  // SOURCE FLOWS
  for (genvar f = 0; f < 16; f++) begin : g_flow
    localparam int DEST = f / 2;
    logic want;
    logic hit_grant0;
    logic hit_grant1;

    assign hit_grant0 = in_valid[0] && in_kind[0] == KIND_GRANT && in_flow[0] == 4'(f);
    assign hit_grant1 = in_valid[1] && in_kind[1] == KIND_GRANT && in_flow[1] == 4'(f);
    assign grant_in[f] = state[f] == FLOW_WAIT && (hit_grant0 || hit_grant1);
    assign retry_in[f] = (in_valid[0] && in_kind[0] == KIND_RETRY && in_flow[0] == 4'(f))
                      || (in_valid[1] && in_kind[1] == KIND_RETRY && in_flow[1] == 4'(f));
    assign want = flow_ccw[f] ? cheaper_cw[DEST] : cheaper_ccw[DEST];
    assign switch_entered[f] = (msg_taken[0] && msg[0][M_KIND +: KIND_W] == KIND_SWITCH && {msg[0][M_TO +: STOP_W], msg[0][M_CLASS]} == 4'(f))
                            || (msg_taken[1] && msg[1][M_KIND +: KIND_W] == KIND_SWITCH && {msg[1][M_TO +: STOP_W], msg[1][M_CLASS]} == 4'(f));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[f] <= FLOW_IDLE;
        flow_ccw[f] <= 1'b0;
      end else begin
        case (state[f])
          FLOW_IDLE: begin
            if (turn[f]) begin
              flow_ccw[f] <= prefer_ccw[DEST];
            end else if (!dest_idle[DEST] && want) begin
              state[f] <= FLOW_ASK;
            end
          end
          FLOW_ASK: begin
            if (ask_sent[0][f] || ask_sent[1][f]) begin
              state[f] <= FLOW_WAIT;
            end else if (!want || dest_idle[DEST]) begin
              state[f] <= FLOW_IDLE;
            end
          end
          FLOW_WAIT: begin
            if (grant_in[f]) begin
              state[f] <= FLOW_SWITCH;
              flow_ccw[f] <= !flow_ccw[f];
            end else if (retry_in[f]) begin
              state[f] <= FLOW_HOLD1;
            end
          end
          FLOW_SWITCH: begin
            if (switch_sent[0][f] || switch_sent[1][f]) begin
              state[f] <= FLOW_SENT;
            end
          end
          FLOW_SENT: begin
            if (switch_entered[f]) begin
              state[f] <= FLOW_IDLE;
            end
          end
          FLOW_HOLD1: begin
            if (turn[f]) begin
              flow_ccw[f] <= prefer_ccw[DEST];
            end
            if (tick) begin
              state[f] <= FLOW_HOLD2;
            end
          end
          default: begin
            if (turn[f]) begin
              flow_ccw[f] <= prefer_ccw[DEST];
            end
            if (tick) begin
              state[f] <= FLOW_IDLE;
            end
          end
        endcase
      end
    end

    // An idle flow turns to the preferred direction, and stages nothing in the cycle it turns.
    assign turn[f] = (state[f] == FLOW_IDLE || state[f] == FLOW_HOLD1 || state[f] == FLOW_HOLD2)
                  && dest_idle[DEST] && flow_ccw[f] != prefer_ccw[DEST];
    assign flow_hold[f] = state[f] == FLOW_SWITCH || state[f] == FLOW_SENT || turn[f];
  end

  // REVERSAL EVENTS
  // Two grants can arrive in one cycle, so the pulses are queued and leave one a cycle.
  for (genvar d = 0; d < 2; d++) begin : g_grant_count
    assign grant_seen[d] = in_valid[d] && in_kind[d] == KIND_GRANT && state[in_flow[d]] == FLOW_WAIT;
  end

  assign grants_taken = 2'(grant_seen[0]) + 2'(grant_seen[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reverse_pending <= '0;
      reversed <= 1'b0;
    end else begin
      reversed <= reverse_pending != '0 || grants_taken != '0;
      reverse_pending <= reverse_pending + grants_taken - 2'(reverse_pending != '0 || grants_taken != '0);
    end
  end

  // DESTINATION REVERSAL CREDIT
  for (genvar d = 0; d < 2; d++) begin : g_request
    assign request_in[d] = in_valid[d] && in_kind[d] == KIND_REQUEST;
  end

  assign grant_out[0] = request_in[0] && reversal_credit;
  assign grant_out[1] = request_in[1] && reversal_credit && !grant_out[0];

  // The credit returns once the expected number has reached the first number sent the new way.
  assign granted_lag = expected[granted_flow] - granted_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reversal_credit <= 1'b1;
      granted_first_valid <= 1'b0;
    end else if (grant_out[0] || grant_out[1]) begin
      reversal_credit <= 1'b0;
      granted_first_valid <= 1'b0;
    end else if (!reversal_credit && granted_first_valid && !granted_lag[SEQ_W-1]) begin
      reversal_credit <= 1'b1;
      granted_first_valid <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (in_valid[d] && in_kind[d] == KIND_SWITCH && in_flow[d] == granted_flow && !reversal_credit) begin
          granted_first_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_out[0]) begin
      granted_flow <= in_flow[0];
    end else if (grant_out[1]) begin
      granted_flow <= in_flow[1];
    end
    for (int d = 0; d < 2; d++) begin
      if (in_valid[d] && in_kind[d] == KIND_SWITCH && in_flow[d] == granted_flow) begin
        granted_first <= in_msg[d][M_VALUE +: SEQ_W];
      end
    end
  end

  // ANSWERS OWED
  for (genvar f = 0; f < 16; f++) begin : g_answer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_pending[f] <= 1'b0;
      end else if (request_in[0] && in_flow[0] == 4'(f)) begin
        answer_pending[f] <= 1'b1;
        answer_grant[f] <= grant_out[0];
      end else if (request_in[1] && in_flow[1] == 4'(f)) begin
        answer_pending[f] <= 1'b1;
        answer_grant[f] <= grant_out[1];
      end else if (answer_sent[0][f] || answer_sent[1][f]) begin
        answer_pending[f] <= 1'b0;
      end
    end
  end

  // CREDITS OWED
  // A credit for a stop whose return message still waits in the lane register is added to that message.
  for (genvar d = 0; d < 2; d++) begin : g_merge
    assign merge[d] = delivered && msg_valid[d] && !msg_taken[d]
                   && msg[d][M_KIND +: KIND_W] == KIND_CREDIT && msg[d][M_TO +: STOP_W] == delivered_src;
  end

  for (genvar s = 0; s < STOPS; s++) begin : g_owed
    logic [CREDIT_W-1:0] kept;
    logic                added;

    assign kept = (credit_sent[0][s] || credit_sent[1][s]) ? '0 : owed[s];
    assign added = delivered && delivered_src == 3'(s) && !merge[toward_ccw[s]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[s] <= '0;
      end else begin
        owed[s] <= kept + CREDIT_W'(added);
      end
    end
  end

  // MESSAGE DIRECTION TOWARD EACH STOP
  // Messages not bound to a flow take the fewer cycles, with the flow tie rule.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STOPS; s++) begin
      logic [3:0] cycles_cw;
      logic [3:0] cycles_ccw;
      logic [STOP_W-1:0] distance;
      logic [STOP_W-1:0] distance_back;
      distance = 3'(s) - local_id;
      distance_back = local_id - 3'(s);
      cycles_cw = {1'b0, distance};
      cycles_ccw = {1'b0, distance_back};
      for (int i = 0; i < 7; i++) begin
        if (3'(i) < distance && leaves_by_wrap(local_id + 3'(i), 1'b0)) begin
          cycles_cw = cycles_cw + 4'd1;
        end
        if (3'(i) < distance_back && leaves_by_wrap(local_id - 3'(i), 1'b1)) begin
          cycles_ccw = cycles_ccw + 4'd1;
        end
      end
      toward_ccw[s] <= cycles_ccw < cycles_cw || (cycles_ccw == cycles_cw && local_id[0]);
    end
  end

  // LANE ARBITERS
  // Switch messages go first, then answers, requests and credit returns, the last in turn by stop.
  for (genvar d = 0; d < 2; d++) begin : g_lane
    logic [15:0]      switch_want;
    logic [15:0]      answer_want;
    logic [15:0]      ask_want;
    logic [STOPS-1:0] credit_want;
    logic [15:0]      switch_pick;
    logic [15:0]      answer_pick;
    logic [15:0]      ask_pick;
    logic [STOPS-1:0] credit_pick;
    logic [STOPS-1:0] credit_mask;
    logic             space;
    logic             commit;
    logic [MSG_W-1:0] compose;

    for (genvar f = 0; f < 16; f++) begin : g_want
      assign switch_want[f] = state[f] == FLOW_SWITCH && flow_ccw[f] == 1'(d);
      assign answer_want[f] = answer_pending[f] && toward_ccw[f/2] == 1'(d);
      assign ask_want[f] = state[f] == FLOW_ASK && flow_ccw[f] == 1'(d);
    end

    for (genvar s = 0; s < STOPS; s++) begin : g_credit_want
      assign credit_want[s] = owed[s] != '0 && toward_ccw[s] == 1'(d);
    end

    always_comb begin
      logic [STOPS-1:0] upper;
      switch_pick = '0;
      answer_pick = '0;
      ask_pick = '0;
      credit_pick = '0;
      for (int f = 15; f >= 0; f--) begin
        if (switch_want[f]) begin
          switch_pick = '0;
          switch_pick[f] = 1'b1;
        end
        if (answer_want[f]) begin
          answer_pick = '0;
          answer_pick[f] = 1'b1;
        end
        if (ask_want[f]) begin
          ask_pick = '0;
          ask_pick[f] = 1'b1;
        end
      end
      upper = credit_want & credit_mask;
      for (int s = STOPS - 1; s >= 0; s--) begin
        if (credit_want[s]) begin
          credit_pick = '0;
          credit_pick[s] = 1'b1;
        end
      end
      if (upper != '0) begin
        for (int s = STOPS - 1; s >= 0; s--) begin
          if (upper[s]) begin
            credit_pick = '0;
            credit_pick[s] = 1'b1;
          end
        end
      end
    end

    always_comb begin
      compose = '0;
      compose[M_FROM +: STOP_W] = local_id;
      if (switch_want != '0) begin
        compose[M_KIND +: KIND_W] = KIND_SWITCH;
        for (int f = 0; f < 16; f++) begin
          if (switch_pick[f]) begin
            compose[M_TO +: STOP_W] = 3'(f / 2);
            compose[M_CLASS] = 1'(f % 2);
            compose[M_VALUE +: SEQ_W] = flow_seq[f];
          end
        end
      end else if (answer_want != '0) begin
        for (int f = 0; f < 16; f++) begin
          if (answer_pick[f]) begin
            compose[M_KIND +: KIND_W] = answer_grant[f] ? KIND_GRANT : KIND_RETRY;
            compose[M_TO +: STOP_W] = 3'(f / 2);
            compose[M_CLASS] = 1'(f % 2);
          end
        end
      end else if (ask_want != '0) begin
        compose[M_KIND +: KIND_W] = KIND_REQUEST;
        for (int f = 0; f < 16; f++) begin
          if (ask_pick[f]) begin
            compose[M_TO +: STOP_W] = 3'(f / 2);
            compose[M_CLASS] = 1'(f % 2);
          end
        end
      end else begin
        compose[M_KIND +: KIND_W] = KIND_CREDIT;
        for (int s = 0; s < STOPS; s++) begin
          if (credit_pick[s]) begin
            compose[M_TO +: STOP_W] = 3'(s);
            compose[M_VALUE +: SEQ_W] = SEQ_W'(owed[s]);
          end
        end
      end
    end

    assign space = !msg_valid[d] || msg_taken[d];
    assign commit = space && (switch_want != '0 || answer_want != '0 || ask_want != '0 || credit_want != '0);

    assign switch_sent[d] = commit ? switch_pick : '0;
    assign answer_sent[d] = (commit && switch_want == '0) ? answer_pick : '0;
    assign ask_sent[d] = (commit && switch_want == '0 && answer_want == '0) ? ask_pick : '0;
    assign credit_sent[d] = (commit && switch_want == '0 && answer_want == '0 && ask_want == '0) ? credit_pick : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        msg_valid[d] <= 1'b0;
        credit_mask <= '1;
      end else begin
        if (commit) begin
          msg_valid[d] <= 1'b1;
        end else if (msg_taken[d]) begin
          msg_valid[d] <= 1'b0;
        end
        if (credit_sent[d] != '0) begin
          credit_mask <= ~(credit_pick | (credit_pick - 1'b1));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (commit) begin
        msg[d] <= compose;
      end else if (merge[d]) begin
        msg[d][M_VALUE +: SEQ_W] <= msg[d][M_VALUE +: SEQ_W] + 1'b1;
      end
    end
  end

endmodule
