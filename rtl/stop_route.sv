// Direction costs per destination and the preferred and reversal vectors.
module stop_route
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STOP_W-1:0]     local_id,
  input  logic [3:0]            weight_hop,
  input  logic [3:0]            weight_est,
  input  logic [3:0]            margin,
  input  logic [1:0][7:0][EST_W-1:0] estimate,  // [dir][stop - local_id]

  output logic [STOPS-1:0]      prefer_ccw,  // per destination stop
  output logic [STOPS-1:0]      cheaper_cw,  // clockwise cheaper by more than margin
  output logic [STOPS-1:0]      cheaper_ccw
);

  localparam int HALF_W = 7;  // signed sum of four estimates
  localparam int PART_W = 11;  // weighted half sum
  localparam int SUM_W = 8;  // weighted cycle difference
  localparam int COST_W = 13;  // signed cost difference

  logic [7:1][HALF_W-1:0] lower_gap;  // first four terms of the gap
  logic [7:1][HALF_W-1:0] upper_gap;  // last four terms
  logic [7:1][SUM_W-1:0]  hop_gap;
  logic [7:1][PART_W-1:0] lower_cost;
  logic [7:1][PART_W-1:0] upper_cost;
  logic [7:1][COST_W-1:0] cost_gap;  // clockwise cost minus counterclockwise cost
  logic [1:0][3:0]        weight_copy;  // weight_est, one copy per half

  // STAGE 1: HALF SUMS AND CYCLE GAPS
  // Clockwise, a flit to distance h leaves the stops at distances 0 to h-1.
  // Counterclockwise, it leaves distances 0, 7, 6 down to h+1.
  // The gap has eight signed terms in all, clockwise first, and each half of them is summed on its own.
  logic [1:0][6:0][EST_W-1:0] term;
  logic [1:0][6:0]            wrap;

  for (genvar i = 0; i < 7; i++) begin : g_term
    assign term[0][i] = estimate[0][i];
    assign term[1][i] = estimate[1][(8 - i) % 8];
    assign wrap[0][i] = leaves_by_wrap(local_id + 3'(i), 1'b0);
    assign wrap[1][i] = leaves_by_wrap(local_id - 3'(i), 1'b1);
  end

  for (genvar h = 1; h < 8; h++) begin : g_gap
    logic signed [4:0]  cycle_gap;
    logic [HALF_W-1:0]  lower_sum;
    logic [HALF_W-1:0]  upper_sum;

    assign cycle_gap = 5'(h) + 5'($countones(wrap[0][h-1:0])) - 5'(8 - h) - 5'($countones(wrap[1][7-h:0]));

    always_comb begin
      lower_sum = '0;
      upper_sum = '0;
      for (int n = 0; n < 4; n++) begin
        if (n < h) begin
          lower_sum = lower_sum + HALF_W'(term[0][n]);
        end else begin
          lower_sum = lower_sum - HALF_W'(term[1][n - h]);
        end
      end
      for (int n = 4; n < 8; n++) begin
        if (n < h) begin
          upper_sum = upper_sum + HALF_W'(term[0][n]);
        end else begin
          upper_sum = upper_sum - HALF_W'(term[1][n - h]);
        end
      end
    end

    always_ff @(posedge clk) begin
      lower_gap[h] <= lower_sum;
      upper_gap[h] <= upper_sum;
      hop_gap[h] <= SUM_W'($signed({1'b0, weight_hop}) * cycle_gap);
    end
  end

  // STAGE 2: WEIGHTED HALVES
  // The weight is a static setting that drives every multiplier, so each half takes it from a local copy.
  always_ff @(posedge clk) begin
    weight_copy <= {weight_est, weight_est};
  end

  for (genvar h = 1; h < 8; h++) begin : g_weight
    always_ff @(posedge clk) begin
      lower_cost[h] <= PART_W'($signed({1'b0, weight_copy[0]}) * $signed(lower_gap[h]));
      upper_cost[h] <= PART_W'($signed({1'b0, weight_copy[1]}) * $signed(upper_gap[h]));
    end
  end

  // STAGE 3: COST DIFFERENCE
  for (genvar h = 1; h < 8; h++) begin : g_cost
    always_ff @(posedge clk) begin
      cost_gap[h] <= COST_W'($signed(lower_cost[h])) + COST_W'($signed(upper_cost[h])) + COST_W'($signed(hop_gap[h]));
    end
  end

  // STAGE 4: DECISION BY DESTINATION STOP
  // Equal costs go clockwise from an even stop and counterclockwise from an odd one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_ccw <= '0;
      cheaper_cw <= '0;
      cheaper_ccw <= '0;
    end else begin
      for (int t = 0; t < STOPS; t++) begin
        logic [STOP_W-1:0] distance;
        logic signed [COST_W-1:0] gap;
        distance = 3'(t) - local_id;
        gap = '0;
        for (int h = 1; h < 8; h++) begin
          if (distance == 3'(h)) begin
            gap = $signed(cost_gap[h]);
          end
        end
        prefer_ccw[t] <= distance != 3'd0 && (gap > 0 || (gap == 0 && local_id[0]));
        cheaper_ccw[t] <= distance != 3'd0 && gap > $signed({9'd0, margin});
        cheaper_cw[t] <= distance != 3'd0 && gap < -$signed({9'd0, margin});
      end
    end
  end

endmodule
