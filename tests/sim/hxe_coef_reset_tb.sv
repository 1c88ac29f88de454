`timescale 1ns / 1ps

module hxe_coef_reset_tb;

  import hxe_pkg::*;

  localparam real CORE_PERIOD = 0.84175;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_LENGTH = 30.0;
  localparam real STEP = 0.1;
  localparam int STEPS = 300;
  localparam int REG_TIMEOUT = 200;
  localparam logic [7:0] ADDR_COEF = 8'h80;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic in_ready;
  logic out_valid;
  logic [LANES*SAMPLE_BITS-1:0] out_data;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_clk;

  hxe_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .in_valid   (1'b0),
    .in_data    ('0),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b1),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .scan_clk   (scan_clk)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  task automatic wait_ack(input logic level);
    for (int cycle = 0; reg_ack !== level; cycle++) begin
      if (cycle == REG_TIMEOUT) begin
        $display("COEF-RESET FAIL: reg_ack stays %b", reg_ack);
        $finish;
      end
      @(posedge reg_clk);
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    wait_ack(1'b1);
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  // coefficient 0 of pass 0 in tile 0
  function automatic logic [9:0] stored();
    return dut.u_tile0.u_coef.store_q[0][0][0];
  endfunction

  // sweep
  // Each step writes a known value, then posts a second write and asserts
  // the core reset a step later than before. The write is acknowledged in
  // every case, so the specification keeps its value.
  int lost = 0;
  real first_lost = -1.0;
  real last_lost = -1.0;

  initial begin
    #50;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #200;

    for (int step = 0; step < STEPS; step++) begin
      logic [9:0] value;
      realtime request_time;

      write(ADDR_COEF, 32'h0);
      repeat (10) @(posedge reg_clk);
      value = 10'(step * 37) | 10'h1;

      @(posedge reg_clk);
      #0.1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_COEF;
      reg_wdata = 32'(value);
      request_time = $realtime;
      #(step * STEP);
      core_rst_n = 1'b0;
      #RESET_LENGTH;
      core_rst_n = 1'b1;
      wait_ack(1'b1);
      @(posedge reg_clk);
      #0.1;
      reg_req = 1'b0;
      wait_ack(1'b0);
      repeat (10) @(posedge reg_clk);

      if (stored() !== value) begin
        lost++;
        if (first_lost < 0.0)
          first_lost = step * STEP;
        last_lost = step * STEP;
        $display("step %0d: reset %0.1f ns after the request, stored %03h, written %03h",
          step, step * STEP, stored(), value);
      end
    end

    $display("FIGURE coef_writes_lost %0d of %0d", lost, STEPS);
    if (lost == 0)
      $display("COEF-RESET PASS");
    else
      $display("COEF-RESET FAIL: %0d acknowledged writes lost, reset %0.1f to %0.1f ns after the request",
        lost, first_lost, last_lost);
    $finish;
  end

endmodule
