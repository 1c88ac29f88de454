module hxe_regs_port
  import hxe_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,
  output logic                     reg_irq,
  output logic                     port_req,
  output logic                     port_write,
  output logic [REG_ADDR_BITS-1:0] port_addr,
  output logic [REG_DATA_BITS-1:0] port_wdata,
  input  logic                     core_ack,
  input  logic [REG_DATA_BITS-1:0] core_rdata,
  input  logic                     core_irq
);

  logic reset_n;
  logic req_q;
  logic ack_q;
  logic ack_sync;
  logic irq_sync;
  logic issue;
  logic done;

  // reg_rst_n is registered once before it reaches any D pin. It falls
  // asynchronously, and a reset that begins near an edge could otherwise
  // load part of a request into the held data.
  always_ff @(posedge reg_clk) begin
    reset_n <= reg_rst_n;
  end

  // crossings from the core
  hxe_sync_ff u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  hxe_sync_ff u_irq_sync (
    .clk (reg_clk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // handshake
  assign issue = reset_n && req_q && !port_req && !ack_q && !ack_sync;
  assign done = port_req && ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      req_q <= 1'b0;
      port_req <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
      reg_irq <= 1'b0;
    end else begin
      req_q <= reg_req;

      if (issue) begin
        port_req <= 1'b1;
      end else if (done) begin
        port_req <= 1'b0;
      end

      if (done) begin
        ack_q <= 1'b1;
      end else if (!req_q) begin
        ack_q <= 1'b0;
      end

      if (done) begin
        reg_rdata <= core_rdata;
      end

      reg_irq <= irq_sync;
    end
  end

  // Held data has no reset. The core may still sample it after this side
  // has been reset in the middle of a transfer.
  always_ff @(posedge reg_clk) begin
    if (issue) begin
      port_write <= reg_write;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // the synchronizer output clears at once, so no transfer is acknowledged in reset
  assign reg_ack = ack_q && reg_rst_n;

  // four-phase order toward the core
  port_req_rise: assert property (
    @(posedge reg_clk) disable iff (!reset_n)
    $rose(port_req) |-> !$past(ack_sync) && !$past(ack_q)
  );

  port_req_fall: assert property (
    @(posedge reg_clk) disable iff (!reset_n)
    $fell(port_req) |-> $past(ack_sync)
  );

  ack_rise: assert property (
    @(posedge reg_clk) disable iff (!reset_n)
    $rose(ack_q) |-> $past(port_req) && $past(ack_sync)
  );

  ack_fall: assert property (
    @(posedge reg_clk) disable iff (!reset_n)
    $fell(ack_q) |-> !$past(req_q)
  );

  held_data_stable: assert property (
    @(posedge reg_clk)
    port_req |=> $stable({port_write, port_addr, port_wdata})
  );

endmodule
