`timescale 1ns / 1ps

module hxe_tb;

  import hxe_pkg::*;

  localparam int BEAT_BITS = LANES * SAMPLE_BITS;
  localparam int CASE_BEATS = 1 << 16;
  localparam int CASE_ROWS = CASE_BEATS / W;
  localparam int CFG_WORDS = 84;
  localparam int EDGE_BEATS = HALO + HALO_R;
  localparam int HALO_SLOTS = 2;
  localparam int ROW_OUT_BEATS = W - TAPS + 1;
  localparam int PHASE_BUDGET = 143;
  localparam int REG_TIMEOUT = 400;
  localparam int SWEEP_STRIDE = 40;
  localparam int MAX_UPSETS = 8192;
  localparam int CHECK_BITS = CODE_BITS - DATA_BITS - 1;
  localparam int WRITE_BACK_CYCLES = 16;

  // test clock control
  localparam int SHIFT_ROUND = 6;
  localparam int SCAN_EN_STAGES = 2;
  localparam int SHIFT_ROUNDS = 12;
  localparam int STOPPED_REG_CYCLES = 24;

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

  localparam logic [31:0] ID_VALUE = 32'h4858_4501;
  localparam logic [31:0] GEOMETRY_RESET = 32'h000F_086F;
  localparam logic [31:0] GEOMETRY_MASK = 32'h070F_0FFF;
  localparam logic [31:0] ECC_INJECT_MASK = 32'h0000_7FF3;

  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_IRQ_EN_DONE = 32'h0000_0100;
  localparam logic [31:0] CTRL_IRQ_EN_DED = 32'h0000_0200;
  localparam logic [31:0] CTRL_IRQ_EN_LOCKSTEP = 32'h0000_0400;

  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_INIT_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_FRAME_DONE = 32'h0000_0100;
  localparam logic [31:0] STATUS_DED = 32'h0000_0200;
  localparam logic [31:0] STATUS_LOCKSTEP = 32'h0000_0400;
  localparam logic [31:0] STATUS_STICKY = STATUS_FRAME_DONE | STATUS_DED | STATUS_LOCKSTEP;

  // ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [BEAT_BITS-1:0] out_data;
  logic out_ready;
  logic reg_req;
  logic reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [REG_DATA_BITS-1:0] reg_wdata;
  logic reg_ack;
  logic [REG_DATA_BITS-1:0] reg_rdata;
  logic reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_clk;

  hxe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk(scan_clk)
  );

  // run settings
  string test_name;
  string case_name;
  int seed;
  real core_period;
  real core_half = 0.0;
  real reg_period = 5.0;
  real reset_ns;
  real time_limit_ns = 1.0e6;

  // case data
  logic [31:0] case_cfg [CFG_WORDS];
  logic [BEAT_BITS-1:0] case_in [CASE_BEATS];
  logic [BEAT_BITS-1:0] case_out [CASE_BEATS];
  logic [31:0] geometry;
  logic [31:0] injection;
  int rows;
  int bands;
  int passes;
  int in_total;
  int out_total;
  int frame_phases;

  // SRAM upsets of the case: phase [95:80], bank [79:72], word [71:64] and the inverted bits
  logic [95:0] case_upsets [MAX_UPSETS];
  int upset_total = 0;

  // link state
  int core_cycle = 0;
  realtime last_progress = 0.0;
  bit checks_on = 1'b0;
  bit random_inputs = 1'b0;
  bit stream_on = 1'b0;
  bit frame_armed = 1'b0;
  int in_count = 0;
  int out_count = 0;
  int row_serial = 0;
  int out_phase_serial = 0;
  int gap_left = 0;
  int backpressure_left = 0;
  int burst_at = -1;
  int burst_length = 0;
  bit out_waiting = 1'b0;
  logic [BEAT_BITS-1:0] out_held = '0;
  bit hold_last_beat = 1'b0;
  int hold_beat = -1;
  int last_in_cycle = 0;
  bit drain_steady = 1'b0;
  bit drain_emptied = 1'b0;
  bit drain_offered = 1'b0;
  int band_starts_checked = 0;
  int row_cycle [CASE_ROWS];
  realtime row_time [CASE_ROWS];
  int rows_started = 0;

  // stimulus policy
  typedef enum {
    STIM_STEADY,
    STIM_RANDOM,
    STIM_SWEEP,
    STIM_CEX
  } stimulus_t;
  stimulus_t stimulus = STIM_STEADY;
  int in_idle_pct = 0;
  int out_idle_pct = 0;
  int burst_pct = 0;

  // phase accounting
  int phases_since_reset = 0;

  // scan clock
  bit scan_clk_allowed = 1'b0;
  int scan_pulses = 0;

  // register port state
  bit reg_edge_timing = 1'b0;
  realtime reg_last_edge = -1.0;
  int reg_reset_edges = 0;
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    $finish;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int i = 0; i < BEAT_BITS / 32; i++) beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // data lines of a case file, leaving out comments
  function automatic int data_lines(input string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"missing case file ", path});
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_case(input string name);
    string base;
    int cfg_lines;
    int in_lines;
    int out_lines;
    base = {"tests/cases/", name};
    cfg_lines = data_lines({base, ".cfg.hex"});
    in_lines = data_lines({base, ".in.hex"});
    out_lines = data_lines({base, ".out.hex"});
    if (in_lines > CASE_BEATS || out_lines > CASE_BEATS) fail($sformatf("%s: %0d beats do not fit the bench", name, in_lines));
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);

    case_name = name;
    upset_total = 0;
    geometry = case_cfg[0];
    injection = case_cfg[1];
    in_total = case_cfg[2];
    out_total = case_cfg[3];
    rows = int'(geometry[11:0]) + 1;
    bands = int'(geometry[19:16]) + 1;
    passes = int'(geometry[26:24]) + 1;
    frame_phases = passes * bands * (rows + HALO_R + 1);
    if (cfg_lines != CFG_WORDS) fail($sformatf("%s: %0d configuration lines", name, cfg_lines));
    if (in_total != passes * bands * rows * W) fail($sformatf("%s: %0d input beats for the geometry", name, in_total));
    if (out_total != passes * bands * rows * W) fail($sformatf("%s: %0d output beats for the geometry", name, out_total));
    if (in_lines != in_total || out_lines != out_total) fail($sformatf("%s: %0d and %0d beat lines", name, in_lines, out_lines));
    $display("case %s: rows %0d bands %0d passes %0d beats %0d injection %h", name, rows, bands, passes, in_total, injection);
  endtask

  // output beat position

  function automatic void out_position(input int index, output int pass_band, output int phase, output int slot);
    int band_beats;
    int k;
    band_beats = rows * W;
    pass_band = index / band_beats;
    k = index % band_beats;
    if (k < ROW_OUT_BEATS) begin
      phase = HALO_R;
      slot = EDGE_BEATS + k;
    end else begin
      phase = HALO_R + 1 + (k - ROW_OUT_BEATS) / W;
      slot = (k - ROW_OUT_BEATS) % W;
    end
  endfunction

  function automatic void out_sample(input int index, output int row, output int column);
    int pass_band;
    int phase;
    int slot;
    out_position(index, pass_band, phase, slot);
    if (slot < EDGE_BEATS) begin
      row = phase - 1 - HALO_R;
      column = slot < HALO ? slot : W - EDGE_BEATS + slot;
    end else begin
      row = phase - HALO_R;
      column = HALO + slot - EDGE_BEATS;
    end
  endfunction

  function automatic string out_place(input int index);
    int pass_band;
    int phase;
    int slot;
    int row;
    int column;
    out_position(index, pass_band, phase, slot);
    out_sample(index, row, column);
    return $sformatf("pass %0d band %0d phase %0d row %0d strip column %0d", pass_band / bands, pass_band % bands,
                     phase, row, column);
  endfunction

  // one tap of 256 on each axis gives out(y, x) = in(y - HALO + vertical tap, x - HALO + horizontal tap), clamped into
  // the band; the taps differ from pass to pass, and pass 7 is the identity
  localparam int SHIFT_VERTICAL [PASSES] = '{0, 1, 0, 3, 0, 4, 0, 2};
  localparam int SHIFT_HORIZONTAL [PASSES] = '{0, 0, 4, 0, 1, 0, 3, 2};

  function automatic logic [SAMPLE_BITS-1:0] band_sample(input int beat_base, input int row, input int column);
    row = row < 0 ? 0 : row > rows - 1 ? rows - 1 : row;
    column = column < 0 ? 0 : column > LANES * W - 1 ? LANES * W - 1 : column;
    return case_in[beat_base + row * W + column % W][SAMPLE_BITS * (column / W) +: SAMPLE_BITS];
  endfunction

  // shift passes over the first band of the loaded case, each pass taking the results of the one before
  function automatic void shift_frame();
    int band_beats;
    int row;
    int column;
    logic [SAMPLE_BITS-1:0] sample;
    band_beats = rows * W;
    for (int p = 0; p < PASSES; p++) begin
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < LANES * W; x++) begin
          sample = band_sample(p * band_beats, y - HALO + SHIFT_VERTICAL[p], x - HALO + SHIFT_HORIZONTAL[p]);
          if (p + 1 < PASSES) case_in[(p + 1) * band_beats + y * W + x % W][SAMPLE_BITS * (x / W) +: SAMPLE_BITS] = sample;
          case_out[p * band_beats + y * W + x % W][SAMPLE_BITS * (x / W) +: SAMPLE_BITS] = sample;
        end
      end
    end

    // the results above stand in input order, and the link gives them in output order
    for (int p = 0; p < PASSES; p++) begin
      for (int k = 0; k < band_beats; k++) case_in[PASSES * band_beats + k] = case_out[p * band_beats + k];
      for (int k = 0; k < band_beats; k++) begin
        out_sample(k, row, column);
        case_out[p * band_beats + k] = case_in[PASSES * band_beats + row * W + column];
      end
    end

    for (int p = 0; p < PASSES; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        case_cfg[4 + 10 * p + k] = k == SHIFT_VERTICAL[p] ? 32'd256 : 32'd0;
        case_cfg[4 + 10 * p + TAPS + k] = k == SHIFT_HORIZONTAL[p] ? 32'd256 : 32'd0;
      end
    end
    passes = PASSES;
    bands = 1;
    geometry = {5'b0, 3'(PASSES - 1), 12'h000, 12'(rows - 1)};
    injection = 0;
    in_total = PASSES * band_beats;
    out_total = in_total;
    frame_phases = PASSES * (rows + HALO_R + 1);
  endfunction

  function automatic int phase_index(input int input_row);
    return (input_row / rows) * (rows + HALO_R + 1) + input_row % rows;
  endfunction

  // stimulus decisions

  function automatic int gap_for(input int index);
    int column;
    int row;
    column = index % W;
    row = row_serial;
    case (stimulus)
      STIM_RANDOM: return chance(3) ? int'($urandom_range(3, 1)) : 0;
      STIM_SWEEP: return (column % SWEEP_STRIDE == row % SWEEP_STRIDE) ? 1 + 2 * ((row / SWEEP_STRIDE) % 2) : 0;
      STIM_CEX: return (column == 0 && row % 3 != 2) ? 1 + int'(row % 4 == 1) : 0;
      default: return 0;
    endcase
  endfunction

  function automatic void head_in_changed();
    gap_left = gap_for(in_count);
    if (stimulus == STIM_CEX && in_count % W == W - 1 && row_serial % 2 == 0) begin
      // out_ready falls with the last own slot and stays low across the barrier
      backpressure_left = 4 + (row_serial * 5) % 36;
    end
  endfunction

  function automatic void head_out_changed();
    int pass_band;
    int phase;
    int slot;
    int target;
    if (stimulus != STIM_SWEEP || out_count >= out_total) return;
    out_position(out_count, pass_band, phase, slot);
    if (slot == 0 || (phase == HALO_R && slot == EDGE_BEATS)) out_phase_serial++;
    target = out_phase_serial % SWEEP_STRIDE;
    if (phase == rows + HALO_R) target = (out_phase_serial / 7) % EDGE_BEATS;
    if (slot % SWEEP_STRIDE == target) backpressure_left = ((out_phase_serial / SWEEP_STRIDE) % 2 == 1) ? 40 : 1 + out_phase_serial % 3;
  endfunction

  function automatic void last_own_taken();
    if (stimulus == STIM_SWEEP) begin
      burst_at = core_cycle + 1 + row_serial % 24;
      burst_length = (row_serial % 2 == 1) ? 30 : 3;
    end
  endfunction

  function automatic void link_reset();
    frame_armed = 1'b0;
    in_count = 0;
    out_count = 0;
    rows_started = 0;
    gap_left = 0;
    backpressure_left = 0;
    burst_at = -1;
    out_waiting = 1'b0;
    hold_last_beat = 1'b0;
    hold_beat = -1;
    drain_steady = 1'b0;
    drain_emptied = 1'b0;
    drain_offered = 1'b0;
  endfunction

  // link monitor and driver

  function automatic void link_sample();
    bit in_fire;
    bit out_fire;
    int lane;

    if (core_rst_n === 1'b0) begin
      if (checks_on && in_ready !== 1'b0) fail("in_ready is high in the core reset");
      if (checks_on && out_valid !== 1'b0) fail("out_valid is high in the core reset");
      out_waiting = 1'b0;
      return;
    end
    if (!checks_on) return;
    if ($isunknown(in_ready) || $isunknown(out_valid)) fail("in_ready or out_valid is unknown");

    if (backpressure_left > 0) backpressure_left--;
    if (core_cycle == burst_at) backpressure_left = burst_length;
    if (!in_valid && in_ready && gap_left > 0) gap_left--;

    // output link
    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready;
    if (out_waiting && !out_valid) fail($sformatf("out_valid fell before beat %0d was taken", out_count));
    if (out_waiting && out_data !== out_held) fail($sformatf("out_data changed while beat %0d waited", out_count));
    if (out_valid && !frame_armed) fail("out_valid is high with no frame started");
    if (out_valid && out_count >= out_total) fail($sformatf("beat offered after the frame's %0d beats", out_total));
    if (out_valid && $isunknown(out_data)) fail($sformatf("beat %0d has unknown bits", out_count));

    // the drain's edge beats reach out_data at a fixed latency once the band's last own beat is taken and out_ready
    // stays high, provided the buffer is seen empty after that beat; edge beats that an earlier stall left queued
    // behind it may still wait there when the next band starts
    if (!out_ready) drain_steady = 1'b0;
    if (!out_valid) drain_emptied = 1'b1;
    if (out_fire && out_count % (rows * W) == rows * W - EDGE_BEATS - 1) begin
      drain_steady = 1'b1;
      drain_emptied = 1'b0;
    end
    if (out_fire && out_count % (rows * W) == rows * W - 1) begin
      drain_offered = drain_steady && drain_emptied;
      drain_steady = 1'b0;
    end

    if (out_fire) begin
      if (out_data !== case_out[out_count]) begin
        for (lane = 0; lane < LANES; lane++) begin
          if (out_data[SAMPLE_BITS*lane +: SAMPLE_BITS] !== case_out[out_count][SAMPLE_BITS*lane +: SAMPLE_BITS]) break;
        end
        fail($sformatf("output beat %0d (%s) lane %0d: expected %03h, got %03h", out_count, out_place(out_count), lane,
                       case_out[out_count][SAMPLE_BITS*lane +: SAMPLE_BITS], out_data[SAMPLE_BITS*lane +: SAMPLE_BITS]));
      end
      out_count++;
      last_progress = $realtime;
      head_out_changed();
    end
    out_waiting = out_valid && !out_ready;
    out_held = out_data;

    // input link
    if (in_ready && !frame_armed) fail("in_ready is high with no frame started");
    if (in_ready && in_count >= in_total) fail("in_ready is high after the frame's last input beat");
    if (in_fire) begin
      // one read slot a cycle: a row with halo slots takes W + 2 cycles, and a band ends with two own phases
      // and the drain after its last input beat
      if (in_count % (rows * W) == 0 && in_count > 0 && core_cycle - last_in_cycle < 3 * HALO_SLOTS + 2 * W)
        fail($sformatf("band starts %0d cycles after the last beat of the band before", core_cycle - last_in_cycle));

      // the tiles are done only after their last edge result, so the release comes after the drain's last beat
      if (in_count % (rows * W) == 0 && in_count > 0) begin
        if (drain_steady && drain_emptied)
          fail($sformatf("band %0d starts before the drain of the band before has offered its last beat", in_count / (rows * W)));
        if (drain_offered) band_starts_checked++;
      end
      drain_offered = 1'b0;
      if (in_count % (rows * W) != 0 && in_count % W == 0 &&
          core_cycle - row_cycle[in_count / W - 1] < W + (in_count % (rows * W) > HALO_R * W ? HALO_SLOTS : 0))
        fail($sformatf("row %0d starts %0d cycles after the row before", in_count / W, core_cycle - row_cycle[in_count / W - 1]));
      last_in_cycle = core_cycle;
      if (in_count % W == 0) begin
        row_cycle[in_count / W] = core_cycle;
        row_time[in_count / W] = $realtime;
        rows_started = in_count / W + 1;
      end
      if (in_count % W == W - 1) begin
        row_serial++;
        last_own_taken();
      end
      in_count++;
      last_progress = $realtime;
      head_in_changed();
    end
  endfunction

  function automatic void link_drive();
    bit present;
    if (random_inputs) begin
      in_valid = 1'($urandom);
      in_data = random_beat();
      out_ready = 1'($urandom);
      return;
    end

    present = stream_on && in_count < in_total && gap_left == 0 && in_count != hold_beat;
    if (stimulus == STIM_RANDOM && frame_armed && chance(in_idle_pct)) present = 1'b0;
    in_valid = present;
    in_data = present ? case_in[in_count] : random_beat();

    if (stimulus == STIM_RANDOM && backpressure_left == 0 && chance(burst_pct))
      backpressure_left = int'($urandom_range(40, 8));
    out_ready = backpressure_left == 0;
    if (stimulus == STIM_RANDOM && chance(out_idle_pct)) out_ready = 1'b0;
    if (hold_last_beat && out_count == out_total - 1) out_ready = 1'b0;
  endfunction

  initial begin
    wait (core_half > 0.0);
    forever begin
      @(posedge core_clk);
      core_cycle++;
      link_sample();
      if (checks_on && $realtime - last_progress > 5000.0) fail("no transfer for 5 us");
      if ($realtime > time_limit_ns) fail($sformatf("run exceeded %0.0f ns", time_limit_ns));
      #(core_period * 0.1);
      link_drive();
    end
  end

  // scan_clk is sampled in the high phase of core_clk, and judged once both resets have acted
  initial begin
    wait (core_half > 0.0);
    wait (core_rst_n === 1'b0 && reg_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    forever begin
      @(posedge core_clk);
      #(core_period * 0.25);
      if (scan_clk === 1'b1) begin
        if (!scan_clk_allowed) fail(test_mode ? "scan_clk pulsed outside shift" : "scan_clk pulsed in functional mode");
        scan_pulses++;
      end else if (scan_clk !== 1'b0 && !test_mode) begin
        fail("scan_clk is unknown in functional mode");
      end
    end
  end

  // core edges up to and including the next scan_clk pulse, counted from the edge after the call
  task automatic next_scan_pulse(input int limit, input string after, output int edges);
    int seen;
    seen = scan_pulses;
    edges = 0;
    while (scan_pulses == seen) begin
      @(posedge core_clk);
      #(core_half);
      edges++;
      if (edges > limit) fail($sformatf("no scan_clk pulse within %0d core cycles %s", limit, after));
    end
  endtask

  task automatic at_core_middle();
    @(posedge core_clk);
    #(core_half);
  endtask

  // register port checks

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      // the first edge still shows what the edge before the reset loaded
      reg_reset_edges++;
      if (reg_reset_edges > 1 && reg_ack === 1'b1 && reg_ack_before !== 1'b1) fail("reg_ack rose in the register reset");
    end else if (reg_rst_n === 1'b1 && checks_on) begin
      if (reg_reset_edges > 0 && (reg_ack !== 1'b0 || reg_irq !== 1'b0 || reg_rdata !== '0))
        fail("reg_ack, reg_irq or reg_rdata not cleared by the register reset");
      reg_reset_edges = 0;
      if ($isunknown(reg_ack) || $isunknown(reg_irq)) fail("reg_ack or reg_irq is unknown");
      if (reg_ack === 1'b1 && reg_ack_before === 1'b0 && reg_req_before !== 1'b1)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && reg_ack_before === 1'b1 && reg_req_before === 1'b1)
        fail("reg_ack fell while reg_req was high");
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  // register agent: every transfer of the bench goes through this process

  typedef enum {
    DISTURB_NONE,
    DISTURB_REG_RESET,
    DISTURB_CORE_RESET
  } disturb_t;

  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  logic [7:0] request_addr = '0;
  logic [31:0] request_data = '0;
  bit request_check = 1'b0;
  logic [31:0] request_mask = '0;
  logic [31:0] request_value = '0;
  string request_name = "";
  disturb_t request_disturb = DISTURB_NONE;
  int request_cycle = 0;
  bit request_held = 1'b0;
  bit held_write = 1'b0;
  logic [7:0] held_addr = '0;
  logic [31:0] held_data = '0;
  logic [31:0] reply_data = '0;
  bit reply_acknowledged = 1'b0;

  bit core_pulse_pending = 1'b0;
  realtime core_pulse_at = 0.0;
  bit ack_before_reset = 1'b0;

  task automatic reg_drive(input bit request, input bit write, input logic [7:0] addr, input logic [31:0] data);
    if (reg_edge_timing) begin
      // the request moves just after the edge and the rest just before half the period
      #(0.02);
      reg_req = request;
      #(reg_period * 0.49 - 0.02);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
    end else begin
      #(0.5);
      reg_req = request;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
    end
  endtask

  initial begin
    int edges;
    bit acknowledged;
    bit abandoned;
    realtime edge_time;
    real fraction;
    forever begin
      wait (request_pending);
      if ($realtime != reg_last_edge) @(posedge reg_clk);
      edge_time = $realtime;
      acknowledged = 1'b0;
      abandoned = 1'b0;
      reply_acknowledged = 1'b0;
      if (request_disturb == DISTURB_CORE_RESET) begin
        core_pulse_at = edge_time + (request_cycle + 0.05 + 0.9 * ($urandom_range(1000, 0) / 1000.0)) * reg_period;
        core_pulse_pending = 1'b1;
      end
      reg_drive(1'b1, request_write, request_addr, request_data);
      edges = 0;
      forever begin
        if (request_disturb == DISTURB_REG_RESET && edges == request_cycle) begin
          fraction = 0.6 + 0.35 * ($urandom_range(1000, 0) / 1000.0);
          if (edge_time + reg_period * fraction > $realtime) #(edge_time + reg_period * fraction - $realtime);
          reg_rst_n = 1'b0;
          reg_req = request_held;
          if (request_held) begin
            reg_write = held_write;
            reg_addr = held_addr;
            reg_wdata = held_data;
          end
          #(reset_ns);
          reg_rst_n = 1'b1;
          if (!request_held) begin
            abandoned = 1'b1;
            break;
          end

          // a request that stays high through the reset is a new one
          request_write = held_write;
          request_addr = held_addr;
          request_data = held_data;
          request_disturb = DISTURB_NONE;
          acknowledged = 1'b0;
          reply_acknowledged = 1'b0;
          edges = 0;
        end
        @(posedge reg_clk);
        edge_time = $realtime;
        edges++;
        if (edges > REG_TIMEOUT) fail($sformatf("transfer at %02h never completed", request_addr));
        if (!acknowledged && reg_ack === 1'b1) begin
          acknowledged = 1'b1;
          reply_acknowledged = 1'b1;
          reply_data = reg_rdata;
          last_progress = $realtime;
          if (reg_edge_timing) reg_drive(1'b0, 1'($urandom), 8'($urandom), $urandom);
          else reg_drive(1'b0, request_write, request_addr, request_data);
        end else if (acknowledged && reg_ack === 1'b1 && !request_write && reg_rdata !== reply_data) begin
          fail($sformatf("reg_rdata of %02h moved while reg_ack was high", request_addr));
        end else if (acknowledged && reg_ack === 1'b0 && request_disturb != DISTURB_REG_RESET) begin
          break;
        end
      end
      reg_last_edge = abandoned ? -1.0 : $realtime;
      if (!abandoned && !request_write && $isunknown(reply_data)) fail($sformatf("read of %02h has unknown bits", request_addr));
      if (!abandoned && request_check && (reply_data & request_mask) !== (request_value & request_mask))
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", request_name, reply_data, request_value, request_mask));
      request_pending = 1'b0;
    end
  end

  task automatic reg_post(input bit write, input logic [7:0] addr, input logic [31:0] data, input disturb_t disturb,
                          input int cycle);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_check = 1'b0;
    request_disturb = disturb;
    request_cycle = cycle;
    request_held = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // a write cut by reg_rst_n in its cycle number cycle, with reg_req held high for a second write through the reset
  task automatic reg_write_held(input logic [7:0] addr, input logic [31:0] data, input int cycle, input logic [7:0] next_addr,
                                input logic [31:0] next_data);
    request_write = 1'b1;
    request_addr = addr;
    request_data = data;
    request_check = 1'b0;
    request_disturb = DISTURB_REG_RESET;
    request_cycle = cycle;
    request_held = 1'b1;
    held_write = 1'b1;
    held_addr = next_addr;
    held_data = next_data;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    reg_post(1'b1, addr, data, DISTURB_NONE, 0);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    reg_post(1'b0, addr, 32'h0, DISTURB_NONE, 0);
    data = reply_data;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    request_write = 1'b0;
    request_addr = addr;
    request_data = 32'h0;
    request_check = 1'b1;
    request_mask = mask;
    request_value = value;
    request_name = name;
    request_disturb = DISTURB_NONE;
    request_held = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic wait_irq(input logic level, input string why);
    int edges;
    edges = 0;
    while (reg_irq !== level) begin
      @(posedge reg_clk);
      edges++;
      if (edges > 8) fail($sformatf("reg_irq is not %0d: %s", level, why));
    end
  endtask

  // resets

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    link_reset();
    phases_since_reset = 0;
    #(reset_ns);
    core_rst_n = 1'b1;
  endtask

  // a core reset that the register agent places inside a transfer
  initial begin
    forever begin
      wait (core_pulse_pending);
      if (core_pulse_at > $realtime) #(core_pulse_at - $realtime);
      ack_before_reset = reply_acknowledged;
      core_reset_pulse();
      core_pulse_pending = 1'b0;
    end
  end

  // design assertions judge nothing until both resets have acted, and
  // nothing in test mode, where shifting scrambles the scanned flops of a
  // netlist but not the registers of the RTL around it
  initial begin
    forever begin
      $assertoff;
      do begin
        wait (core_rst_n === 1'b0 && reg_rst_n === 1'b0);
        @(posedge core_clk);
      end while (!(core_rst_n === 1'b0 && reg_rst_n === 1'b0));
      wait (core_rst_n === 1'b1 && test_mode === 1'b0);
      $asserton;
      wait (test_mode === 1'b1);
    end
  end

  task automatic both_resets_pulse();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_reset();
    phases_since_reset = 0;
    reg_req = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_last_edge = -1.0;
  endtask

  // frame steps

  task automatic wait_init();
    logic [31:0] status;
    for (int tries = 0; tries < 60; tries++) begin
      reg_read_word(ADDR_STATUS, status);
      if ((status & STATUS_INIT_DONE) != 0) return;
    end
    fail("STATUS.INIT_DONE never set");
  endtask

  task automatic check_reset_values();
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, '1, 32'h0, "CTRL");
    reg_expect(ADDR_STATUS, ~STATUS_INIT_DONE, 32'h0, "STATUS");
    reg_expect(ADDR_GEOMETRY, '1, GEOMETRY_RESET, "GEOMETRY");
    reg_expect(ADDR_SEC_COUNT, '1, 32'h0, "SEC_COUNT");
    reg_expect(ADDR_DED_COUNT, '1, 32'h0, "DED_COUNT");
    reg_expect(ADDR_ECC_INJECT, '1, 32'h0, "ECC_INJECT");
    reg_expect(ADDR_LOCKSTEP_TEST, '1, 32'h0, "LOCKSTEP_TEST");
    reg_expect(ADDR_PHASE_COUNT, '1, 32'h0, "PHASE_COUNT");
    reg_expect(8'h09, '1, 32'h0, "unused address 09");
    reg_expect(8'h7f, '1, 32'h0, "unused address 7f");
  endtask

  task automatic write_geometry();
    reg_write_word(ADDR_GEOMETRY, geometry);
    reg_expect(ADDR_GEOMETRY, '1, geometry & GEOMETRY_MASK, "GEOMETRY");
  endtask

  task automatic write_coefficients();
    for (int p = 0; p < passes; p++) begin
      for (int axis = 0; axis < 2; axis++) begin
        for (int k = 0; k < TAPS; k++) begin
          reg_write_word(ADDR_COEF + 8'(16 * p + 8 * axis + k), case_cfg[4 + 10 * p + 5 * axis + k] & 32'h3ff);
        end
      end
    end
    reg_expect(ADDR_COEF, '1, 32'h0, "COEF");
  endtask

  task automatic arm_injection();
    if (injection == 0) return;
    reg_write_word(ADDR_ECC_INJECT, injection);
    reg_expect(ADDR_ECC_INJECT, '1, injection & ECC_INJECT_MASK, "ECC_INJECT");
  endtask

  task automatic start_frame(input logic [31:0] enables);
    link_reset();
    stream_on = 1'b1;
    frame_armed = 1'b1;
    head_in_changed();
    head_out_changed();
    reg_write_word(ADDR_CTRL, enables | CTRL_START);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_INIT_DONE, STATUS_BUSY | STATUS_INIT_DONE, "STATUS after START");
    if (enables == CTRL_IRQ_EN_DONE && reg_irq !== 1'b0) fail("reg_irq is high at the start of a frame");
    reg_expect(ADDR_CTRL, '1, enables, "CTRL");
  endtask

  task automatic wait_frame_beats();
    while (out_count < out_total || in_count < in_total) @(posedge core_clk);
  endtask

  task automatic finish_frame();
    logic [31:0] status;
    wait_frame_beats();
    if (injection == 0 && upset_total == 0) begin
      reg_expect(ADDR_SEC_COUNT, '1, 32'h0, "SEC_COUNT");
      reg_expect(ADDR_DED_COUNT, '1, 32'h0, "DED_COUNT");
    end
    reg_read_word(ADDR_STATUS, status);
    if ((status & STATUS_BUSY) != 0) fail("STATUS.BUSY after the last output beat");
    if ((status & STATUS_FRAME_DONE) == 0) fail("STATUS.FRAME_DONE not set after the last output beat");
    phases_since_reset += frame_phases;
    reg_expect(ADDR_PHASE_COUNT, '1, 32'(phases_since_reset), "PHASE_COUNT after the frame");
  endtask

  task automatic check_done_irq();
    reg_expect(ADDR_CTRL, CTRL_IRQ_EN_DONE, CTRL_IRQ_EN_DONE, "CTRL.IRQ_EN_DONE");
    wait_irq(1'b1, "FRAME_DONE with IRQ_EN_DONE");
    reg_write_word(ADDR_LOCKSTEP_TEST, STATUS_STICKY);
    reg_expect(ADDR_STATUS, STATUS_FRAME_DONE, STATUS_FRAME_DONE, "STATUS.FRAME_DONE after another write");
    reg_write_word(ADDR_STATUS, STATUS_STICKY);
    reg_expect(ADDR_STATUS, STATUS_STICKY | STATUS_BUSY, 32'h0, "STATUS after clearing");
    wait_irq(1'b0, "STATUS cleared");
  endtask

  task automatic bring_up();
    both_resets_pulse();
    checks_on = 1'b1;
    last_progress = $realtime;
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID");
    wait_init();
    check_reset_values();
  endtask

  task automatic configure();
    write_geometry();
    write_coefficients();
    arm_injection();
  endtask

  task automatic run_case_frame(input logic [31:0] enables);
    configure();
    start_frame(enables);
    finish_frame();
    check_done_irq();
  endtask

  // runs

  task automatic run_workload();
    int total;
    int intervals;
    int band_row;
    int last_row;
    stimulus = STIM_STEADY;
    bring_up();
    run_case_frame(CTRL_IRQ_EN_DONE);

    // mean phase: first beats of rows r and r + 1 of one band, for r = 3 to H - 2 in every band of every pass,
    // so that both rows have halo slots, own slots with input and an exchange; band starts and drains are left out
    total = 0;
    intervals = 0;
    for (int row = 0; row + 1 < in_total / W; row++) begin
      band_row = row % rows;
      if (band_row >= HALO_R + 1 && band_row + 1 <= rows - 1) begin
        total += row_cycle[row + 1] - row_cycle[row];
        intervals++;
      end
    end
    if (intervals == 0) fail("the workload has no steady rows to measure");
    last_row = in_total / W - 1;
    $display("FIGURE phase_cycles %0.2f", real'(total) / intervals);
    $display("FIGURE stream_start_ns %0.3f", row_time[HALO_R + 1]);
    $display("FIGURE stream_end_ns %0.3f", row_time[last_row]);
    if (real'(total) / intervals > PHASE_BUDGET)
      fail($sformatf("mean phase of %0.2f cycles is over the budget of %0d", real'(total) / intervals, PHASE_BUDGET));
  endtask

  task automatic run_random_traffic();
    stimulus = STIM_RANDOM;
    in_idle_pct = 20;
    out_idle_pct = 25;
    burst_pct = 1;
    bring_up();
    configure();
    start_frame(CTRL_IRQ_EN_DONE);

    // busy holds until the last beat is taken
    hold_last_beat = 1'b1;
    while (!(out_count == out_total - 1 && out_valid === 1'b1)) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FRAME_DONE, STATUS_BUSY, "STATUS with the last beat held");
    hold_last_beat = 1'b0;

    finish_frame();
    check_done_irq();
  endtask

  task automatic run_stalls();
    int frames;
    stimulus = STIM_SWEEP;
    bring_up();
    configure();
    frames = 0;
    while (row_serial < 2 * SWEEP_STRIDE || out_phase_serial < 2 * SWEEP_STRIDE) begin
      start_frame(CTRL_IRQ_EN_DONE);
      finish_frame();
      check_done_irq();
      frames++;
    end
    $display("stall sweep: %0d frames, %0d rows, %0d output phases", frames, row_serial, out_phase_serial);
  endtask

  task automatic run_core_reset();
    int offsets;
    real fraction;
    stimulus = STIM_RANDOM;
    in_idle_pct = 10;
    out_idle_pct = 10;
    burst_pct = 0;
    bring_up();
    configure();
    offsets = W + 40;
    for (int offset = 0; offset < offsets; offset++) begin
      start_frame(CTRL_IRQ_EN_DONE);

      // count from the first beat of row 2, which has outputs and the first exchange
      while (rows_started < HALO_R + 1) @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      fraction = 0.15 + 0.8 * ($urandom_range(1000, 0) / 1000.0);
      #(core_period * fraction);

      // beat 0 stays offered through the reset, and a register access follows in the first cycle after it
      core_reset_pulse();
      reg_expect(ADDR_GEOMETRY, '1, GEOMETRY_RESET, "GEOMETRY after the core reset");
      wait_init();
      write_geometry();
    end

    // coefficients survive the core reset
    start_frame(CTRL_IRQ_EN_DONE);
    finish_frame();
    check_done_irq();
    $display("core resets: %0d offsets", offsets);
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    int length;
    realtime started;
    stimulus = STIM_RANDOM;
    in_idle_pct = 10;
    out_idle_pct = 50;
    burst_pct = 1;
    bring_up();
    configure();
    start_frame(CTRL_IRQ_EN_DONE);

    // length of an undisturbed transfer in register cycles
    @(posedge reg_clk);
    started = $realtime;
    reg_last_edge = $realtime;
    reg_read_word(ADDR_ID, data);
    length = int'(($realtime - started) / reg_period) + 1;

    for (int cycle = 0; cycle <= length; cycle++) begin
      // a write to CTRL, then a different one in the first cycle after the reset; a late repeat of the first shows
      reg_post(1'b1, ADDR_CTRL, CTRL_IRQ_EN_DED | CTRL_IRQ_EN_LOCKSTEP, DISTURB_REG_RESET, cycle);
      reg_write_word(ADDR_CTRL, CTRL_IRQ_EN_DONE);
      reg_expect(ADDR_CTRL, '1, CTRL_IRQ_EN_DONE, "CTRL after the register reset");
      reg_expect(ADDR_CTRL, '1, CTRL_IRQ_EN_DONE, "CTRL read again");

      // clear LOCKSTEP, reset, then set it again; a repeat of the clear shows
      reg_write_word(ADDR_LOCKSTEP_TEST, 32'h1);
      reg_write_word(ADDR_LOCKSTEP_TEST, 32'h0);
      reg_post(1'b1, ADDR_STATUS, STATUS_LOCKSTEP, DISTURB_REG_RESET, cycle);
      reg_write_word(ADDR_LOCKSTEP_TEST, 32'h1);
      reg_write_word(ADDR_LOCKSTEP_TEST, 32'h0);
      reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, STATUS_LOCKSTEP, "STATUS.LOCKSTEP after the register reset");
      reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, STATUS_LOCKSTEP, "STATUS.LOCKSTEP read again");
      reg_write_word(ADDR_STATUS, STATUS_LOCKSTEP);
      reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, 32'h0, "STATUS.LOCKSTEP cleared");

      // a request held through the reset
      reg_write_held(ADDR_CTRL, CTRL_IRQ_EN_DED, cycle, ADDR_CTRL, CTRL_IRQ_EN_DONE | CTRL_IRQ_EN_LOCKSTEP);
      reg_expect(ADDR_CTRL, '1, CTRL_IRQ_EN_DONE | CTRL_IRQ_EN_LOCKSTEP, "CTRL written by the held request");
      reg_write_word(ADDR_CTRL, CTRL_IRQ_EN_DONE);

      // a read, then another in the first cycle after the reset
      reg_post(1'b0, ADDR_GEOMETRY, 32'h0, DISTURB_REG_RESET, cycle);
      reg_read_word(ADDR_ID, data);
      if (data !== ID_VALUE) fail($sformatf("ID reads %08h after the register reset", data));
    end
    if (out_count >= out_total) fail("the frame ended before the last register reset");

    finish_frame();
    check_done_irq();
    $display("register resets: %0d cycles of a transfer", length + 1);
  endtask

  task automatic run_both_resets();
    logic [31:0] data;
    logic [31:0] other;
    int length;
    realtime started;
    stimulus = STIM_STEADY;

    // random traffic from an unknown state, then both resets at their minimum length
    random_inputs = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'($urandom);
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    #(10.0 + $urandom_range(60000, 0) / 1000.0);
    random_inputs = 1'b0;
    both_resets_pulse();
    checks_on = 1'b1;
    last_progress = $realtime;
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID");
    wait_init();
    check_reset_values();

    @(posedge reg_clk);
    started = $realtime;
    reg_last_edge = $realtime;
    reg_read_word(ADDR_ID, data);
    length = int'(($realtime - started) / reg_period) + 1;
    other = (geometry & GEOMETRY_MASK) ^ 32'h0100_0003;

    for (int cycle = 0; cycle <= length; cycle++) begin
      // write: done after the reset on the reset state, or cleared by it; never repeated once acknowledged
      reg_post(1'b1, ADDR_GEOMETRY, other, DISTURB_CORE_RESET, cycle);
      wait (!core_pulse_pending);
      reg_read_word(ADDR_GEOMETRY, data);
      if (ack_before_reset && data !== GEOMETRY_RESET)
        fail($sformatf("GEOMETRY %08h: a write acknowledged before the core reset came back", data));
      if (data !== GEOMETRY_RESET && data !== other) fail($sformatf("GEOMETRY %08h after a write across a core reset", data));

      // read of a value that the reset changes: the old value or the reset value
      reg_write_word(ADDR_GEOMETRY, other);
      reg_post(1'b0, ADDR_GEOMETRY, 32'h0, DISTURB_CORE_RESET, cycle);
      wait (!core_pulse_pending);
      data = reply_data;
      if (data !== GEOMETRY_RESET && data !== other) fail($sformatf("GEOMETRY read %08h across a core reset", data));
      reg_post(1'b0, ADDR_ID, 32'h0, DISTURB_CORE_RESET, cycle);
      wait (!core_pulse_pending);
      data = reply_data;
      if (data !== ID_VALUE) fail($sformatf("ID read %08h across a core reset", data));
    end
    wait_init();
    run_case_frame(CTRL_IRQ_EN_DONE);
    $display("core resets across a transfer: %0d cycles", length + 1);

    run_test_mode();
    bring_up();
    run_case_frame(CTRL_IRQ_EN_DONE);
  endtask

  task automatic run_test_mode();
    int rise_edges;
    int restart_edges;
    int edges;
    int pulses;

    // a register access waits while test mode stops every gate
    stream_on = 1'b0;
    repeat (4) @(posedge reg_clk);
    at_core_middle();
    test_mode = 1'b1;
    fork
      reg_expect(ADDR_ID, '1, ID_VALUE, "ID read across test mode");
    join_none
    repeat (STOPPED_REG_CYCLES) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack rose in test mode with every gate stopped");
    end
    at_core_middle();
    test_mode = 1'b0;
    wait (!request_pending);

    // Shifting replaces the state of every scanned flop, so the link and register checks stay off until both
    // resets have acted again.
    checks_on = 1'b0;
    repeat (SHIFT_ROUND) @(posedge core_clk);
    at_core_middle();
    test_mode = 1'b1;
    repeat (SHIFT_ROUND) @(posedge core_clk);
    repeat ($urandom_range(SHIFT_ROUND - 1, 0)) @(posedge core_clk);
    #(core_half);
    scan_clk_allowed = 1'b1;
    scan_en = 1'b1;
    next_scan_pulse(SCAN_EN_STAGES + 3 * SHIFT_ROUND, "after scan_en rose", rise_edges);
    if (rise_edges <= SCAN_EN_STAGES + SHIFT_ROUND || rise_edges > SCAN_EN_STAGES + SHIFT_ROUND + 2)
      fail($sformatf("first scan_clk pulse on core edge %0d after scan_en rose", rise_edges));
    for (int round = 0; round < SHIFT_ROUNDS; round++) begin
      next_scan_pulse(SHIFT_ROUND, "in shift", edges);
      if (edges != SHIFT_ROUND) fail($sformatf("scan_clk pulses %0d core cycles apart in shift", edges));
    end

    // a core reset stops every gate; the pulse already enabled on the first edge may pass
    repeat ($urandom_range(SHIFT_ROUND - 1, 0)) @(posedge core_clk);
    #(core_half);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(core_half);
    pulses = scan_pulses;
    repeat (int'(reset_ns / core_period) + 1) @(posedge core_clk);
    if (scan_pulses != pulses) fail("scan_clk pulsed in a core reset in test mode");
    #(core_half);
    core_rst_n = 1'b1;

    // The reset pin acts directly in test mode while scan_en still passes its synchronizer. With scan_en held
    // high, the restart after the reset comes SCAN_EN_STAGES edges sooner than the start after a rise of scan_en.
    next_scan_pulse(SCAN_EN_STAGES + 3 * SHIFT_ROUND, "after a core reset in shift", restart_edges);
    if (restart_edges != rise_edges - SCAN_EN_STAGES)
      fail($sformatf("first scan_clk pulse on core edge %0d after a core reset in shift, %0d after scan_en rose",
                     restart_edges, rise_edges));
    for (int round = 0; round < SHIFT_ROUNDS; round++) begin
      next_scan_pulse(SHIFT_ROUND, "in shift after the reset", edges);
      if (edges != SHIFT_ROUND) fail($sformatf("scan_clk pulses %0d core cycles apart after the reset", edges));
    end

    // capture: the round in progress may end with one more pulse, then scan_clk stays low
    repeat ($urandom_range(SHIFT_ROUND - 1, 0)) @(posedge core_clk);
    #(core_half);
    scan_en = 1'b0;
    pulses = scan_pulses;
    repeat (SCAN_EN_STAGES + 1) @(posedge core_clk);
    #(core_half);
    scan_clk_allowed = 1'b0;
    if (scan_pulses > pulses + 1) fail("scan_clk pulsed twice after scan_en fell");
    repeat (8 * SHIFT_ROUND) @(posedge core_clk);
    at_core_middle();
    test_mode = 1'b0;
    repeat (SHIFT_ROUND) @(posedge core_clk);
    $display("test mode: first pulse on edge %0d after scan_en rose, %0d after a core reset", rise_edges, restart_edges);
  endtask

  task automatic run_reg_timing();
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] status;
    int lower;
    int upper;
    int reads;
    stimulus = STIM_RANDOM;
    in_idle_pct = 5;
    out_idle_pct = 5;
    burst_pct = 0;
    reg_edge_timing = 1'b1;
    bring_up();
    configure();
    start_frame(CTRL_IRQ_EN_DONE);

    // requests that meet a running frame are ignored
    reg_write_word(ADDR_GEOMETRY, GEOMETRY_RESET);
    reg_expect(ADDR_GEOMETRY, '1, geometry & GEOMETRY_MASK, "GEOMETRY written while busy");
    reg_write_word(ADDR_COEF + 8'(HALO), 32'h1ff);
    reg_write_word(ADDR_CTRL, CTRL_IRQ_EN_DONE | CTRL_START);

    // phase count while it moves: never back, never past what the link allows
    previous = 0;
    reads = 0;
    while (in_count < in_total) begin
      lower = phases_since_reset + (rows_started > 0 ? phase_index(rows_started - 1) : 0);
      reg_read_word(ADDR_PHASE_COUNT, count);
      upper = phases_since_reset + (in_count / W < in_total / W ? phase_index(in_count / W) : frame_phases);
      if (count < previous) fail($sformatf("PHASE_COUNT went back from %0d to %0d", previous, count));
      if (count < lower || count > upper)
        fail($sformatf("PHASE_COUNT %0d outside %0d to %0d", count, lower, upper));
      previous = count;
      reads++;
      reg_read_word(ADDR_STATUS, status);
      if ((status & STATUS_BUSY) == 0 && out_count < out_total) fail("STATUS.BUSY low in the frame");
    end
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID");
    finish_frame();
    check_done_irq();
    $display("phase count: %0d reads", reads);
  endtask

  // SRAM upsets

  task automatic load_upsets(input string name);
    string path;
    path = {"tests/cases/", name, ".upsets.hex"};
    upset_total = data_lines(path);
    if (upset_total > MAX_UPSETS) fail($sformatf("%s: %0d upsets do not fit the bench", name, upset_total));
    $readmemh(path, case_upsets);
    $display("upsets %s: %0d", name, upset_total);
  endtask

  function automatic int upset_phase(input int index);
    return int'(case_upsets[index][95:80]);
  endfunction

  function automatic int upset_bank(input int index);
    return int'(case_upsets[index][79:72]);
  endfunction

  function automatic int upset_word(input int index);
    return int'(case_upsets[index][71:64]);
  endfunction

  // outcome of the decoder's table for a word with these bits inverted: 0 none, 1 corrected, 2 uncorrectable
  function automatic int upset_outcome(input int index);
    logic [63:0] bits;
    logic [CHECK_BITS-1:0] syndrome;
    int bit_index;
    bits = case_upsets[index][63:0];
    syndrome = '0;
    bit_index = 0;
    for (int position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (bits[bit_index]) syndrome ^= CHECK_BITS'(position);
        bit_index++;
      end
    end
    for (int j = 0; j < CHECK_BITS; j++) begin
      if (bits[DATA_BITS + j]) syndrome ^= CHECK_BITS'(1 << j);
    end
    if (bits[63:CODE_BITS] != '0) fail($sformatf("upset %0d inverts bits above the code", index));
    if (!(^bits[CODE_BITS-1:0])) return syndrome == '0 ? 0 : 2;
    return syndrome < CHECK_BITS'(CODE_BITS) ? 1 : 2;
  endfunction

  // count of the upsets before index last that the decoder corrects and that it cannot, leaving out the own words
  // from index own_from on, which are read later
  function automatic void count_outcomes(input int last, input int own_from, output int sec, output int ded);
    sec = 0;
    ded = 0;
    for (int i = 0; i < last; i++) begin
      if (i < own_from || upset_word(i) >= W) begin
        sec += int'(upset_outcome(i) == 1);
        ded += int'(upset_outcome(i) == 2);
      end
    end
  endfunction

  function automatic int phase_beats(input int band_phase);
    return (band_phase >= HALO_R + 1 ? EDGE_BEATS : 0) +
           (band_phase >= HALO_R && band_phase <= rows - 1 + HALO_R ? ROW_OUT_BEATS : 0);
  endfunction

  // output beats of the frame up to and including the edge outputs of a phase, which come from its halo reads
  function automatic int beats_through_edges(input int phase);
    int band_phases;
    int beats;
    band_phases = rows + HALO_R + 1;
    beats = (phase / band_phases) * rows * W;
    for (int r = 0; r < phase % band_phases; r++) beats += phase_beats(r);
    return beats + (phase % band_phases >= HALO_R + 1 ? EDGE_BEATS : 0);
  endfunction

  // reg_irq follows DED alone while the frame runs, because FRAME_DONE was cleared before it
  task automatic check_upset_counts(input int sec, input int ded, inout int ded_cleared, input bit in_frame,
                                    input string when);
    reg_expect(ADDR_SEC_COUNT, '1, 32'(sec), {"SEC_COUNT ", when});
    reg_expect(ADDR_DED_COUNT, '1, 32'(ded), {"DED_COUNT ", when});
    if (ded > ded_cleared) begin
      reg_expect(ADDR_STATUS, STATUS_DED, STATUS_DED, {"STATUS.DED ", when});
      if (in_frame) begin
        wait_irq(1'b1, {"DED with IRQ_EN_DED ", when});
        reg_write_word(ADDR_STATUS, STATUS_DED);
        reg_expect(ADDR_STATUS, STATUS_DED, 32'h0, {"STATUS.DED cleared ", when});
        wait_irq(1'b0, {"DED cleared ", when});
        ded_cleared = ded;
      end
    end else begin
      reg_expect(ADDR_STATUS, STATUS_DED, 32'h0, {"STATUS.DED ", when});
      if (in_frame && reg_irq !== 1'b0) fail({"reg_irq with no uncorrectable word ", when});
    end
  endtask

  // A halo slot is written by the exchange at the end of its phase and read a few cycles later, right after the
  // barrier, so its upset is armed during the phase and lands on the exchange write. An own word is written back in
  // its phase and read with the same column of the next row, so that row is held at its first beat while the
  // upsets are placed. Every upset must then be read exactly once and counted as the decoder's table says.
  task automatic run_upset_frame(input string name);
    int band_phases;
    int first;
    int last;
    int phase;
    int band_phase;
    int row;
    int sec;
    int ded;
    int ded_cleared;
    int expected_reads [LANES][128];

    load_case(name);
    load_upsets(name);
    for (int bank = 0; bank < LANES; bank++) begin
      if (sram_upsets::instances[bank] != 1)
        fail($sformatf("%0d SRAM models took bank %0d from their instance paths", sram_upsets::instances[bank], bank));
      for (int word = 0; word < 128; word++) expected_reads[bank][word] = 0;
    end
    sram_upsets::clear();
    configure();
    start_frame(CTRL_IRQ_EN_DONE | CTRL_IRQ_EN_DED);

    band_phases = rows + HALO_R + 1;
    ded_cleared = 0;
    first = 0;
    while (first < upset_total) begin
      phase = upset_phase(first);
      band_phase = phase % band_phases;
      row = (phase / band_phases) * rows + band_phase;
      last = first;
      while (last < upset_total && upset_phase(last) == phase) begin
        if (upset_word(last) >= W ? band_phase < HALO_R || band_phase > rows - 1 : band_phase > rows - 2)
          fail($sformatf("upset %0d on word %0d in band phase %0d cannot be placed", last, upset_word(last),
                         band_phase));
        expected_reads[upset_bank(last)][upset_word(last)]++;
        last++;
      end

      // the exchange of the phase before has been written once the phase has taken its first beat
      while (in_count <= row * W) @(posedge core_clk);
      if (band_phase <= rows - 2) hold_beat = (row + 1) * W;
      for (int i = first; i < last; i++) begin
        if (upset_word(i) >= W) sram_upsets::invert_after_write(upset_bank(i), upset_word(i), case_upsets[i][63:0]);
      end

      // held: the last write-back is done and the next phase's halo reads show as its edge beats
      if (hold_beat >= 0) begin
        while (in_count < hold_beat) @(posedge core_clk);
        repeat (WRITE_BACK_CYCLES) @(posedge core_clk);
        while (out_count < beats_through_edges(phase + 1)) @(posedge core_clk);
        count_outcomes(last, first, sec, ded);
        check_upset_counts(sec, ded, ded_cleared, 1'b1, $sformatf("before the reads of phase %0d", phase + 1));
        for (int i = first; i < last; i++) begin
          if (upset_word(i) < W) sram_upsets::invert(upset_bank(i), upset_word(i), case_upsets[i][63:0]);
        end
        hold_beat = -1;
      end
      first = last;
    end

    finish_frame();
    count_outcomes(upset_total, upset_total, sec, ded);
    check_upset_counts(sec, ded, ded_cleared, 1'b0, "after the frame");
    for (int bank = 0; bank < LANES; bank++) begin
      if (sram_upsets::lost[bank] != 0)
        fail($sformatf("%0d upsets in bank %0d were written over unread", sram_upsets::lost[bank], bank));
      for (int word = 0; word < 128; word++) begin
        if (sram_upsets::reads[bank][word] != expected_reads[bank][word])
          fail($sformatf("bank %0d word %0d: %0d reads of upset data for %0d upsets", bank, word,
                         sram_upsets::reads[bank][word], expected_reads[bank][word]));
      end
    end
    check_done_irq();
    reg_write_word(ADDR_SEC_COUNT, 32'h0);
    reg_write_word(ADDR_DED_COUNT, 32'h0);
    reg_expect(ADDR_SEC_COUNT, '1, 32'h0, "SEC_COUNT cleared");
    reg_expect(ADDR_DED_COUNT, '1, 32'h0, "DED_COUNT cleared");
    $display("upsets %s: %0d corrected, %0d uncorrectable, each read once", name, sec, ded);
  endtask

  task automatic run_ecc();
    int armed;
    int confirmed;
    int band;
    int address;
    logic [31:0] value;
    stimulus = STIM_RANDOM;
    in_idle_pct = 5;
    out_idle_pct = 5;
    burst_pct = 0;
    bring_up();
    run_case_frame(CTRL_IRQ_EN_DONE);
    reg_expect(ADDR_SEC_COUNT, '1, 32'h1, "SEC_COUNT");
    reg_expect(ADDR_DED_COUNT, '1, 32'h0, "DED_COUNT");
    reg_expect(ADDR_ECC_INJECT, '1, injection & ECC_INJECT_MASK & ~32'h3, "ECC_INJECT after use");
    reg_expect(ADDR_STATUS, STATUS_DED, 32'h0, "STATUS.DED");
    reg_write_word(ADDR_SEC_COUNT, 32'h0);
    reg_expect(ADDR_SEC_COUNT, '1, 32'h0, "SEC_COUNT cleared");

    load_case("ecc_double");
    configure();
    start_frame(CTRL_IRQ_EN_DED);
    for (int tries = 0; tries < 400; tries++) begin
      logic [31:0] status;
      reg_read_word(ADDR_STATUS, status);
      if ((status & STATUS_DED) != 0) break;
      if (out_count >= out_total) fail("STATUS.DED not set by the double error");
    end
    wait_irq(1'b1, "DED with IRQ_EN_DED");
    reg_expect(ADDR_DED_COUNT, '1, 32'h1, "DED_COUNT");
    reg_write_word(ADDR_CTRL, CTRL_IRQ_EN_DONE | CTRL_IRQ_EN_DED);
    reg_expect(ADDR_STATUS, STATUS_DED, STATUS_DED, "STATUS.DED after a CTRL write");
    reg_write_word(ADDR_STATUS, STATUS_DED);
    wait_irq(1'b0, "DED cleared");
    finish_frame();
    reg_expect(ADDR_SEC_COUNT, '1, 32'h0, "SEC_COUNT");
    reg_expect(ADDR_DED_COUNT, '1, 32'h1, "DED_COUNT");
    reg_expect(ADDR_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT.KIND after use");
    check_done_irq();
    reg_write_word(ADDR_DED_COUNT, 32'h0);
    reg_expect(ADDR_DED_COUNT, '1, 32'h0, "DED_COUNT cleared");

    // a single error in every bank, in own words and halo slots, each armed inside a band's input rows;
    // outputs stay exact
    shift_frame();
    configure();
    start_frame(CTRL_IRQ_EN_DONE);
    armed = 0;
    confirmed = 0;
    for (int bank = 0; bank < LANES; bank++) begin
      while (in_count % (rows * W) == 0 || in_count % (rows * W) > (rows - 2) * W) begin
        if (in_count >= in_total) fail("the identity frame ended before every bank had its error");
        @(posedge core_clk);
      end
      band = in_count / (rows * W);
      address = bank % 4 == 1 ? HALO_LEFT_ADDR : bank % 4 == 3 ? HALO_RIGHT_ADDR : int'($urandom_range(W - 1, 0));
      injection = {17'h0, 7'(address), 4'(bank), 4'h1};
      reg_write_word(ADDR_ECC_INJECT, injection);
      armed++;
      do reg_read_word(ADDR_ECC_INJECT, value); while (value[1:0] != 2'd0 && out_count < out_total);
      if (value[1:0] != 2'd0) fail($sformatf("the error armed in bank %0d was never written", bank));

      // the word is read in the next phase unless the band's input has ended since it was armed
      if (in_count < (band + 1) * rows * W) confirmed++;
    end
    finish_frame();
    reg_read_word(ADDR_SEC_COUNT, value);
    if (value < confirmed || value > armed) fail($sformatf("SEC_COUNT %0d for %0d errors, %0d of them read", value, armed, confirmed));
    reg_expect(ADDR_DED_COUNT, '1, 32'h0, "DED_COUNT");
    check_done_irq();

    // upsets in the SRAM cells: every code bit in every bank, then doubles and triples
    reg_write_word(ADDR_SEC_COUNT, 32'h0);
    run_upset_frame("upsets_single");
    run_upset_frame("upsets_double");
  endtask

  task automatic run_lockstep();
    stimulus = STIM_RANDOM;
    in_idle_pct = 5;
    out_idle_pct = 5;
    burst_pct = 0;
    bring_up();
    configure();
    start_frame(CTRL_IRQ_EN_LOCKSTEP);
    while (rows_started < 2) @(posedge core_clk);
    reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, 32'h0, "STATUS.LOCKSTEP before the test");
    if (reg_irq !== 1'b0) fail("reg_irq before the lockstep test");

    reg_write_word(ADDR_LOCKSTEP_TEST, 32'h1);
    reg_expect(ADDR_LOCKSTEP_TEST, '1, 32'h1, "LOCKSTEP_TEST");
    reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, STATUS_LOCKSTEP, "STATUS.LOCKSTEP with INJECT");
    wait_irq(1'b1, "LOCKSTEP with IRQ_EN_LOCKSTEP");

    reg_write_word(ADDR_LOCKSTEP_TEST, 32'h0);
    reg_write_word(ADDR_CTRL, CTRL_IRQ_EN_LOCKSTEP | CTRL_IRQ_EN_DED);
    reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, STATUS_LOCKSTEP, "STATUS.LOCKSTEP after a CTRL write");
    reg_write_word(ADDR_STATUS, STATUS_LOCKSTEP);
    wait_irq(1'b0, "LOCKSTEP cleared");
    while (out_count < out_total) begin
      reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, 32'h0, "STATUS.LOCKSTEP after clearing");
      if (reg_irq !== 1'b0) fail("reg_irq after clearing LOCKSTEP");
    end
    reg_write_word(ADDR_CTRL, CTRL_IRQ_EN_DONE | CTRL_IRQ_EN_LOCKSTEP);
    finish_frame();
    reg_expect(ADDR_STATUS, STATUS_LOCKSTEP, 32'h0, "STATUS.LOCKSTEP at the end");
    check_done_irq();
  endtask

  task automatic run_borders();
    stimulus = STIM_RANDOM;
    in_idle_pct = 10;
    out_idle_pct = 10;
    burst_pct = 1;
    bring_up();
    configure();

    // taps past TAPS are ignored
    for (int p = 0; p < passes; p++) begin
      for (int k = TAPS; k < 8; k++) begin
        reg_write_word(ADDR_COEF + 8'(16 * p + k), 32'h3ff);
        reg_write_word(ADDR_COEF + 8'(16 * p + 8 + k), 32'h155);
      end
    end
    start_frame(CTRL_IRQ_EN_DONE);
    finish_frame();
    check_done_irq();
  endtask

  task automatic run_model_cex();
    stimulus = STIM_CEX;
    bring_up();
    run_case_frame(CTRL_IRQ_EN_DONE);
    if (band_starts_checked == 0) fail("no band started after a drain with out_ready held high");
  endtask

  initial begin
    string forced_case;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.84175;
    void'($urandom(seed));

    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    if (test_name != "both_resets") begin
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end

    // clocks, reg_clk at a random phase
    core_half = core_period / 2.0;
    reset_ns = 24 * core_period > 4 * reg_period ? 24 * core_period : 4 * reg_period;
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #($urandom_range(4999, 1) / 1000.0);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    case (test_name)
      "workload": case_name = "workload";
      "two_pass": case_name = "two_pass";
      "eight_pass": case_name = "eight_pass";
      "reg_reset": case_name = "eight_pass";
      "both_resets": case_name = "small";
      "ecc": case_name = "ecc_single";
      "borders": case_name = "borders";
      default: case_name = "two_pass";
    endcase
    if ($value$plusargs("case=%s", forced_case)) case_name = forced_case;
    load_case(case_name);
    case (test_name)
      "workload": time_limit_ns = 80000.0;
      "core_reset": time_limit_ns = 250000.0;
      "ecc": time_limit_ns = 80000.0;
      default: time_limit_ns = 40000.0;
    endcase

    case (test_name)
      "workload": run_workload();
      "two_pass": run_random_traffic();
      "eight_pass": run_random_traffic();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "both_resets": run_both_resets();
      "reg_timing": run_reg_timing();
      "ecc": run_ecc();
      "lockstep": run_lockstep();
      "borders": run_borders();
      "model_cex": run_model_cex();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing more leaves the engine
    repeat (50) @(posedge core_clk);
    $display("%s: %0d output beats compared, %0d band starts after a steady drain, %0d core cycles", test_name, out_count,
             band_starts_checked, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
