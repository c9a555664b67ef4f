// Traffic counters of the eight stops, read and written over the top register bus.
module ring_counters
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STOPS-1:0]      ev_inject,
  input  logic [STOPS-1:0]      ev_eject,
  input  logic [STOPS-1:0]      ev_reverse,
  input  logic [STOPS-1:0]      ev_bounce_cw,
  input  logic [STOPS-1:0]      ev_bounce_ccw,
  input  logic                  reg_valid,
  input  logic                  reg_we,
  input  logic [CFG_ADDR_W-1:0] reg_addr,
  input  logic [CFG_DATA_W-1:0] reg_wdata,
  output logic [CFG_DATA_W-1:0] reg_rdata
);

  localparam logic [7:0] COUNT_CTRL = 8'h20;

  logic [STOPS-1:0] inject_q;
  logic [STOPS-1:0] eject_q;
  logic [STOPS-1:0] reverse_q;
  logic [STOPS-1:0] bounce_cw_q;
  logic [STOPS-1:0] bounce_ccw_q;
  logic             enable;
  logic             clear;
  logic [1:0]       increment [32];
  logic [31:0]      count     [32];   // INJECT, EJECT, REVERSE, BOUNCE, eight stops each

  // EVENT REGISTERS
  // The pulses cross up to half the block, so they are registered here
  // before they reach the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q     <= '0;
      eject_q      <= '0;
      reverse_q    <= '0;
      bounce_cw_q  <= '0;
      bounce_ccw_q <= '0;
    end else begin
      inject_q     <= ev_inject;
      eject_q      <= ev_eject;
      reverse_q    <= ev_reverse;
      bounce_cw_q  <= ev_bounce_cw;
      bounce_ccw_q <= ev_bounce_ccw;
    end
  end

  // COUNT CONTROL
  assign clear = reg_valid && reg_we && reg_addr == COUNT_CTRL && reg_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (reg_valid && reg_we && reg_addr == COUNT_CTRL) begin
      enable <= reg_wdata[0];
    end
  end

  // INCREMENTS
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_increment
    assign increment[stop]      = 2'(inject_q[stop]);
    assign increment[stop + 8]  = 2'(eject_q[stop]);
    assign increment[stop + 16] = 2'(reverse_q[stop]);
    assign increment[stop + 24] = 2'(bounce_cw_q[stop]) + 2'(bounce_ccw_q[stop]);
  end

  // COUNTERS
  // A register write is applied after the increment of the same cycle and
  // wins over the event.
  for (genvar index = 0; index < 32; index++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else if (reg_valid && reg_we && reg_addr == 8'(index)) begin
        value <= reg_wdata;
      end else if (enable) begin
        value <= value + 32'(increment[index]);
      end
    end

    assign count[index] = value;
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      if (reg_addr < 8'h20) begin
        reg_rdata <= count[reg_addr[4:0]];
      end else if (reg_addr == COUNT_CTRL) begin
        reg_rdata <= {31'd0, enable};
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
