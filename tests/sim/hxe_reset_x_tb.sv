`timescale 1ns / 1ps

module hxe_reset_x_tb;

  import hxe_pkg::*;

  localparam int BEAT_BITS = LANES * SAMPLE_BITS;
  localparam int CFG_WORDS = 84;
  localparam int CASE_BEATS = 4096;
  localparam real CORE_PERIOD = 0.84175;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_OFFSET = 1.3;
  localparam int RESET_CORE_CYCLES = 24;
  localparam int RESET_REG_CYCLES = 4;
  localparam int FILL_CYCLES = 400;
  localparam int REG_TIMEOUT = 200;
  localparam int FRAME_TIMEOUT = 20000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h03;
  localparam logic [7:0] ADDR_COEF = 8'h80;
  localparam logic [31:0] ID_VALUE = 32'h4858_4501;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic in_valid = 1'b0;
  logic [BEAT_BITS-1:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [BEAT_BITS-1:0] out_data;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [REG_DATA_BITS-1:0] reg_wdata;
  logic reg_ack;
  logic [REG_DATA_BITS-1:0] reg_rdata;
  logic reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_clk;

  hxe_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // the reset is taken as acted once its minimum length has passed
  bit in_reset;
  bit checking;
  longint core_cycle;
  int core_checks;
  int reg_checks;

  function automatic void fail(input string message);
    $fatal(1, "RESET-X FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b, out_valid %b in the core reset", in_ready, out_valid));
    if (checking) begin
      if ($isunknown(in_ready)) fail("in_ready is unknown");
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid && $isunknown(out_data)) fail($sformatf("out_data is %h while out_valid is high", out_data));
      core_checks++;
    end
  end

  // scan_clk is a gated clock, so it is looked at in both halves of the cycle
  always @(core_clk) begin
    if (checking && scan_clk !== 1'b0) fail($sformatf("scan_clk is %b in functional mode", scan_clk));
  end

  always @(posedge reg_clk) begin
    if (in_reset && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b in the register reset", reg_ack));
    if (checking) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if ($isunknown(reg_irq)) fail("reg_irq is unknown");
      if (reg_ack && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      reg_checks++;
    end
  end

  // register port
  // Address and data are left unknown outside a request, so that they can
  // reach nothing but the held data registers.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    int edges;
    @(posedge reg_clk);
    #(0.5);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge reg_clk);
      if (++edges > REG_TIMEOUT) fail($sformatf("no acknowledge of %02h", addr));
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    #(0.5);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    edges = 0;
    do begin
      @(posedge reg_clk);
      if (++edges > REG_TIMEOUT) fail($sformatf("reg_ack of %02h never fell", addr));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, addr, data, value);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 'x, value);
  endtask

  // small frame
  logic [31:0] case_cfg [CFG_WORDS];
  logic [BEAT_BITS-1:0] case_in [CASE_BEATS];
  logic [BEAT_BITS-1:0] case_out [CASE_BEATS];
  int in_total;
  int out_total;
  int in_count;
  int out_count;
  bit streaming;

  always @(posedge core_clk) begin
    if (streaming && in_valid && in_ready) in_count++;
    if (streaming && out_valid && out_ready) begin
      if (out_data !== case_out[out_count]) fail($sformatf("output beat %0d is %h, expected %h", out_count,
                                                           out_data, case_out[out_count]));
      out_count++;
    end
    #(CORE_PERIOD * 0.1);
    in_valid = streaming && in_count < in_total;
    in_data = in_valid ? case_in[in_count] : 'x;
  end

  initial begin
    logic [31:0] value;
    real reset_ns;

    // case files
    $readmemh("tests/cases/small.cfg.hex", case_cfg);
    $readmemh("tests/cases/small.in.hex", case_in);
    $readmemh("tests/cases/small.out.hex", case_out);
    in_total = case_cfg[2];
    out_total = case_cfg[3];
    if (in_total <= 0 || in_total > CASE_BEATS || out_total <= 0 || out_total > CASE_BEATS)
      fail($sformatf("case small holds %0d input and %0d output beats", in_total, out_total));

    // Both resets are asserted at time 0 for exactly their minimum length.
    // A reset pin left unknown reads as released in the synchronizers, and
    // the design would then run on unknown state before any reset.
    reset_ns = RESET_CORE_CYCLES * CORE_PERIOD;
    if (RESET_REG_CYCLES * REG_PERIOD > reset_ns) reset_ns = RESET_REG_CYCLES * REG_PERIOD;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_reset = 1'b1;
    #(reset_ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_reset = 1'b0;
    checking = 1'b1;
    $display("reset: both asserted for %0.3f ns, released at %0.3f ns", reset_ns, $realtime);

    // bank fill
    repeat (FILL_CYCLES) @(posedge core_clk);
    reg_read_word(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS is %h after the fill", value));
    $display("fill: INIT_DONE read back at core cycle %0d", core_cycle);
    reg_read_word(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));

    // frame
    reg_write_word(ADDR_GEOMETRY, case_cfg[0]);
    for (int i = 0; i < 80; i++) reg_write_word(ADDR_COEF + 8'(i / 10 * 16 + i % 10 / 5 * 8 + i % 5), case_cfg[4 + i]);
    out_ready = 1'b1;
    streaming = 1'b1;
    reg_write_word(ADDR_CTRL, 32'h1);
    fork
      wait (out_count == out_total);
      begin
        repeat (FRAME_TIMEOUT) @(posedge core_clk);
        fail($sformatf("frame stopped at input beat %0d, output beat %0d", in_count, out_count));
      end
    join_any
    disable fork;
    repeat (50) @(posedge core_clk);
    reg_read_word(ADDR_STATUS, value);
    if (value[0] !== 1'b0 || value[8] !== 1'b1) fail($sformatf("STATUS is %h after the frame", value));

    $display("frame: %0d input and %0d output beats", in_count, out_count);
    $display("checks: %0d core cycles and %0d register cycles with known outputs", core_checks, reg_checks);
    $display("RESET-X PASS");
    $finish;
  end

endmodule
