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
  output logic                        chain_valid,
  output logic                        chain_we,
  output logic [3:0]                  chain_unit,
  output logic [CFG_ADDR_W-1:0]       chain_word,
  output logic [CFG_DATA_W-1:0]       chain_data,
  input  logic                        return_valid,
  input  logic [CFG_DATA_W-1:0]       return_data
);

  logic        start;
  logic        request;      // held high from capture until the ring side acknowledges
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done_sync;

  logic        request_sync;
  logic        launch;
  logic        busy;
  logic        done;
  logic [31:0] read_data;

  // REQUEST CAPTURE
  // A new request is taken only once the ring side has dropped done. After a
  // register port reset, the reset's minimum length keeps a new request from
  // meeting the end of the abandoned access, since done may be one cycle wide.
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
  // The access goes once round the register chain, from the bank of stop 4
  // to that of stop 3, and comes back here with its read data.
  assign launch = !busy && !done && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else begin
      chain_valid <= launch;
      if (launch) begin
        busy <= 1'b1;
      end else if (return_valid) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (done && !request_sync) begin
        done <= 1'b0;
      end
    end
  end

  // ACCESS FIELDS
  // The hold registers are stable from before request rises until done is
  // seen, so the first bank samples them directly when chain_valid is high.
  // A read starts with zero data, which units and words that nobody answers
  // return.
  assign chain_we   = hold_we;
  assign chain_unit = hold_addr[11:8];
  assign chain_word = hold_addr[7:0];
  assign chain_data = hold_we ? hold_wdata : '0;

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (return_valid) begin
      read_data <= hold_we ? '0 : return_data;
    end
  end

endmodule
