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

  localparam int SUM_W = 7;
  localparam int COST_W = 12;

  logic [1:0][7:1][SUM_W-1:0]  path_sum;
  logic [1:0][7:1][3:0]        path_cycles;
  logic [1:0][7:1][COST_W-1:0] hop_cost;
  logic [1:0][7:1][COST_W-1:0] est_cost;
  logic [1:0][7:1][COST_W-1:0] cost;
  logic [7:1]                  near_ccw;
  logic [7:1]                  gain_cw;
  logic [7:1]                  gain_ccw;

  // STAGE 1: ESTIMATE SUMS AND CYCLES ALONG EACH PATH
  // Clockwise, a flit to distance h leaves the stops at distances 0 to h-1.
  // Counterclockwise it leaves distances 0, 7, 6 and so on.
  for (genvar d = 0; d < 2; d++) begin : g_sum
    logic [6:0][SUM_W-1:0] term;
    logic [SUM_W-1:0] pair01;
    logic [SUM_W-1:0] pair23;
    logic [SUM_W-1:0] pair45;
    logic [SUM_W-1:0] sum4;

    for (genvar i = 0; i < 7; i++) begin : g_term
      if (d == 0) begin : g_cw
        assign term[i] = SUM_W'(estimate[0][i]);
      end else begin : g_ccw
        assign term[i] = SUM_W'(estimate[1][(8 - i) % 8]);
      end
    end

    assign pair01 = term[0] + term[1];
    assign pair23 = term[2] + term[3];
    assign pair45 = term[4] + term[5];
    assign sum4 = pair01 + pair23;

    always_ff @(posedge clk) begin
      path_sum[d][1] <= term[0];
      path_sum[d][2] <= pair01;
      path_sum[d][3] <= pair01 + term[2];
      path_sum[d][4] <= sum4;
      path_sum[d][5] <= sum4 + term[4];
      path_sum[d][6] <= sum4 + pair45;
      path_sum[d][7] <= sum4 + pair45 + term[6];
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_cycles
    logic [6:0] wrap;
    for (genvar i = 0; i < 7; i++) begin : g_wrap
      if (d == 0) begin : g_cw
        assign wrap[i] = leaves_by_wrap(local_id + 3'(i), 1'b0);
      end else begin : g_ccw
        assign wrap[i] = leaves_by_wrap(local_id - 3'(i), 1'b1);
      end
    end
    for (genvar h = 1; h < 8; h++) begin : g_hops
      always_ff @(posedge clk) begin
        path_cycles[d][h] <= 4'(h) + 4'($countones(wrap[h-1:0]));
      end
    end
  end

  // STAGE 2: WEIGHTED TERMS
  for (genvar d = 0; d < 2; d++) begin : g_weight
    for (genvar h = 1; h < 8; h++) begin : g_hops
      always_ff @(posedge clk) begin
        hop_cost[d][h] <= COST_W'(weight_hop * path_cycles[d][h]);
        est_cost[d][h] <= COST_W'(weight_est * path_sum[d][h]);
      end
    end
  end

  // STAGE 3: COSTS
  for (genvar d = 0; d < 2; d++) begin : g_cost
    for (genvar h = 1; h < 8; h++) begin : g_hops
      always_ff @(posedge clk) begin
        cost[d][h] <= hop_cost[d][h] + est_cost[d][h];
      end
    end
  end

  // STAGE 4: COMPARE BY DISTANCE
  // Equal costs go clockwise from an even stop and counterclockwise from an odd one.
  for (genvar h = 1; h < 8; h++) begin : g_compare
    logic [COST_W:0] cw_minus_ccw;
    logic [COST_W:0] ccw_minus_cw;

    assign cw_minus_ccw = {1'b0, cost[0][h]} - {1'b0, cost[1][8-h]};
    assign ccw_minus_cw = {1'b0, cost[1][8-h]} - {1'b0, cost[0][h]};

    always_ff @(posedge clk) begin
      near_ccw[h] <= cw_minus_ccw[COST_W] ? 1'b0 : (ccw_minus_cw[COST_W] || local_id[0]);
      gain_ccw[h] <= !cw_minus_ccw[COST_W] && cw_minus_ccw > {9'd0, margin};
      gain_cw[h] <= !ccw_minus_cw[COST_W] && ccw_minus_cw > {9'd0, margin};
    end
  end

  // STAGE 5: BY DESTINATION STOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_ccw <= '0;
      cheaper_cw <= '0;
      cheaper_ccw <= '0;
    end else begin
      for (int t = 0; t < STOPS; t++) begin
        if (3'(t) == local_id) begin
          prefer_ccw[t] <= 1'b0;
          cheaper_cw[t] <= 1'b0;
          cheaper_ccw[t] <= 1'b0;
        end else begin
          prefer_ccw[t] <= near_ccw[3'(t) - local_id];
          cheaper_cw[t] <= gain_cw[3'(t) - local_id];
          cheaper_ccw[t] <= gain_ccw[3'(t) - local_id];
        end
      end
    end
  end

endmodule
