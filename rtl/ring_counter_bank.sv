// Traffic counters of one stop and that stop's stage of the register chain.
module ring_counter_bank
  import bf_pkg::*;
#(
  parameter int STOP = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // STOP EVENTS
  input  logic                  ev_inject,
  input  logic                  ev_eject,
  input  logic                  ev_reverse,
  input  logic                  ev_bounce_cw,
  input  logic                  ev_bounce_ccw,

  // REGISTER CHAIN
  input  logic                  in_valid,
  input  logic                  in_we,
  input  logic [3:0]            in_unit,
  input  logic [CFG_ADDR_W-1:0] in_word,
  input  logic [CFG_DATA_W-1:0] in_data,      // write data, or read data so far
  output logic                  out_valid,
  output logic                  out_we,
  output logic [3:0]            out_unit,
  output logic [CFG_ADDR_W-1:0] out_word,
  output logic [CFG_DATA_W-1:0] out_data,

  // TILE REGISTER BUS
  output logic                  cfg_valid,
  output logic                  cfg_we,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic [CFG_DATA_W-1:0] cfg_rdata
);

  localparam logic [3:0] TOP_UNIT   = 4'd8;
  localparam logic [7:0] COUNT_CTRL = 8'h20;

  logic        tile_access;
  logic        read_counter;
  logic        read_control;
  logic        write_top;
  logic        write_counter;
  logic        write_control;
  logic        clear;
  logic        enable;
  logic [1:0]  tile_wait;
  logic [1:0]  increment [4];       // INJECT, EJECT, REVERSE, BOUNCE
  logic [31:0] count     [4];
  logic [31:0] stage_data;

  // ACCESS DECODE
  // Reads are answered as the access passes. Writes act a cycle later from
  // the stage register, which keeps the fan-out to the counters off the
  // long wires between banks.
  assign tile_access   = in_valid && in_unit == 4'(STOP);
  assign read_counter  = in_valid && !in_we && in_unit == TOP_UNIT && in_word[7:5] == 3'd0 && in_word[2:0] == 3'(STOP);
  assign read_control  = in_valid && !in_we && in_unit == TOP_UNIT && in_word == COUNT_CTRL;
  assign write_top     = out_valid && out_we && out_unit == TOP_UNIT;
  assign write_counter = write_top && out_word[7:5] == 3'd0 && out_word[2:0] == 3'(STOP);
  assign write_control = write_top && out_word == COUNT_CTRL;

  // COUNT CONTROL
  // Each bank keeps its own copy of COUNT_CTRL and takes every write to it,
  // so enable and clear reach all stops.
  assign clear = write_control && out_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else if (write_control) begin
      enable <= out_data[0];
    end
  end

  // INCREMENTS
  assign increment[0] = 2'(ev_inject);
  assign increment[1] = 2'(ev_eject);
  assign increment[2] = 2'(ev_reverse);
  assign increment[3] = 2'(ev_bounce_cw) + 2'(ev_bounce_ccw);

  // COUNTERS
  // A register write is applied after the increment of the same cycle and
  // wins over the event. The sums are formed from the counter alone and the
  // event only selects one, because the tile's pulse arrives late.
  // Both sums are kept, so that synthesis cannot fold the event into the
  // adder's carry chain.
  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic [31:0] value;
    logic [31:0] next;
    (* keep *) logic [31:0] plus_one;
    (* keep *) logic [31:0] plus_two;

    assign plus_one = value + 32'd1;
    assign plus_two = value + 32'd2;

    always_comb begin
      case (increment[index])
        2'd1:    next = plus_one;
        2'd2:    next = plus_two;
        default: next = value;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else if (write_counter && out_word[4:3] == 2'(index)) begin
        value <= out_data;
      end else if (enable) begin
        value <= next;
      end
    end

    assign count[index] = value;
  end

  // OWN READ DATA
  always_comb begin
    stage_data = in_data;
    if (read_counter) begin
      stage_data = count[in_word[4:3]];
    end else if (read_control) begin
      stage_data = {31'd0, enable};
    end
  end

  // CHAIN STAGE
  // An access to this stop's tile is held for the three cycles the tile
  // needs to return cfg_rdata, then passed on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      tile_wait <= '0;
      out_valid <= 1'b0;
    end else begin
      cfg_valid <= tile_access;
      tile_wait <= {tile_wait[0], cfg_valid};
      out_valid <= (in_valid && !tile_access) || tile_wait[1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_we   <= in_we;
      out_unit <= in_unit;
      out_word <= in_word;
      out_data <= stage_data;
    end else if (tile_wait[1] && !out_we) begin
      out_data <= cfg_rdata;
    end
  end

  // TILE BUS
  assign cfg_we    = out_we;
  assign cfg_addr  = out_word;
  assign cfg_wdata = out_data;

endmodule
