// Four-state check that every control output of bf_ring is known after reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RING_HALF = 0.4715;
  localparam realtime REG_HALF  = 2.5;
  localparam realtime TEST_HALF = 1.25;
  localparam realtime RING_RESET_NS = 32.0;
  localparam realtime REG_RESET_NS  = 40.0;
  localparam int      SETTLE_EDGES  = 8;
  localparam int      CHECK_EDGES   = 64;

  logic           clk_ring = 1'b0;
  logic           clk_reg = 1'b0;
  logic           clk_test = 1'b0;
  logic           rst_ring_n;
  logic           rst_reg_n;
  logic           test_mode = 1'b0;
  logic [7:0]     ag_inj_valid = '0;
  logic [7:0]     ag_inj_ready;
  logic [23:0]    ag_inj_dest = '0;
  logic [15:0]    ag_inj_type = '0;
  logic [1023:0]  ag_inj_payload = '0;
  logic [7:0]     ag_ej_valid;
  logic [7:0]     ag_ej_ready = '1;
  logic [23:0]    ag_ej_src;
  logic [7:0]     ag_ej_class;
  logic [1023:0]  ag_ej_payload;
  logic [255:0]   pt_in = '0;
  logic [255:0]   pt_east_out;
  logic [255:0]   pt_east_in = '0;
  logic [255:0]   pt_out;
  logic           rp_req = 1'b0;
  logic           rp_we = 1'b0;
  logic [11:0]    rp_addr = '0;
  logic [31:0]    rp_wdata = '0;
  logic           rp_ack;
  logic [31:0]    rp_rdata;
  logic [3:0]     scan_en = '0;
  logic [133:0]   scan_in = '0;
  logic [133:0]   scan_out;
  logic           scan_tcc_en = 1'b0;
  logic           scan_tcc_in = 1'b0;
  logic           scan_tcc_out;
  logic           scan_phase_mark;

  int unknown_count = 0;

  bf_ring dut (.*);

  // CLOCKS
  always #(RING_HALF) clk_ring = ~clk_ring;
  always #(REG_HALF)  clk_reg = ~clk_reg;
  always #(TEST_HALF) clk_test = ~clk_test;

  // CONTROL OUTPUTS
  function automatic void check_outputs(input string when);
    if ($isunknown(ag_inj_ready)) begin
      $display("X on ag_inj_ready %b %s", ag_inj_ready, when);
      unknown_count++;
    end
    if ($isunknown(ag_ej_valid)) begin
      $display("X on ag_ej_valid %b %s", ag_ej_valid, when);
      unknown_count++;
    end
    if ($isunknown(rp_ack)) begin
      $display("X on rp_ack %s", when);
      unknown_count++;
    end
    if ($isunknown(scan_phase_mark)) begin
      $display("X on scan_phase_mark %s", when);
      unknown_count++;
    end
    if ($isunknown(scan_tcc_out)) begin
      $display("X on scan_tcc_out %s", when);
      unknown_count++;
    end
    if ($isunknown(scan_out)) begin
      $display("X on scan_out %s", when);
      unknown_count++;
    end
  endfunction

  // SEQUENCE
  // Both resets start low at time 0 with every flop unknown, and are held
  // for their minimum lengths.
  initial begin
    rst_ring_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(RING_RESET_NS) rst_ring_n = 1'b1;
      #(REG_RESET_NS) rst_reg_n = 1'b1;
    join

    repeat (SETTLE_EDGES) @(posedge clk_ring);
    repeat (CHECK_EDGES) begin
      @(negedge clk_ring);
      check_outputs($sformatf("at %0.3f ns", $realtime));
    end

    if (unknown_count != 0) begin
      $error("RESET X CHECK FAIL: %0d unknown samples", unknown_count);
    end else begin
      $display("RESET X CHECK PASS");
    end
    $finish;
  end

endmodule
