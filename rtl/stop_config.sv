// Configuration registers of the stop and their ring-clock access bus.
module stop_config
  import bf_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int CREDITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STOP_W-1:0]     local_id,

  input  logic                  cfg_valid,
  input  logic                  cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [11:0]           cfg_wdata,  // widest writable field
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  input  logic                  self_dest_seen,
  output logic [3:0]            est_read_index,  // {stop, dir}
  input  logic [EST_W-1:0]      est_read_value,

  output logic [3:0]            weight_hop,
  output logic [3:0]            weight_est,
  output logic [3:0]            margin,
  output logic [1:0]            filter_shift,
  output logic [3:0]            decay_shift,
  output logic [3:0]            classmap,
  output logic [5:0]            starve_limit
);

  logic                  bus_valid;
  logic                  bus_we;
  logic [CFG_ADDR_W-1:0] bus_addr;
  logic [11:0]           bus_wdata;
  logic [11:0]           arb_reg;
  logic [1:0]            filter_shift_reg;
  logic [3:0]            decay_shift_reg;
  logic [3:0]            classmap_reg;
  logic [5:0]            starve_reg;
  logic                  self_dest;
  logic                  write;
  logic [11:0]           read_data;  // widest readable field
  logic [11:0]           read_q;

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_we <= cfg_we;
    bus_addr <= cfg_addr;
    bus_wdata <= cfg_wdata;
  end

  assign write = bus_valid && bus_we;

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_reg <= ARB_RESET;
      filter_shift_reg <= FILTER_RESET[1:0];
      decay_shift_reg <= FILTER_RESET[7:4];
      classmap_reg <= CLASSMAP_RESET;
      starve_reg <= STARVE_RESET;
    end else if (write) begin
      if (bus_addr == REG_ARB) begin
        arb_reg <= bus_wdata[11:0];
      end
      if (bus_addr == REG_FILTER) begin
        filter_shift_reg <= bus_wdata[1:0];
        decay_shift_reg <= bus_wdata[7:4];
      end
      if (bus_addr == REG_CLASSMAP) begin
        classmap_reg <= bus_wdata[3:0];
      end
      if (bus_addr == REG_STARVE) begin
        starve_reg <= (bus_wdata[5:0] == 6'd0) ? 6'd1 : bus_wdata[5:0];
      end
    end
  end

  // A clearing write is applied after the event, so it wins in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      self_dest <= 1'b0;
    end else if (write && bus_addr == REG_STATUS && bus_wdata[0]) begin
      self_dest <= 1'b0;
    end else if (self_dest_seen) begin
      self_dest <= 1'b1;
    end
  end

  // READ
  assign est_read_index = bus_addr[3:0];

  always_comb begin
    read_data = '0;
    case (bus_addr)
      REG_ID: begin
        read_data[2:0] = local_id;
        read_data[7:4] = 4'(DEPTH);
        read_data[11:8] = 4'(CREDITS);
      end
      REG_ARB: read_data[11:0] = arb_reg;
      REG_FILTER: read_data[7:0] = {decay_shift_reg, 2'b00, filter_shift_reg};
      REG_CLASSMAP: read_data[3:0] = classmap_reg;
      REG_STARVE: read_data[5:0] = starve_reg;
      REG_STATUS: read_data[0] = self_dest;
      default: begin
        if (bus_addr[7:4] == REG_EST[7:4]) begin
          read_data[EST_W-1:0] = est_read_value;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else if (bus_valid && !bus_we) begin
      read_q <= read_data;
    end
  end

  assign cfg_rdata = {{(CFG_DATA_W - 12){1'b0}}, read_q};

  // FIELDS
  assign weight_hop = arb_reg[3:0];
  assign weight_est = arb_reg[7:4];
  assign margin = arb_reg[11:8];
  assign filter_shift = filter_shift_reg;
  assign decay_shift = decay_shift_reg;
  assign classmap = classmap_reg;
  assign starve_limit = starve_reg;

endmodule
