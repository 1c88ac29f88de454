module hxe_top
  import hxe_pkg::*;
#(
  parameter int TILE_LATENCY = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,
  input  logic                         in_valid,
  input  logic [LANES*SAMPLE_BITS-1:0] in_data,
  output logic                         in_ready,
  output logic                         out_valid,
  output logic [LANES*SAMPLE_BITS-1:0] out_data,
  input  logic                         out_ready,
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [REG_ADDR_BITS-1:0]     reg_addr,
  input  logic [REG_DATA_BITS-1:0]     reg_wdata,
  output logic                         reg_ack,
  output logic [REG_DATA_BITS-1:0]     reg_rdata,
  output logic                         reg_irq,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // the spine and register chains are not stitched yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out,
  output logic                         scan_clk
);

  // A result comes back as a credit TILE_LATENCY + 11 cycles after its slot
  // is issued, so the link runs at one beat a cycle from that many entries.
  // One entry fewer lengthens a full-rate phase from 136 to 142 cycles.
  localparam int OUT_DEPTH = TILE_LATENCY + 11;
  localparam int DIST_STAGES = 4;
  localparam int SEQ_IN_BITS = 33;
  localparam int SEQ_OUT_BITS = 32;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           kind;
    logic [ADDR_BITS-1:0] col;
    logic                 emit;
    logic                 last;
    logic                 read;
    logic                 top;
    logic                 bottom;
  } slot_t;

  // clocks and resets
  logic                 rst_core_async_n;
  logic                 rst_reg_n;
  logic                 clk_spine;
  logic [3:0]           clk_pair;
  logic                 scan_en_int;
  logic                 spine_rst_n;
  logic [TILES-1:0]     tile_rst_n;

  // registers
  logic                 cfg_valid;
  logic [6:0]           cfg_addr;
  logic [COEF_BITS-1:0] cfg_data;
  logic [11:0]          rows_m1;
  logic [3:0]           bands_m1;
  logic [2:0]           passes_m1;
  logic                 start;
  logic [1:0]           ecc_inj_kind;
  logic [3:0]           ecc_inj_bank;
  logic [ADDR_BITS-1:0] ecc_inj_addr;
  logic                 lockstep_test;
  logic                 ecc_inj_applied;
  logic [LANES-1:0]     sec_flags;
  logic [LANES-1:0]     ded_flags;
  logic                 lockstep_error;

  // input link
  logic                         in_ready_q;
  logic                         in_beat;
  logic [LANES*SAMPLE_BITS-1:0] lane_sample;

  // sequencer
  logic                 ready_next;
  logic                 init_write;
  logic [ADDR_BITS-1:0] init_addr;
  logic                 init_done;
  logic                 busy;
  logic                 frame_done;
  logic                 phase_done;
  logic                 release_phase;
  logic [2:0]           release_pass;
  slot_t                slot_issue;
  logic                 halo_pending;
  logic                 credit_return;
  logic [SEQ_IN_BITS-1:0]  seq_in;
  logic [SEQ_IN_BITS-1:0]  shadow_in [2];
  logic [SEQ_OUT_BITS-1:0] seq_out;
  logic [SEQ_OUT_BITS-1:0] shadow_out;
  logic                    shadow_rst_n;
  logic [11:0]             shadow_rows_m1;
  logic [3:0]              shadow_bands_m1;
  logic [2:0]              shadow_passes_m1;
  logic                    shadow_start;
  logic                    shadow_beat;
  logic                    shadow_ready;
  logic [TILES-1:0]        shadow_tile_done;
  logic                    shadow_halo_pending;
  logic                    shadow_credit_return;

  // bank pipeline
  logic                 read_valid;
  logic [ADDR_BITS-1:0] read_addr;
  slot_t                slot_stage [4];
  logic                 check_valid;
  // the banks keep their own copies of the top and bottom flags, and the
  // read flag is not needed past the capture register
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t                window_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 stage_own;
  logic [5*SAMPLE_BITS-1:0] bank_win_data [LANES];
  logic [LANES-1:0]     bank_pending;
  logic [LANES-1:0]     bank_inject_applied;

  // tile edge
  logic [TILES-1:0]     win_valid_q;
  logic [1:0]           win_kind_q [TILES];
  logic [ADDR_BITS-1:0] win_col_q [TILES];
  logic [TILES-1:0]     win_emit_q;
  logic [TILES-1:0]     win_last_q;
  logic [TILES-1:0]     release_q;
  logic [2:0]           release_pass_q [TILES];
  logic [TILES-1:0]     tile_sync_done;
  logic [TILES-1:0]     sync_done_q;
  logic [TILES-1:0]     tile_res_valid;
  logic [SAMPLE_BITS-1:0] lane_result [LANES];
  logic [LANES*SAMPLE_BITS-1:0] result_data;

  // exchange
  logic [TILES-1:0]          tile_xch_valid;
  logic [HALO_R*V_BITS-1:0]  lane_xch_left [LANES];
  logic [HALO*V_BITS-1:0]    lane_xch_right [LANES];
  logic [TILES-1:0]          xch_valid_q;
  logic [HALO_R*V_BITS-1:0]  xch_left_q [LANES];
  logic [HALO*V_BITS-1:0]    xch_right_q [LANES];
  logic                      long_left_valid_q;
  logic [HALO*V_BITS-1:0]    long_left_q;
  logic                      long_right_valid_q;
  logic [HALO_R*V_BITS-1:0]  long_right_q;
  logic [LANES-1:0]          halo_left_valid;
  logic [HALO*V_BITS-1:0]    halo_left_data [LANES];
  logic [LANES-1:0]          halo_right_valid;
  logic [HALO_R*V_BITS-1:0]  halo_right_data [LANES];

  hxe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_async_n)
  );

  hxe_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_reg_n)
  );

  hxe_test_clock u_test_clock (
    .core_clk    (core_clk),
    .rst_n       (rst_core_async_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_spine   (clk_spine),
    .clk_pair    (clk_pair),
    .scan_en_int (scan_en_int),
    .scan_clk    (scan_clk)
  );

  // reset distribution, one flop for the spine and one for each tile
  always_ff @(posedge clk_spine) begin
    spine_rst_n <= rst_core_async_n;
    tile_rst_n <= {TILES{rst_core_async_n}};
  end

  hxe_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (rst_reg_n),
    .core_clk        (clk_spine),
    .core_rst_n      (spine_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .rows_m1         (rows_m1),
    .bands_m1        (bands_m1),
    .passes_m1       (passes_m1),
    .start           (start),
    .ecc_inj_kind    (ecc_inj_kind),
    .ecc_inj_bank    (ecc_inj_bank),
    .ecc_inj_addr    (ecc_inj_addr),
    .lockstep_test   (lockstep_test),
    .busy            (busy),
    .init_done       (init_done),
    .frame_done      (frame_done),
    .ecc_inj_applied (ecc_inj_applied),
    .sec_flags       (sec_flags),
    .ded_flags       (ded_flags),
    .lockstep_error  (lockstep_error),
    .phase_done      (phase_done)
  );

  assign ecc_inj_applied = |bank_inject_applied;

  hxe_dist #(
    .STAGES (DIST_STAGES)
  ) u_dist (
    .clk         (clk_spine),
    .rst_n       (spine_rst_n),
    .rst_async_n (core_rst_n),
    .link_enable (rst_core_async_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .ready_next  (ready_next),
    .ready       (in_ready_q),
    .beat        (in_beat),
    .sample      (lane_sample)
  );

  // sequencer pair
  (* keep_hierarchy = "yes", keep = "true" *)
  hxe_seq #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_seq (
    .clk           (clk_spine),
    .rst_n         (spine_rst_n),
    .rows_m1       (rows_m1),
    .bands_m1      (bands_m1),
    .passes_m1     (passes_m1),
    .start         (start),
    .beat          (in_beat),
    .ready         (in_ready_q),
    .tile_done     (sync_done_q),
    .halo_pending  (halo_pending),
    .credit_return (credit_return),
    .ready_next    (ready_next),
    .init_write    (init_write),
    .init_addr     (init_addr),
    .init_done     (init_done),
    .busy          (busy),
    .frame_done    (frame_done),
    .phase_done    (phase_done),
    .release_phase (release_phase),
    .release_pass  (release_pass),
    .slot_valid    (slot_issue.valid),
    .slot_kind     (slot_issue.kind),
    .slot_col      (slot_issue.col),
    .slot_emit     (slot_issue.emit),
    .slot_last     (slot_issue.last),
    .slot_read     (slot_issue.read),
    .slot_top      (slot_issue.top),
    .slot_bottom   (slot_issue.bottom)
  );

  assign seq_in = {spine_rst_n, rows_m1, bands_m1, passes_m1, start, in_beat, in_ready_q,
                   sync_done_q, halo_pending, credit_return};

  always_ff @(posedge clk_spine) begin
    shadow_in[0] <= seq_in;
    shadow_in[1] <= shadow_in[0];
  end

  assign {shadow_rst_n, shadow_rows_m1, shadow_bands_m1, shadow_passes_m1, shadow_start,
          shadow_beat, shadow_ready, shadow_tile_done, shadow_halo_pending,
          shadow_credit_return} = shadow_in[1];

  // The shadow is equal to the main copy two cycles late, so synthesis must
  // be kept from merging the two or from folding the comparator to zero.
  (* keep_hierarchy = "yes", keep = "true" *)
  hxe_seq #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_seq_shadow (
    .clk           (clk_spine),
    .rst_n         (shadow_rst_n),
    .rows_m1       (shadow_rows_m1),
    .bands_m1      (shadow_bands_m1),
    .passes_m1     (shadow_passes_m1),
    .start         (shadow_start),
    .beat          (shadow_beat),
    .ready         (shadow_ready),
    .tile_done     (shadow_tile_done),
    .halo_pending  (shadow_halo_pending),
    .credit_return (shadow_credit_return),
    .ready_next    (shadow_out[31]),
    .init_write    (shadow_out[30]),
    .init_addr     (shadow_out[29:23]),
    .init_done     (shadow_out[22]),
    .busy          (shadow_out[21]),
    .frame_done    (shadow_out[20]),
    .phase_done    (shadow_out[19]),
    .release_phase (shadow_out[18]),
    .release_pass  (shadow_out[17:15]),
    .slot_valid    (shadow_out[14]),
    .slot_kind     (shadow_out[13:12]),
    .slot_col      (shadow_out[11:5]),
    .slot_emit     (shadow_out[4]),
    .slot_last     (shadow_out[3]),
    .slot_read     (shadow_out[2]),
    .slot_top      (shadow_out[1]),
    .slot_bottom   (shadow_out[0])
  );

  assign seq_out = {ready_next, init_write, init_addr, init_done, busy, frame_done, phase_done,
                    release_phase, release_pass, slot_issue};

  (* keep_hierarchy = "yes" *)
  hxe_lockstep_cmp #(
    .WIDTH (SEQ_OUT_BITS)
  ) u_lockstep_cmp (
    .clk         (clk_spine),
    .rst_n       (spine_rst_n),
    .test_inject (lockstep_test),
    .main_out    (seq_out),
    .shadow_out  (shadow_out),
    .error       (lockstep_error)
  );

  // bank pipeline control
  assign read_valid = slot_issue.valid && slot_issue.read;

  always_comb begin
    case (slot_issue.kind)
      KIND_HALO_LEFT: read_addr = ADDR_BITS'(HALO_LEFT_ADDR);
      KIND_HALO_RIGHT: read_addr = ADDR_BITS'(HALO_RIGHT_ADDR);
      default: read_addr = slot_issue.col;
    endcase
  end

  always_ff @(posedge clk_spine) begin
    slot_stage[0] <= slot_issue;
    for (int i = 1; i < 4; i++) begin
      slot_stage[i] <= slot_stage[i-1];
    end
    if (!spine_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        slot_stage[i].valid <= 1'b0;
      end
    end
  end

  assign check_valid = slot_stage[2].valid && slot_stage[2].read;
  assign window_slot = slot_stage[3];
  assign stage_own = slot_stage[2].valid && slot_stage[2].kind == KIND_OWN;

  // spine edge towards the tiles
  always_ff @(posedge clk_spine) begin
    if (!spine_rst_n) begin
      win_valid_q <= '0;
      release_q <= '0;
      sync_done_q <= '0;
      xch_valid_q <= '0;
    end else begin
      win_valid_q <= {TILES{window_slot.valid}};
      release_q <= {TILES{release_phase}};
      sync_done_q <= tile_sync_done;
      xch_valid_q <= tile_xch_valid;
    end
    for (int t = 0; t < TILES; t++) begin
      win_kind_q[t] <= window_slot.kind;
      win_col_q[t] <= window_slot.col;
      release_pass_q[t] <= release_pass;
    end
    win_emit_q <= {TILES{window_slot.emit}};
    win_last_q <= {TILES{window_slot.last}};
    for (int l = 0; l < LANES; l++) begin
      xch_left_q[l] <= lane_xch_left[l];
      xch_right_q[l] <= lane_xch_right[l];
    end
  end

  // Lanes 7 and 8 sit at opposite ends of the spine, so their exchange
  // words take one more register stage.
  always_ff @(posedge clk_spine) begin
    if (!spine_rst_n) begin
      long_left_valid_q <= 1'b0;
      long_right_valid_q <= 1'b0;
    end else begin
      long_left_valid_q <= xch_valid_q[3];
      long_right_valid_q <= xch_valid_q[4];
    end
    long_left_q <= xch_right_q[7];
    long_right_q <= xch_left_q[8];
  end

  // halo slot sources, clamped at the band edges
  for (genvar b = 0; b < LANES; b++) begin : gen_halo
    if (b == 0) begin : gen_left_edge
      assign halo_left_valid[b] = xch_valid_q[0];
      assign halo_left_data[b] = {HALO{xch_left_q[0][V_BITS-1:0]}};
    end else if (b == LANES / 2) begin : gen_left_long
      assign halo_left_valid[b] = long_left_valid_q;
      assign halo_left_data[b] = long_left_q;
    end else begin : gen_left
      assign halo_left_valid[b] = xch_valid_q[(b - 1) / 2];
      assign halo_left_data[b] = xch_right_q[b - 1];
    end

    if (b == LANES - 1) begin : gen_right_edge
      assign halo_right_valid[b] = xch_valid_q[TILES - 1];
      assign halo_right_data[b] = {HALO_R{xch_right_q[LANES - 1][V_BITS*(HALO-1) +: V_BITS]}};
    end else if (b == LANES / 2 - 1) begin : gen_right_long
      assign halo_right_valid[b] = long_right_valid_q;
      assign halo_right_data[b] = long_right_q;
    end else begin : gen_right
      assign halo_right_valid[b] = xch_valid_q[(b + 1) / 2];
      assign halo_right_data[b] = xch_left_q[b + 1];
    end
  end

  assign halo_pending = (|xch_valid_q) || long_left_valid_q || long_right_valid_q || (|bank_pending);

  // output link
  for (genvar l = 0; l < LANES; l++) begin : gen_result
    assign result_data[l*SAMPLE_BITS +: SAMPLE_BITS] = lane_result[l];
  end

  hxe_coll #(
    .DEPTH (OUT_DEPTH)
  ) u_coll (
    .clk           (clk_spine),
    .rst_n         (spine_rst_n),
    .rst_async_n   (core_rst_n),
    .link_enable   (rst_core_async_n),
    .res_valid     (tile_res_valid),
    .res_data      (result_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .credit_return (credit_return)
  );

  // spine and register chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // banks
  hxe_bank #(
    .INDEX(0)
  ) u_bank0 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[0*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[0]),
    .halo_left_data   (halo_left_data[0]),
    .halo_right_valid (halo_right_valid[0]),
    .halo_right_data  (halo_right_data[0]),
    .halo_pending     (bank_pending[0]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[0]),
    .win_data         (bank_win_data[0]),
    .sec_flag         (sec_flags[0]),
    .ded_flag         (ded_flags[0])
  );

  hxe_bank #(
    .INDEX(1)
  ) u_bank1 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[1*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[1]),
    .halo_left_data   (halo_left_data[1]),
    .halo_right_valid (halo_right_valid[1]),
    .halo_right_data  (halo_right_data[1]),
    .halo_pending     (bank_pending[1]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[1]),
    .win_data         (bank_win_data[1]),
    .sec_flag         (sec_flags[1]),
    .ded_flag         (ded_flags[1])
  );

  hxe_bank #(
    .INDEX(2)
  ) u_bank2 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[2*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[2]),
    .halo_left_data   (halo_left_data[2]),
    .halo_right_valid (halo_right_valid[2]),
    .halo_right_data  (halo_right_data[2]),
    .halo_pending     (bank_pending[2]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[2]),
    .win_data         (bank_win_data[2]),
    .sec_flag         (sec_flags[2]),
    .ded_flag         (ded_flags[2])
  );

  hxe_bank #(
    .INDEX(3)
  ) u_bank3 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[3*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[3]),
    .halo_left_data   (halo_left_data[3]),
    .halo_right_valid (halo_right_valid[3]),
    .halo_right_data  (halo_right_data[3]),
    .halo_pending     (bank_pending[3]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[3]),
    .win_data         (bank_win_data[3]),
    .sec_flag         (sec_flags[3]),
    .ded_flag         (ded_flags[3])
  );

  hxe_bank #(
    .INDEX(4)
  ) u_bank4 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[4*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[4]),
    .halo_left_data   (halo_left_data[4]),
    .halo_right_valid (halo_right_valid[4]),
    .halo_right_data  (halo_right_data[4]),
    .halo_pending     (bank_pending[4]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[4]),
    .win_data         (bank_win_data[4]),
    .sec_flag         (sec_flags[4]),
    .ded_flag         (ded_flags[4])
  );

  hxe_bank #(
    .INDEX(5)
  ) u_bank5 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[5*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[5]),
    .halo_left_data   (halo_left_data[5]),
    .halo_right_valid (halo_right_valid[5]),
    .halo_right_data  (halo_right_data[5]),
    .halo_pending     (bank_pending[5]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[5]),
    .win_data         (bank_win_data[5]),
    .sec_flag         (sec_flags[5]),
    .ded_flag         (ded_flags[5])
  );

  hxe_bank #(
    .INDEX(6)
  ) u_bank6 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[6*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[6]),
    .halo_left_data   (halo_left_data[6]),
    .halo_right_valid (halo_right_valid[6]),
    .halo_right_data  (halo_right_data[6]),
    .halo_pending     (bank_pending[6]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[6]),
    .win_data         (bank_win_data[6]),
    .sec_flag         (sec_flags[6]),
    .ded_flag         (ded_flags[6])
  );

  hxe_bank #(
    .INDEX(7)
  ) u_bank7 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[7*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[7]),
    .halo_left_data   (halo_left_data[7]),
    .halo_right_valid (halo_right_valid[7]),
    .halo_right_data  (halo_right_data[7]),
    .halo_pending     (bank_pending[7]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[7]),
    .win_data         (bank_win_data[7]),
    .sec_flag         (sec_flags[7]),
    .ded_flag         (ded_flags[7])
  );

  hxe_bank #(
    .INDEX(8)
  ) u_bank8 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[8*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[8]),
    .halo_left_data   (halo_left_data[8]),
    .halo_right_valid (halo_right_valid[8]),
    .halo_right_data  (halo_right_data[8]),
    .halo_pending     (bank_pending[8]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[8]),
    .win_data         (bank_win_data[8]),
    .sec_flag         (sec_flags[8]),
    .ded_flag         (ded_flags[8])
  );

  hxe_bank #(
    .INDEX(9)
  ) u_bank9 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[9*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[9]),
    .halo_left_data   (halo_left_data[9]),
    .halo_right_valid (halo_right_valid[9]),
    .halo_right_data  (halo_right_data[9]),
    .halo_pending     (bank_pending[9]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[9]),
    .win_data         (bank_win_data[9]),
    .sec_flag         (sec_flags[9]),
    .ded_flag         (ded_flags[9])
  );

  hxe_bank #(
    .INDEX(10)
  ) u_bank10 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[10*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[10]),
    .halo_left_data   (halo_left_data[10]),
    .halo_right_valid (halo_right_valid[10]),
    .halo_right_data  (halo_right_data[10]),
    .halo_pending     (bank_pending[10]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[10]),
    .win_data         (bank_win_data[10]),
    .sec_flag         (sec_flags[10]),
    .ded_flag         (ded_flags[10])
  );

  hxe_bank #(
    .INDEX(11)
  ) u_bank11 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[11*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[11]),
    .halo_left_data   (halo_left_data[11]),
    .halo_right_valid (halo_right_valid[11]),
    .halo_right_data  (halo_right_data[11]),
    .halo_pending     (bank_pending[11]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[11]),
    .win_data         (bank_win_data[11]),
    .sec_flag         (sec_flags[11]),
    .ded_flag         (ded_flags[11])
  );

  hxe_bank #(
    .INDEX(12)
  ) u_bank12 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[12*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[12]),
    .halo_left_data   (halo_left_data[12]),
    .halo_right_valid (halo_right_valid[12]),
    .halo_right_data  (halo_right_data[12]),
    .halo_pending     (bank_pending[12]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[12]),
    .win_data         (bank_win_data[12]),
    .sec_flag         (sec_flags[12]),
    .ded_flag         (ded_flags[12])
  );

  hxe_bank #(
    .INDEX(13)
  ) u_bank13 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[13*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[13]),
    .halo_left_data   (halo_left_data[13]),
    .halo_right_valid (halo_right_valid[13]),
    .halo_right_data  (halo_right_data[13]),
    .halo_pending     (bank_pending[13]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[13]),
    .win_data         (bank_win_data[13]),
    .sec_flag         (sec_flags[13]),
    .ded_flag         (ded_flags[13])
  );

  hxe_bank #(
    .INDEX(14)
  ) u_bank14 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[14*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[14]),
    .halo_left_data   (halo_left_data[14]),
    .halo_right_valid (halo_right_valid[14]),
    .halo_right_data  (halo_right_data[14]),
    .halo_pending     (bank_pending[14]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[14]),
    .win_data         (bank_win_data[14]),
    .sec_flag         (sec_flags[14]),
    .ded_flag         (ded_flags[14])
  );

  hxe_bank #(
    .INDEX(15)
  ) u_bank15 (
    .clk              (clk_spine),
    .rst_n            (spine_rst_n),
    .scan_en          (scan_en_int),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .check_valid      (check_valid),
    .stage_own        (stage_own),
    .stage_col        (slot_stage[2].col),
    .stage_top        (slot_stage[2].top),
    .stage_bottom     (slot_stage[2].bottom),
    .sample           (lane_sample[15*SAMPLE_BITS +: SAMPLE_BITS]),
    .init_write       (init_write),
    .init_addr        (init_addr),
    .halo_left_valid  (halo_left_valid[15]),
    .halo_left_data   (halo_left_data[15]),
    .halo_right_valid (halo_right_valid[15]),
    .halo_right_data  (halo_right_data[15]),
    .halo_pending     (bank_pending[15]),
    .inject_kind      (ecc_inj_kind),
    .inject_bank      (ecc_inj_bank),
    .inject_addr      (ecc_inj_addr),
    .inject_applied   (bank_inject_applied[15]),
    .win_data         (bank_win_data[15]),
    .sec_flag         (sec_flags[15]),
    .ded_flag         (ded_flags[15])
  );

  // tiles
  hxe_tile u_tile0 (
    .clk        (clk_pair[0]),
    .rst_n      (tile_rst_n[0]),
    .win_valid  (win_valid_q[0]),
    .win_kind   (win_kind_q[0]),
    .win_col    (win_col_q[0]),
    .win_emit   (win_emit_q[0]),
    .win_last   (win_last_q[0]),
    .win_data0  (bank_win_data[0]),
    .win_data1  (bank_win_data[1]),
    .res_valid  (tile_res_valid[0]),
    .res_data0  (lane_result[0]),
    .res_data1  (lane_result[1]),
    .xch_valid  (tile_xch_valid[0]),
    .xch_left0  (lane_xch_left[0]),
    .xch_left1  (lane_xch_left[1]),
    .xch_right0 (lane_xch_right[0]),
    .xch_right1 (lane_xch_right[1]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[0]),
    .seq_pass   (release_pass_q[0]),
    .sync_done  (tile_sync_done[0]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile1 (
    .clk        (clk_pair[1]),
    .rst_n      (tile_rst_n[1]),
    .win_valid  (win_valid_q[1]),
    .win_kind   (win_kind_q[1]),
    .win_col    (win_col_q[1]),
    .win_emit   (win_emit_q[1]),
    .win_last   (win_last_q[1]),
    .win_data0  (bank_win_data[2]),
    .win_data1  (bank_win_data[3]),
    .res_valid  (tile_res_valid[1]),
    .res_data0  (lane_result[2]),
    .res_data1  (lane_result[3]),
    .xch_valid  (tile_xch_valid[1]),
    .xch_left0  (lane_xch_left[2]),
    .xch_left1  (lane_xch_left[3]),
    .xch_right0 (lane_xch_right[2]),
    .xch_right1 (lane_xch_right[3]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[1]),
    .seq_pass   (release_pass_q[1]),
    .sync_done  (tile_sync_done[1]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile2 (
    .clk        (clk_pair[2]),
    .rst_n      (tile_rst_n[2]),
    .win_valid  (win_valid_q[2]),
    .win_kind   (win_kind_q[2]),
    .win_col    (win_col_q[2]),
    .win_emit   (win_emit_q[2]),
    .win_last   (win_last_q[2]),
    .win_data0  (bank_win_data[4]),
    .win_data1  (bank_win_data[5]),
    .res_valid  (tile_res_valid[2]),
    .res_data0  (lane_result[4]),
    .res_data1  (lane_result[5]),
    .xch_valid  (tile_xch_valid[2]),
    .xch_left0  (lane_xch_left[4]),
    .xch_left1  (lane_xch_left[5]),
    .xch_right0 (lane_xch_right[4]),
    .xch_right1 (lane_xch_right[5]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[2]),
    .seq_pass   (release_pass_q[2]),
    .sync_done  (tile_sync_done[2]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile3 (
    .clk        (clk_pair[3]),
    .rst_n      (tile_rst_n[3]),
    .win_valid  (win_valid_q[3]),
    .win_kind   (win_kind_q[3]),
    .win_col    (win_col_q[3]),
    .win_emit   (win_emit_q[3]),
    .win_last   (win_last_q[3]),
    .win_data0  (bank_win_data[6]),
    .win_data1  (bank_win_data[7]),
    .res_valid  (tile_res_valid[3]),
    .res_data0  (lane_result[6]),
    .res_data1  (lane_result[7]),
    .xch_valid  (tile_xch_valid[3]),
    .xch_left0  (lane_xch_left[6]),
    .xch_left1  (lane_xch_left[7]),
    .xch_right0 (lane_xch_right[6]),
    .xch_right1 (lane_xch_right[7]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[3]),
    .seq_pass   (release_pass_q[3]),
    .sync_done  (tile_sync_done[3]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile4 (
    .clk        (clk_pair[0]),
    .rst_n      (tile_rst_n[4]),
    .win_valid  (win_valid_q[4]),
    .win_kind   (win_kind_q[4]),
    .win_col    (win_col_q[4]),
    .win_emit   (win_emit_q[4]),
    .win_last   (win_last_q[4]),
    .win_data0  (bank_win_data[8]),
    .win_data1  (bank_win_data[9]),
    .res_valid  (tile_res_valid[4]),
    .res_data0  (lane_result[8]),
    .res_data1  (lane_result[9]),
    .xch_valid  (tile_xch_valid[4]),
    .xch_left0  (lane_xch_left[8]),
    .xch_left1  (lane_xch_left[9]),
    .xch_right0 (lane_xch_right[8]),
    .xch_right1 (lane_xch_right[9]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[4]),
    .seq_pass   (release_pass_q[4]),
    .sync_done  (tile_sync_done[4]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile5 (
    .clk        (clk_pair[1]),
    .rst_n      (tile_rst_n[5]),
    .win_valid  (win_valid_q[5]),
    .win_kind   (win_kind_q[5]),
    .win_col    (win_col_q[5]),
    .win_emit   (win_emit_q[5]),
    .win_last   (win_last_q[5]),
    .win_data0  (bank_win_data[10]),
    .win_data1  (bank_win_data[11]),
    .res_valid  (tile_res_valid[5]),
    .res_data0  (lane_result[10]),
    .res_data1  (lane_result[11]),
    .xch_valid  (tile_xch_valid[5]),
    .xch_left0  (lane_xch_left[10]),
    .xch_left1  (lane_xch_left[11]),
    .xch_right0 (lane_xch_right[10]),
    .xch_right1 (lane_xch_right[11]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[5]),
    .seq_pass   (release_pass_q[5]),
    .sync_done  (tile_sync_done[5]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile6 (
    .clk        (clk_pair[2]),
    .rst_n      (tile_rst_n[6]),
    .win_valid  (win_valid_q[6]),
    .win_kind   (win_kind_q[6]),
    .win_col    (win_col_q[6]),
    .win_emit   (win_emit_q[6]),
    .win_last   (win_last_q[6]),
    .win_data0  (bank_win_data[12]),
    .win_data1  (bank_win_data[13]),
    .res_valid  (tile_res_valid[6]),
    .res_data0  (lane_result[12]),
    .res_data1  (lane_result[13]),
    .xch_valid  (tile_xch_valid[6]),
    .xch_left0  (lane_xch_left[12]),
    .xch_left1  (lane_xch_left[13]),
    .xch_right0 (lane_xch_right[12]),
    .xch_right1 (lane_xch_right[13]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[6]),
    .seq_pass   (release_pass_q[6]),
    .sync_done  (tile_sync_done[6]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  hxe_tile u_tile7 (
    .clk        (clk_pair[3]),
    .rst_n      (tile_rst_n[7]),
    .win_valid  (win_valid_q[7]),
    .win_kind   (win_kind_q[7]),
    .win_col    (win_col_q[7]),
    .win_emit   (win_emit_q[7]),
    .win_last   (win_last_q[7]),
    .win_data0  (bank_win_data[14]),
    .win_data1  (bank_win_data[15]),
    .res_valid  (tile_res_valid[7]),
    .res_data0  (lane_result[14]),
    .res_data1  (lane_result[15]),
    .xch_valid  (tile_xch_valid[7]),
    .xch_left0  (lane_xch_left[14]),
    .xch_left1  (lane_xch_left[15]),
    .xch_right0 (lane_xch_right[14]),
    .xch_right1 (lane_xch_right[15]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .seq_release(release_q[7]),
    .seq_pass   (release_pass_q[7]),
    .sync_done  (tile_sync_done[7]),
    .scan_en    (scan_en_int),
    .scan_in    (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

endmodule
