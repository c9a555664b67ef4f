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
  input  logic [1:0][8:0]           slot_order_key,  // copy of {src, class, seq}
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
  logic [1:0]                      in_order;
  logic [1:0]                      in_order_hop;
  logic [1:0]                      head_hop;
  logic [1:0]                      bypass_hop;
  logic                            moved;  // a flit entered the eject register last cycle
  logic [3:0]                      moved_flow;
  logic [SEQ_W-1:0]                moved_seq;
  logic [SEQ_W-1:0]                eject_seq;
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
  logic [PAYLOAD_W-1:0]            read_payload;

  logic                            eject_load;
  logic                            eject_full;
  logic [STOP_W-1:0]               eject_src;
  logic                            eject_clk;
  logic [3:0]                      eject_flow;
  logic [1:0]                      ready_write;

  // IN-ORDER TEST
  for (genvar d = 0; d < 2; d++) begin : g_order
    assign slot_flow[d] = {slot_src[d], slot_class[d]};
    assign in_order[d] = slot_seq[d] == expected[slot_flow[d]];
    assign head[d] = slot_match[d] && in_order[d];
    assign in_order_hop[d] = slot_order_key[d][SEQ_W-1:0] == expected[slot_order_key[d][8:SEQ_W]];
    assign head_hop[d] = slot_match[d] && in_order_hop[d];
  end

  // TAKE-OFF
  // The in-order test gates only the valid bit and the write enables, never the slot select. The eject
  // register counts as free only when it is empty, and the ring's take uses its own copy of the test,
  // so neither the agent's ready nor the buffer's load reaches the valid path.
  assign any_ready = |entry_ready;
  assign eject_free = !eject_full;
  assign bypass[0] = head[0] && eject_free;
  assign bypass[1] = head[1] && eject_free && !head[0];
  assign bypass_hop[0] = head_hop[0] && eject_free;
  assign bypass_hop[1] = head_hop[1] && eject_free && !head_hop[0];

  for (genvar d = 0; d < 2; d++) begin : g_take
    assign slot_take[d] = slot_match[d] && (free_two || bypass_hop[d]);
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

  // A bypass from the ring goes first, and the read port waits for the next cycle.
  assign read_load = any_ready && (eject_full ? ag_ej_ready : !(bypass[0] || bypass[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= '1;
    end else if (read_load) begin
      read_mask <= ~(read_pick | (read_pick - 1'b1));
    end
  end

  // READY FLAGS
  // A flit is ready when it is next in order. The flit after one that entered the eject register is
  // marked ready a cycle later, from a registered copy of that move, to keep the read loop short.
  assign ready_write[0] = in_order[0];
  assign ready_write[1] = in_order[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= eject_load;
    end
  end

  always_ff @(posedge clk) begin
    moved_flow <= eject_flow;
    moved_seq <= eject_seq;
  end

  // BUFFER ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic                 from_ccw;
    logic                 promote;
    logic [SEQ_W-1:0]     seq_before;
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
    // The read port and the bypass never move a flit in the same cycle.
    assign seq_before = entry_seq[i] - 1'b1;
    assign promote = moved && entry_flow[i] == moved_flow && seq_before == moved_seq;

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
  logic [COUNT_W-1:0] free_now;
  logic [COUNT_W-1:0] free_kept;
  logic               free_two_kept;
  logic               free_two_read;

  assign free_now = COUNT_W'(DEPTH - $countones(entry_valid));
  assign free_kept = free_now - COUNT_W'(slot_match[0] && free_two) - COUNT_W'(slot_match[1] && free_two);
  assign free_two_kept = free_kept >= COUNT_W'(2);
  assign free_two_read = free_kept >= COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_two <= 1'b1;
    end else begin
      free_two <= read_load ? free_two_read : free_two_kept;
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
      eject_seq = slot_seq[0];
    end else if (bypass[1]) begin
      eject_flow = slot_flow[1];
      eject_seq = slot_seq[1];
    end else begin
      eject_flow = read_flow;
      eject_seq = read_seq;
    end
  end

  always_ff @(posedge eject_clk) begin
    ag_ej_src <= eject_flow[3:1];
    eject_src <= eject_flow[3:1];
    ag_ej_class <= eject_flow[0];
    if (bypass[0]) begin
      ag_ej_payload <= slot_payload[0];
    end else if (bypass[1]) begin
      ag_ej_payload <= slot_payload[1];
    end else begin
      ag_ej_payload <= read_payload;
    end
  end

  // The eject port's valid and source have internal copies, so the port registers drive only their pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ag_ej_valid <= 1'b0;
      eject_full <= 1'b0;
      ejected <= 1'b0;
    end else begin
      ag_ej_valid <= eject_load || (eject_full && !ag_ej_ready);
      eject_full <= eject_load || (eject_full && !ag_ej_ready);
      ejected <= eject_full && ag_ej_ready;
    end
  end

  // EXPECTED SEQUENCE NUMBERS
  // Both next values are prepared, and the late read decision picks one.
  for (genvar f = 0; f < 16; f++) begin : g_expected
    logic [SEQ_W-1:0] advanced;
    logic [SEQ_W-1:0] after_read;
    logic [SEQ_W-1:0] after_bypass;

    assign advanced = expected[f] + 1'b1;
    assign after_read = (read_flow == 4'(f)) ? advanced : expected[f];
    assign after_bypass = ((bypass[0] && slot_flow[0] == 4'(f)) || (bypass[1] && slot_flow[1] == 4'(f))) ? advanced : expected[f];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected[f] <= '0;
      end else begin
        expected[f] <= read_load ? after_read : after_bypass;
      end
    end
  end

  // The agent taking a flit frees its end-to-end credit.
  assign delivered = eject_full && ag_ej_ready;
  assign delivered_src = eject_src;

endmodule
