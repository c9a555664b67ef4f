`timescale 1ns/1ps

module bf_ring_regport (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        rp_req,
  output logic        rp_we,
  output logic [11:0] rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata
);

  // CONTROL
  real    skew_ns = 1.0;
  bit     checks_on = 1'b0;
  int     timeout_cycles = 600;

  // RESULTS
  int      errors = 0;
  int      accesses = 0;
  bit      abandoned = 1'b0;             // the requester was reset during the access
  realtime request_time = 0;
  realtime ack_time = 0;
  longint  edges = 0;
  longint  fall_edge = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, what);
  endtask

  initial begin
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  end

  initial forever begin
    @(posedge clk_reg);
    edges++;
  end

  // The requester belongs to the register-port domain and drops its request
  // as soon as that domain is reset.
  always @(negedge rst_reg_n) begin
    abandoned = 1;
    rp_req = 1'b0;
    fall_edge = edges;
  end

  // outputs while in reset
  initial forever begin
    @(posedge clk_reg);
    #(skew_ns);
    if (checks_on && !rst_reg_n && edges >= fall_edge + 4) begin
      if (rp_ack !== 1'b0 || rp_rdata !== 32'h0)
        fail($sformatf("rp_ack %b rp_rdata %h during the register-port reset", rp_ack, rp_rdata));
    end
  end

  // FOUR-PHASE ACCESS
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 0;
    rdata = '0;
    ack_time = 0;
    @(posedge clk_reg);
    #(skew_ns);
    abandoned = 0;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    rp_req = 1'b1;
    request_time = $realtime;
    accesses++;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      #(skew_ns);
      if (abandoned)
        return;
      if (rp_ack === 1'b1)
        break;
      if ($isunknown(rp_ack))
        fail("rp_ack unknown");
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("no rp_ack for %s of address %h", we ? "write" : "read", addr));
        rp_req = 1'b0;
        return;
      end
    end
    ack_time = $realtime;
    rdata = rp_rdata;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      #(skew_ns);
      if (abandoned)
        return;
      if (rp_ack !== 1'b1)
        break;
      if (!we && rp_rdata !== rdata)
        fail($sformatf("rp_rdata changed from %h to %h while rp_ack was high", rdata, rp_rdata));
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("rp_ack stays high after the request of address %h fell", addr));
        return;
      end
    end
    ok = 1;
  endtask

endmodule
