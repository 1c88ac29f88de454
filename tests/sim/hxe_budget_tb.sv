`timescale 1ns / 1ps

module hxe_budget_tb;

  import hxe_pkg::*;

  localparam int BEAT_BITS = LANES * SAMPLE_BITS;
  localparam int CFG_WORDS = 84;
  localparam int CASE_BEATS = 8192;
  localparam real CORE_PERIOD = 0.84175;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_NS = 30.0;
  localparam int REG_TIMEOUT = 200;
  localparam int IDLE_TIMEOUT = 5000;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h03;
  localparam logic [7:0] ADDR_COEF = 8'h80;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [BEAT_BITS-1:0] out_data;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [REG_DATA_BITS-1:0] reg_wdata = '0;
  logic reg_ack;
  logic [REG_DATA_BITS-1:0] reg_rdata;
  logic reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_clk;

  hxe_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  int read_window_budget = 5;
  int barrier_budget = 8;
  int seed = 1;
  int in_idle_pct = 25;
  int out_idle_pct = 20;
  int burst_pct = 2;

  function automatic void fail(input string message);
    $fatal(1, "BUDGET FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  longint core_cycle;

  always @(posedge core_clk) core_cycle++;

  // bank read address to lane window

  typedef struct {
    longint cycle;
    logic [ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0] data;
  } read_t;

  read_t reads [LANES][$];
  int read_window_max;
  longint read_count;
  longint unread_windows;

  function automatic void read_load(input int lane, input logic [ADDR_BITS-1:0] addr,
                                    input logic [DATA_BITS-1:0] data);
    read_t entry;
    if ($isunknown(addr)) fail($sformatf("lane %0d: read address %b", lane, addr));
    if (addr >= ADDR_BITS'(W)) return;
    entry.cycle = core_cycle;
    entry.addr = addr;
    entry.data = data;
    reads[lane].push_back(entry);
  endfunction

  // Own beats of a top phase carry no read, and the queue is then empty.
  function automatic void window_load(input int lane, input logic [ADDR_BITS-1:0] col,
                                      input logic [DATA_BITS-1:0] data);
    read_t entry;
    int cycles;
    if (reads[lane].size() == 0) begin
      unread_windows++;
      return;
    end
    entry = reads[lane].pop_front();
    if (col !== entry.addr)
      fail($sformatf("lane %0d: window of column %0d arrived while the read of column %0d was due", lane, col,
                     entry.addr));
    if (data !== entry.data)
      fail($sformatf("lane %0d column %0d: window rows %h, bank word %h", lane, col, data, entry.data));
    cycles = int'(core_cycle - entry.cycle);
    if (cycles > read_window_max) read_window_max = cycles;
    read_count++;
  endfunction

  // Flops are sampled mid-cycle. The cycle count then names the edge that loaded them.
  `define READ_WINDOW(lane, tile, side) \
    always @(negedge core_clk) begin \
      if (dut.u_tile``tile.u_ctrl.win_valid_q === 1'b1 && dut.u_tile``tile.u_ctrl.kind_q === KIND_OWN) \
        window_load(lane, dut.u_tile``tile.u_ctrl.col_q, dut.u_tile``tile.u_lane``side.win_q[DATA_BITS-1:0]); \
      if (dut.u_bank``lane.read_enable_q === 1'b1) \
        read_load(lane, dut.u_bank``lane.read_addr_q, \
                  dut.u_bank``lane.u_ram.u_macro.mem[dut.u_bank``lane.read_addr_q][DATA_BITS-1:0]); \
    end

  `READ_WINDOW(0, 0, 0)
  `READ_WINDOW(1, 0, 1)
  `READ_WINDOW(2, 1, 0)
  `READ_WINDOW(3, 1, 1)
  `READ_WINDOW(4, 2, 0)
  `READ_WINDOW(5, 2, 1)
  `READ_WINDOW(6, 3, 0)
  `READ_WINDOW(7, 3, 1)
  `READ_WINDOW(8, 4, 0)
  `READ_WINDOW(9, 4, 1)
  `READ_WINDOW(10, 5, 0)
  `READ_WINDOW(11, 5, 1)
  `READ_WINDOW(12, 6, 0)
  `READ_WINDOW(13, 6, 1)
  `READ_WINDOW(14, 7, 0)
  `READ_WINDOW(15, 7, 1)

  // last tile done to all tiles released

  logic [TILES-1:0] done_now;
  logic [TILES-1:0] done_before;
  logic [TILES-1:0] done_seen;
  logic [TILES-1:0] release_now;
  longint last_done_cycle;
  int barrier_max;
  int barrier_count;
  int start_releases;

  `define BARRIER_TAP(tile) \
    assign done_now[tile] = dut.u_tile``tile.u_ctrl.sync_done; \
    assign release_now[tile] = dut.u_tile``tile.u_ctrl.release_load;

  `BARRIER_TAP(0)
  `BARRIER_TAP(1)
  `BARRIER_TAP(2)
  `BARRIER_TAP(3)
  `BARRIER_TAP(4)
  `BARRIER_TAP(5)
  `BARRIER_TAP(6)
  `BARRIER_TAP(7)

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && dut.spine_rst_n === 1'b1) begin
      if ($isunknown(done_now) || $isunknown(release_now))
        fail($sformatf("done flags %b, release flags %b", done_now, release_now));
      if (release_now != '0 && release_now != '1) fail($sformatf("release flags %b", release_now));
      for (int t = 0; t < TILES; t++) begin
        if (done_now[t] && !done_before[t]) begin
          done_seen[t] = 1'b1;
          last_done_cycle = core_cycle;
        end
      end
      if (release_now == '1) begin
        if (done_seen == '1) begin
          if (int'(core_cycle - last_done_cycle) > barrier_max) barrier_max = int'(core_cycle - last_done_cycle);
          barrier_count++;
        end else if (done_seen == '0) begin
          start_releases++;
        end else begin
          fail($sformatf("release with done flags seen from tiles %b only", done_seen));
        end
        done_seen = '0;
      end
      done_before = done_now;
    end
  end

  // register port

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
    reg_access(1'b0, addr, '0, value);
  endtask

  // links with stalls

  logic [31:0] case_cfg [CFG_WORDS];
  logic [BEAT_BITS-1:0] case_in [CASE_BEATS];
  logic [BEAT_BITS-1:0] case_out [CASE_BEATS];
  int in_total;
  int out_total;
  int in_count;
  int out_count;
  int stall_left;
  bit seeded;
  bit streaming;
  longint last_transfer;

  always @(posedge core_clk) begin
    if (streaming) begin
      if (in_valid && in_ready) begin
        in_count++;
        last_transfer = core_cycle;
      end
      if (out_valid && out_ready) begin
        if (out_count >= out_total) fail("output beat after the end of the frame");
        if (out_data !== case_out[out_count])
          fail($sformatf("output beat %0d is %h, expected %h", out_count, out_data, case_out[out_count]));
        out_count++;
        last_transfer = core_cycle;
      end
      if (core_cycle - last_transfer > IDLE_TIMEOUT)
        fail($sformatf("no transfer for %0d cycles at input beat %0d, output beat %0d", IDLE_TIMEOUT, in_count,
                       out_count));
    end
    #(CORE_PERIOD * 0.1);
    if (!seeded) begin
      process::self().srandom(seed);
      seeded = 1'b1;
    end
    in_valid = streaming && in_count < in_total && $urandom_range(99, 0) >= in_idle_pct;
    in_data = in_valid ? case_in[in_count] : '0;
    if (stall_left > 0) stall_left--;
    else if ($urandom_range(99, 0) < burst_pct) stall_left = $urandom_range(40, 5);
    out_ready = streaming && stall_left == 0 && $urandom_range(99, 0) >= out_idle_pct;
  end

  task automatic run_case(input string name);
    logic [31:0] value;
    int rows;
    int bands;
    int passes;
    longint reads_before;
    int barriers_before;
    int starts_before;
    int frame_phases;

    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
    rows = case_cfg[0][11:0] + 1;
    bands = case_cfg[0][19:16] + 1;
    passes = case_cfg[0][26:24] + 1;
    in_total = case_cfg[2];
    out_total = case_cfg[3];
    if (in_total <= 0 || in_total > CASE_BEATS || out_total != in_total)
      fail($sformatf("case %s holds %0d input and %0d output beats", name, in_total, out_total));
    frame_phases = passes * bands * (rows + HALO_R + 1);

    reg_write_word(ADDR_GEOMETRY, case_cfg[0]);
    for (int i = 0; i < 80; i++) reg_write_word(ADDR_COEF + 8'(i / 10 * 16 + i % 10 / 5 * 8 + i % 5), case_cfg[4 + i]);

    // done flags stay high after the last phase of a frame until the next release
    done_seen = '0;
    reads_before = read_count;
    barriers_before = barrier_count;
    starts_before = start_releases;
    in_count = 0;
    out_count = 0;
    last_transfer = core_cycle;
    streaming = 1'b1;
    reg_write_word(ADDR_CTRL, 32'h1);
    wait (out_count == out_total);
    streaming = 1'b0;
    do reg_read_word(ADDR_STATUS, value); while (value[0] !== 1'b0);
    if (value[8] !== 1'b1) fail($sformatf("%s: STATUS is %h after the frame", name, value));
    reg_write_word(ADDR_STATUS, 32'h100);

    // every own read and every barrier of the frame must have been measured
    if (read_count - reads_before != LANES * passes * bands * (rows - 1 + HALO_R) * W)
      fail($sformatf("%s: %0d own reads measured", name, read_count - reads_before));
    if (barrier_count - barriers_before != frame_phases - 1 || start_releases - starts_before != 1)
      fail($sformatf("%s: %0d barriers and %0d start releases for %0d phases", name,
                     barrier_count - barriers_before, start_releases - starts_before, frame_phases));
    for (int lane = 0; lane < LANES; lane++)
      if (reads[lane].size() != 0) fail($sformatf("%s: lane %0d has %0d reads with no window", name, lane,
                                                  reads[lane].size()));
    $display("case %s: %0d beats, %0d own reads, %0d barriers, read window max %0d, barrier max %0d", name,
             in_total, read_count - reads_before, barrier_count - barriers_before, read_window_max, barrier_max);
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("read_window_budget=%d", read_window_budget));
    void'($value$plusargs("barrier_budget=%d", barrier_budget));
    void'($value$plusargs("seed=%d", seed));

    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    do reg_read_word(ADDR_STATUS, value); while (value[1] !== 1'b1);

    run_case("small");
    run_case("two_pass");

    $display("FIGURE read_window_cycles %0d", read_window_max);
    $display("FIGURE barrier_cycles %0d", barrier_max);
    if (read_window_max > read_window_budget)
      fail($sformatf("read to window takes %0d cycles, budget %0d", read_window_max, read_window_budget));
    if (barrier_max > barrier_budget)
      fail($sformatf("last done to release takes %0d cycles, budget %0d", barrier_max, barrier_budget));
    $display("BUDGET PASS");
    $finish;
  end

endmodule
