// Injection queue, staging registers, credits and sequence numbers of the source.
module stop_inject
  import bf_pkg::*;
#(
  parameter int CREDITS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [STOP_W-1:0]         local_id,
  input  logic [3:0]                classmap,

  // AGENT
  input  logic                      ag_inj_valid,
  output logic                      ag_inj_ready,
  input  logic [STOP_W-1:0]         ag_inj_dest,
  input  logic [TYPE_W-1:0]         ag_inj_type,
  input  logic [PAYLOAD_W-1:0]      ag_inj_payload,

  // FLOW STATE
  input  logic [15:0]               flow_ccw,  // [{dest, class}]
  input  logic [15:0]               flow_hold,
  input  logic [1:0]                credit_valid,  // per direction of arrival
  input  logic [1:0][STOP_W-1:0]    credit_dest,
  input  logic [1:0][$clog2(CREDITS+1)-1:0] credit_count,
  output logic [STOPS-1:0]          dest_idle,
  output logic [15:0][SEQ_W-1:0]    flow_seq,

  // STAGING
  input  logic [1:0]                stage_taken,
  output logic [1:0]                stage_valid,
  output logic [1:0][PAYLOAD_W-1:0] stage_payload,
  output logic [1:0][STOP_W-1:0]    stage_dest,
  output logic [1:0]                stage_class,
  output logic [1:0][SEQ_W-1:0]     stage_seq,

  // EVENTS
  output logic                      accepted,
  output logic                      self_dest
);

  localparam int ENTRIES = 8;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [ENTRIES-1:0]                queue_valid;
  logic [ENTRIES-1:0][STOP_W-1:0]    queue_dest;
  logic [ENTRIES-1:0]                queue_class;
  logic [ENTRIES-1:0][PAYLOAD_W-1:0] queue_payload;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;  // [i][j]: entry i was accepted before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0]   newer;  // upper triangle only
  logic [ENTRIES-1:0]                free_first;
  logic                              accept;
  logic                              enqueue;
  logic [ENTRIES-1:0]                queue_valid_next;
  logic [ENTRIES-1:0]                kept;
  logic                              full_kept;
  logic                              full_taken;

  logic [STOPS-1:0][CREDIT_W-1:0]    credits;
  logic [1:0][STOPS-1:0]             credit_ok;
  logic                              turn;
  logic [1:0][ENTRIES-1:0]           eligible;
  logic [1:0][ENTRIES-1:0]           pick;
  logic [1:0]                        commit;
  logic [ENTRIES-1:0][15:0]          entry_flow;  // one-hot {dest, class}
  logic [1:0][15:0]                  pick_flow;
  logic [1:0][SEQ_W-1:0]             pick_seq;

  logic [ENTRIES-1:0]                leaving;

  // ACCEPT
  always_comb begin
    free_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!queue_valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign accept = ag_inj_valid && ag_inj_ready;
  assign enqueue = accept && ag_inj_dest != local_id;

  // QUEUE ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [STOP_W-1:0]    dest_q;
    logic                 class_q;
    logic [PAYLOAD_W-1:0] payload_q;

    bf_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && free_first[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dest_q <= ag_inj_dest;
      class_q <= classmap[ag_inj_type];
      payload_q <= ag_inj_payload;
    end

    assign queue_dest[i] = dest_q;
    assign queue_class[i] = class_q;
    assign queue_payload[i] = payload_q;
  end

  // A flit leaves the queue when it is copied into a staging register.
  assign leaving = (commit[0] ? pick[0] : '0) | (commit[1] ? pick[1] : '0);
  assign kept = queue_valid & ~leaving;
  assign queue_valid_next = kept | (enqueue ? free_first : '0);

  // The queue's fill after this cycle is found for both outcomes of the
  // request, so that ag_inj_valid reaches ag_inj_ready through the last
  // select alone.
  assign full_kept = &kept;
  assign full_taken = &(kept | free_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      ag_inj_ready <= 1'b0;
      accepted <= 1'b0;
      self_dest <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      ag_inj_ready <= !(enqueue ? full_taken : full_kept);
      accepted <= accept;
      self_dest <= accept && ag_inj_dest == local_id;
    end
  end

  // A new entry is younger than every other. Only the upper triangle is held.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (accept && free_first[j]) begin
          newer[i][j] <= 1'b1;
        end else if (accept && free_first[i]) begin
          newer[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        older[i][j] = newer[i][j];
        older[j][i] = !newer[i][j];
      end
    end
  end

  // CREDIT CHECK
  // When the two classes of one destination go opposite ways and one credit is left, the directions take turns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  for (genvar t = 0; t < STOPS; t++) begin : g_credit_ok
    logic split;
    logic one_left;
    logic many_left;

    assign split = flow_ccw[2*t] != flow_ccw[2*t+1];
    assign one_left = credits[t] == CREDIT_W'(1);
    assign many_left = credits[t] > CREDIT_W'(1);
    assign credit_ok[0][t] = many_left || (one_left && (!split || turn));
    assign credit_ok[1][t] = many_left || (one_left && (!split || !turn));
  end

  // OLDEST ELIGIBLE ENTRY PER DIRECTION
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_flow
    assign entry_flow[i] = 16'(1) << {queue_dest[i], queue_class[i]};
  end

  for (genvar d = 0; d < 2; d++) begin : g_pick
    // Flows that may stage this way are found first, so each entry needs one lookup.
    logic [15:0] stageable;

    for (genvar f = 0; f < 16; f++) begin : g_stageable
      assign stageable[f] = flow_ccw[f] == 1'(d) && !flow_hold[f] && credit_ok[d][f/2];
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_eligible
      assign eligible[d][i] = queue_valid[i] && (|(entry_flow[i] & stageable));
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
      logic [ENTRIES-1:0] ahead;
      for (genvar j = 0; j < ENTRIES; j++) begin : g_before
        if (i == j) begin : g_self
          assign ahead[j] = 1'b0;
        end else begin : g_other
          assign ahead[j] = eligible[d][j] && older[j][i];
        end
      end
      assign pick[d][i] = eligible[d][i] && !(|ahead);
    end

    // The picked flow is formed from decoded entry flows, so the counters see it two gates after the pick.
    always_comb begin
      pick_flow[d] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        pick_flow[d] = pick_flow[d] | (pick[d][i] ? entry_flow[i] : '0);
      end
    end

    always_comb begin
      pick_seq[d] = '0;
      for (int f = 0; f < 16; f++) begin
        pick_seq[d] = pick_seq[d] | (pick_flow[d][f] ? flow_seq[f] : '0);
      end
    end
  end

  // CREDITS
  for (genvar t = 0; t < STOPS; t++) begin : g_credits
    logic [1:0]          spent;
    logic [CREDIT_W-1:0] returned;

    assign spent[0] = commit[0] && (pick_flow[0][2*t] || pick_flow[0][2*t+1]);
    assign spent[1] = commit[1] && (pick_flow[1][2*t] || pick_flow[1][2*t+1]);
    assign returned = ((credit_valid[0] && credit_dest[0] == 3'(t)) ? credit_count[0] : '0)
                    + ((credit_valid[1] && credit_dest[1] == 3'(t)) ? credit_count[1] : '0);
    assign dest_idle[t] = credits[t] == CREDIT_W'(CREDITS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= CREDIT_W'(CREDITS);
      end else begin
        credits[t] <= credits[t] + returned - CREDIT_W'(spent[0]) - CREDIT_W'(spent[1]);
      end
    end
  end

  // SEQUENCE NUMBERS
  for (genvar f = 0; f < 16; f++) begin : g_seq
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flow_seq[f] <= '0;
      end else if ((commit[0] && pick_flow[0][f]) || (commit[1] && pick_flow[1][f])) begin
        flow_seq[f] <= flow_seq[f] + 1'b1;
      end
    end
  end

  // STAGING REGISTERS
  // A pick is made every cycle and kept only if the register is empty or its flit leaves now.
  for (genvar d = 0; d < 2; d++) begin : g_stage
    logic                 space;
    logic                 stage_clk;
    logic [PAYLOAD_W-1:0] pick_payload;
    logic [STOP_W-1:0]    pick_dest;
    logic                 pick_class;
    logic [PAYLOAD_W-1:0] payload_q;
    logic [STOP_W-1:0]    dest_q;
    logic                 class_q;
    logic [SEQ_W-1:0]     seq_q;

    assign space = !stage_valid[d] || stage_taken[d];
    assign commit[d] = space && (|pick[d]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[d] <= 1'b0;
      end else if (space) begin
        stage_valid[d] <= |pick[d];
      end
    end

    always_comb begin
      pick_payload = '0;
      pick_dest = '0;
      pick_class = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        pick_payload = pick_payload | (pick[d][i] ? queue_payload[i] : '0);
        pick_dest = pick_dest | (pick[d][i] ? queue_dest[i] : '0);
        pick_class = pick_class | (pick[d][i] & queue_class[i]);
      end
    end

    bf_clock_gate u_gate (
      .clk       (clk),
      .enable    (commit[d]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      payload_q <= pick_payload;
      dest_q <= pick_dest;
      class_q <= pick_class;
      seq_q <= pick_seq[d];
    end

    assign stage_payload[d] = payload_q;
    assign stage_dest[d] = dest_q;
    assign stage_class[d] = class_q;
    assign stage_seq[d] = seq_q;
  end

endmodule
