`timescale 1ns / 1ps

module hxe_shift_tb;

  import hxe_pkg::*;

`ifdef SHIFT_TILE
  localparam int CHAINS = TILE_CHAINS;
  localparam int CORE_CHAINS = TILE_CHAINS;
  localparam int ROUND_CYCLES = 1;
`else
  localparam int CHAINS = SCAN_CHAINS;
  localparam int CORE_CHAINS = SCAN_CHAINS - 1;
  localparam int ROUND_CYCLES = 6;
`endif
  localparam int REG_CHAIN = CHAINS - 1;
  localparam int PAIRS = TILES / 2;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_OFFSET = 1.3;
  localparam int RESET_CYCLES = 24;
  localparam int MAX_ROUNDS = 4096;
  localparam int MARGIN_ROUNDS = 48;
  localparam int START_TIMEOUT = 200;
  localparam int CAPTURE_WINDOW = 48;
  localparam int RESUME_TIMEOUT = 48;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // core period in ns, +core_period=NS for another speed grade
  function automatic real core_period_argument();
    real period = 0.842;
    void'($value$plusargs("core_period=%f", period));
    return period;
  endfunction

  real core_period = core_period_argument();

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // design under test
`ifdef SHIFT_TILE
  wire [33:0] xch_left0, xch_left1, xch_right0, xch_right1;
  wire [11:0] res_data0, res_data1;
  wire res_valid, sync_done, xch_valid;
  wire scan_clk = 1'b0;

  hxe_tile dut (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .seq_pass    ('0),
    .seq_release (1'b0),
    .win_valid   (1'b0),
    .win_emit    (1'b0),
    .win_last    (1'b0),
    .win_kind    ('0),
    .win_col     ('0),
    .win_data0   ('0),
    .win_data1   ('0),
    .res_valid   (res_valid),
    .res_data0   (res_data0),
    .res_data1   (res_data1),
    .sync_done   (sync_done),
    .xch_valid   (xch_valid),
    .xch_left0   (xch_left0),
    .xch_left1   (xch_left1),
    .xch_right0  (xch_right0),
    .xch_right1  (xch_right1)
  );
`else
  wire in_ready, out_valid, reg_ack, reg_irq, scan_clk;
  wire [LANES*SAMPLE_BITS-1:0] out_data;
  wire [REG_DATA_BITS-1:0] reg_rdata;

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
    .out_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_clk   (scan_clk)
  );

  // gate outputs, by hierarchical reference into the netlist
  wire [5:0] gate_clock = {
    dut.\u_test_clock.u_gate_scan_clk.u_icg .GCLK,
    dut.\u_test_clock.u_gate_pair3.u_icg .GCLK,
    dut.\u_test_clock.u_gate_pair2.u_icg .GCLK,
    dut.\u_test_clock.u_gate_pair1.u_icg .GCLK,
    dut.\u_test_clock.u_gate_pair0.u_icg .GCLK,
    dut.\u_test_clock.u_gate_spine.u_icg .GCLK
  };
`endif

  int length [CHAINS];
  logic pattern [CHAINS][MAX_ROUNDS];
  int rounds;
  int reg_rounds;
  int checked [CHAINS];
  int wrong [CHAINS];
  int phase_edges [CHAINS];
  int errors = 0;
  int flip_chain = -1;
  int flip_round = 3;
  bit reg_done = 1'b0;
  int seed = 1;
  int vcd_rounds = 0;
  int longest = 0;
  bit capture_run;

  // chain c of the top: tiles first, tile pair k is tiles k and k + PAIRS
  function automatic int phase(int chain);
`ifdef SHIFT_TILE
    return 0;
`else
    if (chain < TILES * TILE_CHAINS) begin
      return (chain / TILE_CHAINS) % PAIRS;
    end
    return 0;
`endif
  endfunction

  // Every scan flop inverts (QN only) and the stitching adds buffers alone,
  // so a chain of odd length inverts.
  function automatic logic expected(int chain, int round);
    int first;
    first = round - length[chain] + 1;
    if (round < 0 || first < 0) begin
      return 1'bx;
    end
    return pattern[chain][first] ^ length[chain][0] ^ (chain == flip_chain && first == flip_round);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endfunction

  // one sample of a chain at core cycle k of round r, before or after its phase edge
  function automatic void check_chain(int chain, int round, int cycle);
    logic want;
    logic current;
    logic previous;
    current = expected(chain, round);
    previous = expected(chain, round - 1);
    want = cycle >= phase(chain) ? current : previous;
    if (want === 1'bx) begin
      return;
    end
    checked[chain]++;
    if (scan_out[chain] !== want) begin
      wrong[chain]++;
      fail($sformatf("chain %0d round %0d cycle %0d: scan_out %b, expected %b",
                     chain, round, cycle, scan_out[chain], want));
    end
    if (cycle == phase(chain) && previous !== 1'bx && current !== previous) begin
      phase_edges[chain]++;
    end
  endfunction

  task automatic drive_core_chains(int round);
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][round];
    end
  endtask

  task automatic reset_design();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // first sample point of the first round
  task automatic find_first_round();
`ifdef SHIFT_TILE
    @(posedge core_clk);
    #(core_period / 4);
`else
    for (int cycle = 0; cycle < START_TIMEOUT; cycle++) begin
      @(posedge core_clk);
      #(core_period / 4);
      if (scan_clk === 1'b1) begin
        return;
      end
    end
    $fatal(1, "SHIFT FAIL: no scan_clk pulse within %0d core cycles of the reset", START_TIMEOUT);
`endif
  endtask

  task automatic shift_rounds(int first, int count);
    for (int round = first; round < first + count; round++) begin
      for (int cycle = 0; cycle < ROUND_CYCLES; cycle++) begin
        if (round > 0 || cycle > 0) begin
          @(posedge core_clk);
          #(core_period / 4);
        end
`ifndef SHIFT_TILE
        if (scan_clk !== (cycle == 0)) begin
          fail($sformatf("round %0d cycle %0d: scan_clk is %b", round, cycle, scan_clk));
        end
`endif
        for (int chain = 0; chain < CORE_CHAINS; chain++) begin
          check_chain(chain, round, cycle);
        end
        if (cycle == ROUND_CYCLES - 1) begin
          #(core_period / 2);
          drive_core_chains(round + 1);
        end
      end
    end
  endtask

  // The register chain shifts on reg_clk, which is asynchronous to core_clk.
  task automatic shift_register_chain();
`ifndef SHIFT_TILE
    scan_in[REG_CHAIN] = pattern[REG_CHAIN][0];
    for (int round = 0; round < reg_rounds; round++) begin
      @(posedge reg_clk);
      #(REG_PERIOD / 4);
      check_chain(REG_CHAIN, round, 0);
      #(REG_PERIOD / 2);
      scan_in[REG_CHAIN] = pattern[REG_CHAIN][round + 1];
    end
`endif
    reg_done = 1'b1;
  endtask

`ifndef SHIFT_TILE
  // gate pulses from the fall of scan_en on
  localparam int GATES = 6;
  localparam int SCAN_CLK_GATE = 5;

  bit recording = 1'b0;
  real pulse_time [GATES][$];
  int capture_pulses = 2;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_record
    always @(posedge gate_clock[gate]) begin
      if (recording) begin
        pulse_time[gate].push_back($realtime);
      end
    end
  end

  // The round under way when scan_en falls still shifts, so capture is
  // counted from the first round edge at which scan_clk stays low.
  task automatic capture();
    string gate_name [GATES] = '{"spine", "pair0", "pair1", "pair2", "pair3", "scan_clk"};
    real capture_start = -1.0;
    int first_cycle [GATES];
    int count [GATES];
    int tail [GATES];
    int cycle;
    bit resumed = 1'b0;

    @(posedge core_clk);
    #(core_period / 4);
    scan_en = 1'b0;
    recording = 1'b1;
    for (int round = 0; round < 4 && capture_start < 0.0; round++) begin
      repeat (ROUND_CYCLES) @(posedge core_clk);
      #(core_period / 4);
      if (scan_clk !== 1'b1) begin
        capture_start = $realtime - core_period / 4;
      end
    end
    if (capture_start < 0.0) begin
      fail("scan_clk kept pulsing after scan_en fell");
      return;
    end
    repeat (CAPTURE_WINDOW) @(posedge core_clk);
    #(core_period / 4);
    recording = 1'b0;

    for (int gate = 0; gate < GATES; gate++) begin
      count[gate] = 0;
      tail[gate] = 0;
      first_cycle[gate] = -1;
      foreach (pulse_time[gate][index]) begin
        cycle = int'((pulse_time[gate][index] - capture_start) / core_period + 0.5);
        if (cycle < 0) begin
          tail[gate]++;
        end else begin
          if (count[gate] == 0) begin
            first_cycle[gate] = cycle;
          end else if (cycle != first_cycle[gate] + count[gate]) begin
            fail($sformatf("gate %s pulse %0d at core cycle %0d is not consecutive", gate_name[gate], count[gate] + 1, cycle));
          end
          count[gate]++;
        end
      end
      $display("capture %s: %0d shift pulses ending the round, %0d capture pulses from core cycle %0d",
               gate_name[gate], tail[gate], count[gate], first_cycle[gate]);
    end

    for (int gate = 0; gate < SCAN_CLK_GATE; gate++) begin
      if (count[gate] != capture_pulses) begin
        fail($sformatf("gate %s passed %0d capture pulses, expected %0d", gate_name[gate], count[gate], capture_pulses));
      end else if (first_cycle[gate] != first_cycle[0]) begin
        fail($sformatf("gate %s captures apart from the spine", gate_name[gate]));
      end
    end
    if (first_cycle[0] >= 0 && first_cycle[0] < ROUND_CYCLES) begin
      fail($sformatf("capture starts %0d core cycles after the last shift round", first_cycle[0]));
    end
    if (count[SCAN_CLK_GATE] != 0) begin
      fail($sformatf("scan_clk pulsed %0d times in capture", count[SCAN_CLK_GATE]));
    end

    scan_en = 1'b1;
    for (cycle = 0; cycle < RESUME_TIMEOUT && !resumed; cycle++) begin
      @(posedge core_clk);
      #(core_period / 4);
      resumed = scan_clk === 1'b1;
    end
    if (!resumed) begin
      fail("shifting did not resume after scan_en rose");
    end else begin
      $display("capture: shifting resumed %0d core cycles after scan_en rose", cycle);
    end
  endtask
`endif

  initial begin
    string chains_file;
    string vcd_file;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "SHIFT FAIL: +chains=FILE names no chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    $readmemh(chains_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $fatal(1, "SHIFT FAIL: no length for chain %0d in %s", chain, chains_file);
      end
      if (chain < CORE_CHAINS && length[chain] > longest) begin
        longest = length[chain];
      end
    end

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flip_chain=%d", flip_chain));
    void'($value$plusargs("vcd_rounds=%d", vcd_rounds));
    capture_run = $test$plusargs("capture");
`ifndef SHIFT_TILE
    void'($value$plusargs("capture_pulses=%d", capture_pulses));
`endif
    rounds = longest + MARGIN_ROUNDS + vcd_rounds;
    void'($value$plusargs("rounds=%d", rounds));
    reg_rounds = CHAINS > CORE_CHAINS ? length[REG_CHAIN] + MARGIN_ROUNDS : 0;
    if (rounds + 1 >= MAX_ROUNDS || reg_rounds + 1 >= MAX_ROUNDS) begin
      $fatal(1, "SHIFT FAIL: %0d rounds exceed the pattern store", rounds);
    end

    // random fill
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int round = 0; round < MAX_ROUNDS; round++) begin
        pattern[chain][round] = 1'($urandom);
      end
    end

    reset_design();
    drive_core_chains(0);
    find_first_round();
    fork
      shift_register_chain();
    join_none

    if ($value$plusargs("vcd=%s", vcd_file)) begin
      shift_rounds(0, rounds - vcd_rounds);
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
`ifndef SHIFT_TILE
      $dumpvars(1, dut.u_tile0);
      $dumpvars(1, dut.u_tile1);
      $dumpvars(1, dut.u_tile2);
      $dumpvars(1, dut.u_tile3);
      $dumpvars(1, dut.u_tile4);
      $dumpvars(1, dut.u_tile5);
      $dumpvars(1, dut.u_tile6);
      $dumpvars(1, dut.u_tile7);
`endif
      $display("activity from %0.3f ns for %0d rounds, core period %0.3f ns", $realtime, vcd_rounds, core_period);
      shift_rounds(rounds - vcd_rounds, vcd_rounds);
      $dumpflush;
    end else begin
      shift_rounds(0, rounds);
    end
    wait (reg_done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d inverts %0d phase %0d checked %6d wrong %0d phase_edges %0d",
               chain, length[chain], length[chain] % 2, chain < CORE_CHAINS ? phase(chain) : -1,
               checked[chain], wrong[chain], phase_edges[chain]);
      if (!capture_run && checked[chain] == 0) begin
        fail($sformatf("chain %0d was never checked", chain));
      end
      if (!capture_run && chain < CORE_CHAINS && phase_edges[chain] == 0) begin
        fail($sformatf("chain %0d never changed at its phase edge", chain));
      end
    end
    $display("shift: %0d rounds of %0d core cycles, %0d chains, longest %0d", rounds, ROUND_CYCLES, CHAINS, longest);

`ifndef SHIFT_TILE
    if (capture_run) begin
      capture();
      if (errors == 0) begin
        $display("CAPTURE PASS");
      end else begin
        $display("CAPTURE FAIL: %0d errors", errors);
      end
      $finish;
    end
`endif
    if (errors == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
