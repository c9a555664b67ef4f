// Register port with a four-phase handshake on clk_reg and register accesses on the ring clock.
module ring_regport
  import bf_pkg::*;
(
  // REGISTER PORT SIDE
  input  logic                        clk_regport,
  input  logic                        regport_rst_n,
  input  logic                        rp_req,
  input  logic                        rp_we,
  input  logic [11:0]                 rp_addr,
  input  logic [31:0]                 rp_wdata,
  output logic                        rp_ack,
  output logic [31:0]                 rp_rdata,

  // RING SIDE
  input  logic                        clk,
  input  logic                        rst_n,
  output logic [STOPS-1:0]            cfg_valid,
  output logic                        cfg_we,
  output logic [CFG_ADDR_W-1:0]       cfg_addr,
  output logic [CFG_DATA_W-1:0]       cfg_wdata,
  input  logic [STOPS*CFG_DATA_W-1:0] cfg_rdata,    // stop-index major
  output logic                        top_valid,
  input  logic [CFG_DATA_W-1:0]       top_rdata
);

  localparam logic [3:0] TOP_UNIT = 4'd8;

  logic        start;
  logic        request;      // held high from capture until the ring side acknowledges
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done_sync;

  logic        request_sync;
  logic        busy;
  logic [1:0]  wait_count;
  logic        done;
  logic [3:0]  unit;
  logic [31:0] read_data;
  logic [31:0] stop_rdata;

  // REQUEST CAPTURE
  // A new request is taken only once the ring side has dropped done, which
  // is also what stops a request raised just after a register port reset
  // from meeting the end of the abandoned access.
  assign start = regport_rst_n && rp_req && !request && !rp_ack && !done_sync;

  always_ff @(posedge clk_regport) begin
    if (!regport_rst_n) begin
      request <= 1'b0;
      rp_ack  <= 1'b0;
    end else if (!request && !rp_ack) begin
      request <= start;
    end else if (request) begin
      request <= !done_sync;
      rp_ack  <= done_sync;
    end else begin
      rp_ack  <= rp_req;
    end
  end

  // The hold registers load only when a request is taken, so an access
  // that the ring side starts during a register port reset still sees the
  // address and data it was raised with.
  always_ff @(posedge clk_regport) begin
    if (start) begin
      hold_we    <= rp_we;
      hold_addr  <= rp_addr;
      hold_wdata <= rp_wdata;
    end
  end

  // READ DATA RETURN
  // read_data is held by the ring side while done is high.
  always_ff @(posedge clk_regport) begin
    if (!regport_rst_n) begin
      rp_rdata <= '0;
    end else if (request && done_sync) begin
      rp_rdata <= read_data;
    end
  end

  // CROSSINGS
  bf_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  bf_sync u_done_sync (
    .clk      (clk_regport),
    .async_in (done),
    .sync_out (done_sync)
  );

  // RING SIDE SEQUENCE
  // The hold registers are stable from before request rises until done is
  // seen, so the ring side samples them directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      wait_count <= '0;
      cfg_valid  <= '0;
      top_valid  <= 1'b0;
    end else begin
      cfg_valid <= '0;
      top_valid <= 1'b0;

      if (!busy && !done && request_sync) begin
        busy       <= 1'b1;
        wait_count <= '0;
        for (int stop = 0; stop < STOPS; stop++) begin
          cfg_valid[stop] <= hold_addr[11:8] == 4'(stop);
        end
        top_valid <= hold_addr[11:8] == TOP_UNIT;
      end else if (busy) begin
        wait_count <= wait_count + 2'd1;
        if (wait_count == 2'd2) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (done && !request_sync) begin
        done <= 1'b0;
      end
    end
  end

  // ACCESS BUS
  always_ff @(posedge clk) begin
    if (!busy && !done && request_sync) begin
      cfg_we    <= hold_we;
      cfg_addr  <= hold_addr[7:0];
      cfg_wdata <= hold_wdata;
      unit      <= hold_addr[11:8];
    end
  end

  // READ CAPTURE
  // Stop read data is sampled three cycles after cfg_valid rises.
  assign stop_rdata = cfg_rdata[32 * unit[2:0] +: 32];

  always_ff @(posedge clk) begin
    if (busy && wait_count == 2'd2) begin
      if (cfg_we) begin
        read_data <= '0;
      end else if (unit < TOP_UNIT) begin
        read_data <= stop_rdata;
      end else if (unit == TOP_UNIT) begin
        read_data <= top_rdata;
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
