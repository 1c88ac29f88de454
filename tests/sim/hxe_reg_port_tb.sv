`timescale 1ns / 1ps

module hxe_reg_port_tb;

  import hxe_pkg::*;

  localparam real REG_PERIOD = 5.0;
  localparam real SAMPLE_DELAY = 0.05;
  localparam int ACK_TIMEOUT = 200;
  localparam int TRANSFERS_PER_PAIR = 16;
  localparam int QUIET_CYCLES = 16;

  // reg_clk edges between the master seeing reg_ack change and moving reg_req
  localparam int RELEASE_DELAYS [6] = '{0, 1, 2, 3, 4, 6};
  localparam int REQUEST_DELAYS [5] = '{0, 1, 2, 3, 5};

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h03;
  localparam logic [7:0] ADDR_SEC_COUNT = 8'h04;
  localparam logic [7:0] ADDR_DED_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ECC_INJECT = 8'h06;
  localparam logic [7:0] ADDR_LOCKSTEP_TEST = 8'h07;
  localparam logic [7:0] ADDR_PHASE_COUNT = 8'h08;
  localparam logic [7:0] ADDR_COEF = 8'h80;

  localparam logic [31:0] GEOMETRY_RESET = 32'h000F_086F;
  localparam logic [31:0] GEOMETRY_MASK = 32'h070F_0FFF;
  localparam logic [31:0] ECC_INJECT_MASK = 32'h0000_7FF3;
  localparam logic [31:0] STATUS_INIT_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_LOCKSTEP = 32'h0000_0400;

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

  // clocks
  // The core clock is unrelated to reg_clk, and its period changes between
  // sweeps at a falling edge.
  real core_period = 0.84175;
  real core_periods [$];

  // results
  logic [31:0] id_value;
  int transfers = 0;
  int reads = 0;
  int writes = 0;
  int irq_checks = 0;
  int irq_high = 0;
  int lockstep_reads = 0;
  int reg_cycles = 0;
  int release_delay = 0;
  int request_delay = 0;

  always @(posedge reg_clk) reg_cycles++;

  function automatic void fail(input string message);
    $display("REG-PORT FAIL at %0.3f ns: %s (core period %0.5f ns, release %0d, request %0d)", $realtime, message,
             core_period, release_delay, request_delay);
    $finish;
  endfunction

  // register model
  logic [2:0] irq_enable = '0;
  logic [31:0] geometry = GEOMETRY_RESET;
  logic [31:0] injection = '0;
  logic lockstep_inject = 1'b0;
  logic lockstep_flag = 1'b0;
  logic init_seen = 1'b0;

  function automatic void expected(input logic [7:0] address, output logic [31:0] mask, output logic [31:0] value);
    mask = '1;
    value = '0;
    case (address)
      ADDR_ID: value = id_value;
      ADDR_CTRL: value[10:8] = irq_enable;
      ADDR_STATUS: begin
        // INIT_DONE is set once the banks are filled, and then stays
        if (!init_seen) mask = ~STATUS_INIT_DONE;
        value[1] = init_seen;
        value[10] = lockstep_flag;
      end
      ADDR_GEOMETRY: value = geometry;
      ADDR_ECC_INJECT: value = injection;
      ADDR_LOCKSTEP_TEST: value[0] = lockstep_inject;
      default: value = '0;
    endcase
  endfunction

  function automatic void performed(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_CTRL: irq_enable = data[10:8];
      ADDR_STATUS: if (data[10] && !lockstep_inject) lockstep_flag = 1'b0;
      ADDR_GEOMETRY: geometry = data & GEOMETRY_MASK;
      ADDR_ECC_INJECT: injection = data & ECC_INJECT_MASK;
      ADDR_LOCKSTEP_TEST: begin
        lockstep_inject = data[0];
        if (data[0]) lockstep_flag = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // Writes leave START at 0, so that no frame starts, and give the injection
  // kind 0 or 3, which arm nothing. Every other field takes random bits.
  function automatic logic [31:0] write_data(input logic [7:0] address);
    logic [31:0] data;
    data = $urandom;
    case (address)
      ADDR_CTRL: data[0] = 1'b0;
      ADDR_ECC_INJECT: data[1:0] = {2{data[0]}};
      ADDR_LOCKSTEP_TEST: data[0] = $urandom_range(3, 0) == 0;
      default: ;
    endcase
    return data;
  endfunction

  function automatic logic [7:0] random_address();
    case ($urandom_range(11, 0))
      0: return ADDR_ID;
      1: return ADDR_CTRL;
      2, 3: return ADDR_STATUS;
      4, 5: return ADDR_GEOMETRY;
      6: return $urandom_range(1, 0) ? ADDR_SEC_COUNT : ADDR_DED_COUNT;
      7: return ADDR_ECC_INJECT;
      8: return ADDR_LOCKSTEP_TEST;
      9: return ADDR_PHASE_COUNT;
      10: return 8'($urandom_range(8'h7f, 8'h09));
      default: return ADDR_COEF | 8'($urandom_range(8'h7f, 0));
    endcase
  endfunction

  // master
  task automatic next_edge();
    @(posedge reg_clk);
    #(SAMPLE_DELAY);
    if ($isunknown(reg_ack) || $isunknown(reg_irq)) fail("reg_ack or reg_irq is unknown");
  endtask

  // The master drives a request, holds it for release_delay edges after it
  // has seen reg_ack high, and waits request_delay edges after it has seen
  // reg_ack low. Delay 0 moves reg_req just after the edge that changed
  // reg_ack. Once reg_ack is high the other inputs take random values.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] reply;
    int edges;

    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      next_edge();
      if (++edges > ACK_TIMEOUT) fail($sformatf("no reg_ack for the %s of %02h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);

    reply = reg_rdata;
    if (write) begin
      performed(address, data);
      writes++;
      if (reply !== '0) fail($sformatf("reg_rdata is %08h after the write of %02h", reply, address));
    end else begin
      expected(address, mask, value);
      reads++;
      if ((reply & mask) !== (value & mask))
        fail($sformatf("read of %02h returns %08h, expected %08h under mask %08h", address, reply, value, mask));
      if (address == ADDR_STATUS && reply[1]) init_seen = 1'b1;
      if (address == ADDR_STATUS && reply[10]) lockstep_reads++;
    end
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;

    for (int edge_count = 0; edge_count < release_delay; edge_count++) begin
      next_edge();
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while reg_req was high, at %02h", address));
      if (reg_rdata !== reply) fail($sformatf("reg_rdata of %02h moved while reg_ack was high", address));
    end

    reg_req = 1'b0;
    edges = 0;
    do begin
      next_edge();
      if (reg_ack === 1'b1 && reg_rdata !== reply) fail($sformatf("reg_rdata of %02h moved while reg_ack was high", address));
      if (++edges > ACK_TIMEOUT) fail($sformatf("reg_ack stays high after the transfer at %02h", address));
    end while (reg_ack !== 1'b0);

    for (int edge_count = 0; edge_count < request_delay; edge_count++) begin
      next_edge();
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack rose with no request, after the transfer at %02h", address));
    end
    transfers++;
  endtask

  task automatic random_transfer();
    logic [7:0] address;
    bit write;
    address = random_address();
    write = $urandom_range(1, 0);
    transfer(write, address, write ? write_data(address) : 32'h0);
  endtask

  // With the port idle for a while, reg_irq must show the flags and enables
  // of the model. It lags the core by its synchronizer and the core's flops.
  task automatic check_quiet();
    repeat (QUIET_CYCLES) begin
      next_edge();
      if (reg_ack !== 1'b0) fail("reg_ack rose with no request");
    end
    if (reg_irq !== (lockstep_flag && irq_enable[2]))
      fail($sformatf("reg_irq is %b with STATUS.LOCKSTEP %b and IRQ_EN_LOCKSTEP %b", reg_irq, lockstep_flag, irq_enable[2]));
    irq_checks++;
    if (reg_irq) irq_high++;
  endtask

  // one read of every register
  task automatic read_back();
    transfer(1'b0, ADDR_ID, 32'h0);
    transfer(1'b0, ADDR_CTRL, 32'h0);
    transfer(1'b0, ADDR_STATUS, 32'h0);
    transfer(1'b0, ADDR_GEOMETRY, 32'h0);
    transfer(1'b0, ADDR_SEC_COUNT, 32'h0);
    transfer(1'b0, ADDR_DED_COUNT, 32'h0);
    transfer(1'b0, ADDR_ECC_INJECT, 32'h0);
    transfer(1'b0, ADDR_LOCKSTEP_TEST, 32'h0);
    transfer(1'b0, ADDR_PHASE_COUNT, 32'h0);
  endtask

  initial begin
    string periods;
    int seed;
    int start;
    int position;
    real reset_ns;

    if (!$value$plusargs("id=%h", id_value)) begin
      $display("REG-PORT ERROR: no +id= given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // +core_periods=0.84175,5.0 in ns, one sweep each
    if (!$value$plusargs("core_periods=%s", periods)) periods = "0.84175";
    start = 0;
    for (position = 0; position <= periods.len(); position++) begin
      if (position == periods.len() || periods[position] == ",") begin
        core_periods.push_back(periods.substr(start, position - 1).atoreal());
        start = position + 1;
      end
    end
    foreach (core_periods[i]) if (core_periods[i] <= 0.0) begin
      $display("REG-PORT ERROR: cannot read +core_periods=%s", periods);
      $finish;
    end

    core_period = core_periods[0];
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #($urandom_range(4999, 1) / 1000.0);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // both resets from power-up, for the longer of the two minimum lengths
    // at the slowest core clock
    $assertoff;
    reset_ns = 4 * REG_PERIOD;
    foreach (core_periods[i]) if (24 * core_periods[i] > reset_ns) reset_ns = 24 * core_periods[i];
    #(reset_ns + REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $asserton;
    repeat (4) next_edge();
    if (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_irq !== 1'b0) fail("reg_ack, reg_rdata or reg_irq not 0 after the resets");

    foreach (core_periods[sweep]) begin
      if (sweep > 0) begin
        @(negedge core_clk);
        core_period = core_periods[sweep];
      end
      release_delay = 1;
      request_delay = 1;
      read_back();
      foreach (RELEASE_DELAYS[i]) begin
        foreach (REQUEST_DELAYS[j]) begin
          release_delay = RELEASE_DELAYS[i];
          request_delay = REQUEST_DELAYS[j];
          repeat (TRANSFERS_PER_PAIR) random_transfer();
          check_quiet();
        end
      end
      release_delay = 1;
      request_delay = 1;
      read_back();
      check_quiet();
      $display("sweep %0d: core period %0.5f ns, %0d transfers so far", sweep, core_period, transfers);
    end

    if (!init_seen) fail("STATUS.INIT_DONE never read as set");
    $display("FIGURE transfers %0d", transfers);
    $display("FIGURE reads %0d", reads);
    $display("FIGURE writes %0d", writes);
    $display("FIGURE irq_checks %0d, %0d of them high", irq_checks, irq_high);
    $display("FIGURE lockstep_reads %0d", lockstep_reads);
    $display("FIGURE reg_cycles %0d", reg_cycles);
    $display("REG-PORT PASS");
    $finish;
  end

endmodule
