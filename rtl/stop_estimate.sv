// Slot occupancy and the filtered congestion estimate table of the stop.
module stop_estimate
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STOP_W-1:0]     local_id,
  input  logic [1:0]            filter_shift,
  input  logic [3:0]            decay_shift,

  input  logic [1:0]            out_valid,  // per direction
  input  logic [1:0]            arrive_valid,
  input  logic [1:0][OCC_W-1:0] arrive_occ,
  input  logic [1:0][RELAY_W-1:0] arrive_relay,

  output logic [1:0][OCC_W-1:0] occ,
  output logic [1:0][RELAY_W-1:0] relay,
  output logic [1:0][7:0][EST_W-1:0] estimate,  // [dir][stop - local_id]

  input  logic [3:0]            read_index,  // {stop, dir}
  output logic [EST_W-1:0]      read_value
);

  logic [1:0][14:0]          history;
  logic [1:0]                seen_valid;
  logic [1:0][OCC_W-1:0]     seen_occ;
  logic [1:0][1:0][7:1]      seen_hit;  // [arrival][entry dir][distance] named by the relay field
  logic [1:0][EST_W-1:0]     seen_est;
  logic [1:0][7:1][EST_W-1:0] table_q;
  logic [1:0][3:0]           relay_pointer;

  // OCCUPANCY OVER THE LAST 15 CYCLES
  // The count is stepped from precomputed neighbours so that the late out_valid only drives the final select.
  for (genvar d = 0; d < 2; d++) begin : g_occ
    logic [OCC_W-1:0] occ_up;
    logic [OCC_W-1:0] occ_down;

    assign occ_up = occ[d] + 4'd1;
    assign occ_down = occ[d] - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history[d] <= '0;
        occ[d] <= '0;
      end else begin
        history[d] <= {history[d][13:0], out_valid[d]};
        if (out_valid[d] && !history[d][14]) begin
          occ[d] <= occ_up;
        end else if (!out_valid[d] && history[d][14]) begin
          occ[d] <= occ_down;
        end
      end
    end
  end

  // ARRIVING FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= arrive_valid;
    end
  end

  // The relay field is decoded to its table entry before the register, to keep the compare off the filter.
  for (genvar d = 0; d < 2; d++) begin : g_seen
    logic [STOP_W-1:0] relay_distance;

    assign relay_distance = arrive_relay[d][2:0] - local_id;

    always_ff @(posedge clk) begin
      seen_occ[d] <= arrive_occ[d];
      seen_est[d] <= arrive_relay[d][7:4];
      for (int e = 0; e < 2; e++) begin
        for (int k = 1; k < 8; k++) begin
          seen_hit[d][e][k] <= arrive_relay[d][3] == 1'(e) && relay_distance == 3'(k);
        end
      end
    end
  end

  // DECAY TIMER
  // Above a decay shift of 3 the entries count ticks of 2^(shift-3) cycles, so a 4-bit count per
  // entry covers every shift. The first loss then comes up to one tick late, never early.
  logic [11:0] prescale;
  logic [11:0] prescale_mask;
  logic        tick;
  logic        coarse;
  logic [3:0]  tick_last;  // count at which an entry decays
  logic [3:0]  tick_restart;

  assign coarse = decay_shift > 4'd3;
  assign prescale_mask = coarse ? 12'((13'd1 << (decay_shift - 4'd3)) - 13'd1) : '0;
  assign tick = &(prescale | ~prescale_mask);
  assign tick_last = coarse ? 4'd8 : 4'((5'd1 << decay_shift) - 5'd1);
  assign tick_restart = coarse ? 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  // FILTER AND DECAY
  // Entries are held by distance from this stop. Distance 0 is this stop's own occupancy.
  for (genvar d = 0; d < 2; d++) begin : g_dir
    for (genvar k = 1; k < 8; k++) begin : g_entry
      logic             direct_hit;
      logic             relay_cw_hit;
      logic             relay_ccw_hit;
      logic             update;
      logic [EST_W-1:0] field;
      logic [EST_W-1:0] entry;
      logic [EST_W-1:0] rise;
      logic [EST_W-1:0] fall;
      logic [EST_W-1:0] filtered;
      logic [3:0]       ticks;

      // The previous stop in direction d wrote the occ field of a slot arriving on d.
      if ((d == 0 && k == 7) || (d == 1 && k == 1)) begin : g_direct
        assign direct_hit = seen_valid[d];
      end else begin : g_no_direct
        assign direct_hit = 1'b0;
      end

      assign relay_cw_hit = seen_valid[0] && seen_hit[0][d][k];
      assign relay_ccw_hit = seen_valid[1] && seen_hit[1][d][k];
      assign update = direct_hit || relay_cw_hit || relay_ccw_hit;

      always_comb begin
        if (direct_hit) begin
          field = seen_occ[d];
        end else if (relay_cw_hit) begin
          field = seen_est[0];
        end else begin
          field = seen_est[1];
        end
      end

      // The entry moves by the difference shifted right, rounded away from zero, so it always reaches the field.
      // Both ways are formed at once: a step of ((x - 1) >> shift) + 1 up, or its complement down.
      assign entry = table_q[d][k];
      assign rise = entry + ((field + ~entry) >> filter_shift) + 4'd1;
      assign fall = entry + ~((entry + ~field) >> filter_shift);

      always_comb begin
        if (field > entry) begin
          filtered = rise;
        end else if (field < entry) begin
          filtered = fall;
        end else begin
          filtered = entry;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          table_q[d][k] <= '0;
          ticks <= '0;
        end else if (update) begin
          table_q[d][k] <= filtered;
          ticks <= '0;
        end else if (entry == '0) begin
          ticks <= '0;
        end else if (tick && ticks == tick_last) begin
          table_q[d][k] <= entry - 4'd1;
          ticks <= tick_restart;
        end else if (tick) begin
          ticks <= ticks + 1'b1;
        end
      end
    end
  end

  // TABLE VIEW
  for (genvar d = 0; d < 2; d++) begin : g_view
    assign estimate[d][0] = occ[d];
    for (genvar k = 1; k < 8; k++) begin : g_view_entry
      assign estimate[d][k] = table_q[d][k];
    end
  end

  // RELAY FIELD
  // Each direction walks the 16 entries in turn, one per cycle, starting half a table apart.
  for (genvar d = 0; d < 2; d++) begin : g_relay
    logic [STOP_W-1:0] distance;
    logic              entry_dir;

    assign distance = relay_pointer[d][3:1];
    assign entry_dir = relay_pointer[d][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        relay_pointer[d] <= 4'(d * 8);
      end else begin
        relay_pointer[d] <= relay_pointer[d] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      relay[d] <= {estimate[entry_dir][distance], entry_dir, distance + local_id};
    end
  end

  // REGISTER READ
  logic [STOP_W-1:0] read_distance;

  assign read_distance = read_index[3:1] - local_id;
  assign read_value = estimate[read_index[0]][read_distance];

endmodule
