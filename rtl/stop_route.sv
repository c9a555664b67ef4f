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

  localparam int SUM_W = 8;  // signed difference of two sums of up to seven estimates
  localparam int COST_W = 13;  // signed cost difference

  logic [7:1][SUM_W-1:0]  est_gap;  // clockwise sum minus counterclockwise sum
  logic [7:1][SUM_W-1:0]  hop_gap;  // weighted cycle difference
  logic [7:1][COST_W-1:0] cost_gap;  // clockwise cost minus counterclockwise cost

  // STAGE 1: ESTIMATE AND CYCLE GAPS
  // Clockwise, a flit to distance h leaves the stops at distances 0 to h-1.
  // Counterclockwise, it leaves distances 0, 7, 6 down to h+1.
  // Each gap is one sum of signed terms, so synthesis can build it as a carry-save tree.
  logic [1:0][6:0][EST_W-1:0] term;
  logic [1:0][6:0]            wrap;

  for (genvar i = 0; i < 7; i++) begin : g_term
    assign term[0][i] = estimate[0][i];
    assign term[1][i] = estimate[1][(8 - i) % 8];
    assign wrap[0][i] = leaves_by_wrap(local_id + 3'(i), 1'b0);
    assign wrap[1][i] = leaves_by_wrap(local_id - 3'(i), 1'b1);
  end

  for (genvar h = 1; h < 8; h++) begin : g_gap
    logic signed [4:0] cycle_gap;
    logic [SUM_W-1:0]  sum_gap;

    assign cycle_gap = 5'(h) + 5'($countones(wrap[0][h-1:0])) - 5'(8 - h) - 5'($countones(wrap[1][7-h:0]));

    always_comb begin
      sum_gap = '0;
      for (int i = 0; i < h; i++) begin
        sum_gap = sum_gap + SUM_W'(term[0][i]);
      end
      for (int i = 0; i < 8 - h; i++) begin
        sum_gap = sum_gap - SUM_W'(term[1][i]);
      end
    end

    always_ff @(posedge clk) begin
      est_gap[h] <= sum_gap;
      hop_gap[h] <= SUM_W'($signed({1'b0, weight_hop}) * cycle_gap);
    end
  end

  // STAGE 2: COST DIFFERENCE
  for (genvar h = 1; h < 8; h++) begin : g_cost
    always_ff @(posedge clk) begin
      cost_gap[h] <= COST_W'($signed({1'b0, weight_est}) * $signed(est_gap[h])) + COST_W'($signed(hop_gap[h]));
    end
  end

  // STAGE 3: DECISION BY DESTINATION STOP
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
