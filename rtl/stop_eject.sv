// Reorder buffer, expected sequence numbers and eject register of the stop.
module stop_eject
  import bf_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // RING SLOTS
  input  logic [1:0]                slot_match,  // valid flit for this stop
  input  logic [1:0][STOP_W-1:0]    slot_src,
  input  logic [1:0]                slot_class,
  input  logic [1:0][SEQ_W-1:0]     slot_seq,
  input  logic [1:0][PAYLOAD_W-1:0] slot_payload,
  output logic [1:0]                slot_take,
  output logic                      free_two,

  // AGENT
  output logic                      ag_ej_valid,
  input  logic                      ag_ej_ready,
  output logic [STOP_W-1:0]         ag_ej_src,
  output logic                      ag_ej_class,
  output logic [PAYLOAD_W-1:0]      ag_ej_payload,

  // FLOW STATE
  output logic                      delivered,
  output logic [STOP_W-1:0]         delivered_src,
  output logic [15:0][SEQ_W-1:0]    expected,  // [{src, class}]
  output logic                      ejected
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0]                entry_ready;
  logic [DEPTH-1:0][3:0]           entry_flow;
  logic [DEPTH-1:0][SEQ_W-1:0]     entry_seq;
  logic [DEPTH-1:0][PAYLOAD_W-1:0] entry_payload;

  logic [1:0][3:0]                 slot_flow;
  logic [1:0][SEQ_W-1:0]           slot_seq_next;
  logic [1:0]                      in_order;
  logic [1:0]                      head;
  logic [1:0]                      bypass;
  logic [1:0]                      write;
  logic                            any_ready;
  logic                            eject_free;

  logic [DEPTH-1:0]                free_low;
  logic [DEPTH-1:0]                free_high;
  logic [DEPTH-1:0]                entry_write;
  logic [DEPTH-1:0]                read_mask;
  logic [DEPTH-1:0]                read_pick;
  logic                            read_load;
  logic [3:0]                      read_flow;
  logic [SEQ_W-1:0]                read_seq;
  logic [SEQ_W-1:0]                read_seq_next;
  logic [PAYLOAD_W-1:0]            read_payload;

  logic                            eject_load;
  logic                            eject_clk;
  logic [3:0]                      eject_flow;
  logic [1:0]                      ready_write;

  // IN-ORDER TEST
  for (genvar d = 0; d < 2; d++) begin : g_order
    assign slot_flow[d] = {slot_src[d], slot_class[d]};
    assign slot_seq_next[d] = slot_seq[d] + 1'b1;
    assign in_order[d] = slot_seq[d] == expected[slot_flow[d]];
    assign head[d] = slot_match[d] && in_order[d];
  end

  // TAKE-OFF
  // Only the bypass depends on the in-order test, so it gates the valid bit and write enables and never the slot select.
  assign any_ready = |entry_ready;
  assign eject_free = !ag_ej_valid && !any_ready;
  assign bypass[0] = head[0] && eject_free;
  assign bypass[1] = head[1] && eject_free && !head[0];

  for (genvar d = 0; d < 2; d++) begin : g_take
    assign slot_take[d] = slot_match[d] && (free_two || bypass[d]);
    assign write[d] = slot_match[d] && free_two && !bypass[d];
  end

  // WRITE PORTS
  // Clockwise writes the lowest free entry and counterclockwise the highest, which differ while two are free.
  always_comb begin
    free_low = '0;
    free_high = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_low = '0;
        free_low[i] = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (!entry_valid[i]) begin
        free_high = '0;
        free_high[i] = 1'b1;
      end
    end
  end

  assign entry_write = (write[0] ? free_low : '0) | (write[1] ? free_high : '0);

  // READ PORT
  always_comb begin
    logic [DEPTH-1:0] upper;
    upper = entry_ready & read_mask;
    read_pick = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_ready[i]) begin
        read_pick = '0;
        read_pick[i] = 1'b1;
      end
    end
    if (upper != '0) begin
      read_pick = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (upper[i]) begin
          read_pick = '0;
          read_pick[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_flow = '0;
    read_seq = '0;
    read_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_flow = read_flow | (read_pick[i] ? entry_flow[i] : '0);
      read_seq = read_seq | (read_pick[i] ? entry_seq[i] : '0);
      read_payload = read_payload | (read_pick[i] ? entry_payload[i] : '0);
    end
  end

  assign read_seq_next = read_seq + 1'b1;
  assign read_load = any_ready && (!ag_ej_valid || ag_ej_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '1;
    end else if (read_load) begin
      read_mask <= ~(read_pick | (read_pick - 1'b1));
    end
  end

  // READY ON WRITE
  // A written flit is ready if it is next in order now, or next after the flit that enters the eject register in the same cycle.
  assign ready_write[0] = in_order[0]
                        || (read_load && slot_flow[0] == read_flow && slot_seq[0] == read_seq_next)
                        || (bypass[1] && slot_flow[0] == slot_flow[1] && slot_seq[0] == slot_seq_next[1]);
  assign ready_write[1] = in_order[1]
                        || (read_load && slot_flow[1] == read_flow && slot_seq[1] == read_seq_next)
                        || (bypass[0] && slot_flow[1] == slot_flow[0] && slot_seq[1] == slot_seq_next[0]);

  // BUFFER ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic                 from_ccw;
    logic                 promote;
    logic [3:0]           flow_q;
    logic [SEQ_W-1:0]     seq_q;
    logic [PAYLOAD_W-1:0] payload_q;

    bf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    assign from_ccw = !free_low[i];

    always_ff @(posedge entry_clk) begin
      flow_q <= from_ccw ? slot_flow[1] : slot_flow[0];
      seq_q <= from_ccw ? slot_seq[1] : slot_seq[0];
      payload_q <= from_ccw ? slot_payload[1] : slot_payload[0];
    end

    assign entry_flow[i] = flow_q;
    assign entry_seq[i] = seq_q;
    assign entry_payload[i] = payload_q;

    // The flit after the one entering the eject register becomes ready.
    assign promote = (read_load && entry_flow[i] == read_flow && entry_seq[i] == read_seq_next)
                   || (bypass[0] && entry_flow[i] == slot_flow[0] && entry_seq[i] == slot_seq_next[0])
                   || (bypass[1] && entry_flow[i] == slot_flow[1] && entry_seq[i] == slot_seq_next[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_valid[i] <= 1'b1;
        entry_ready[i] <= from_ccw ? ready_write[1] : ready_write[0];
      end else if (read_load && read_pick[i]) begin
        entry_valid[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
      end else if (entry_valid[i] && promote) begin
        entry_ready[i] <= 1'b1;
      end
    end
  end

  // FREE FLAG
  // Both slots are counted as written whenever they match, which can only understate the free count.
  always_ff @(posedge clk) begin
    logic [COUNT_W:0] free_after;
    free_after = (COUNT_W+1)'(DEPTH - $countones(entry_valid)) + (COUNT_W+1)'(read_load)
               - (COUNT_W+1)'(slot_match[0] && free_two) - (COUNT_W+1)'(slot_match[1] && free_two);
    if (!rst_n) begin
      free_two <= 1'b1;
    end else begin
      free_two <= free_after >= (COUNT_W+1)'(2);
    end
  end

  // EJECT REGISTER
  assign eject_load = bypass[0] || bypass[1] || read_load;

  bf_clock_gate u_eject_gate (
    .clk       (clk),
    .enable    (eject_load),
    .scan_en   (scan_en),
    .gated_clk (eject_clk)
  );

  always_comb begin
    if (bypass[0]) begin
      eject_flow = slot_flow[0];
    end else if (bypass[1]) begin
      eject_flow = slot_flow[1];
    end else begin
      eject_flow = read_flow;
    end
  end

  always_ff @(posedge eject_clk) begin
    ag_ej_src <= eject_flow[3:1];
    ag_ej_class <= eject_flow[0];
    if (bypass[0]) begin
      ag_ej_payload <= slot_payload[0];
    end else if (bypass[1]) begin
      ag_ej_payload <= slot_payload[1];
    end else begin
      ag_ej_payload <= read_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ag_ej_valid <= 1'b0;
      ejected <= 1'b0;
    end else begin
      ag_ej_valid <= eject_load || (ag_ej_valid && !ag_ej_ready);
      ejected <= ag_ej_valid && ag_ej_ready;
    end
  end

  // EXPECTED SEQUENCE NUMBERS
  for (genvar f = 0; f < 16; f++) begin : g_expected
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected[f] <= '0;
      end else if (eject_load && eject_flow == 4'(f)) begin
        expected[f] <= expected[f] + 1'b1;
      end
    end
  end

  assign delivered = eject_load;
  assign delivered_src = eject_flow[3:1];

endmodule
