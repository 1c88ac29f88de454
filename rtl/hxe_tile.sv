module hxe_tile
  import hxe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     win_valid,
  input  logic [1:0]               win_kind,
  input  logic [ADDR_BITS-1:0]     win_col,
  input  logic                     win_emit,
  input  logic                     win_last,
  input  logic [5*SAMPLE_BITS-1:0] win_data0,
  input  logic [5*SAMPLE_BITS-1:0] win_data1,

  output logic                     res_valid,
  output logic [SAMPLE_BITS-1:0]   res_data0,
  output logic [SAMPLE_BITS-1:0]   res_data1,

  output logic                     xch_valid,
  output logic [V_BITS*HALO_R-1:0] xch_left0,
  output logic [V_BITS*HALO_R-1:0] xch_left1,
  output logic [V_BITS*HALO-1:0]   xch_right0,
  output logic [V_BITS*HALO-1:0]   xch_right1,

  input  logic                     cfg_valid,
  input  logic [6:0]               cfg_addr,
  input  logic [COEF_BITS-1:0]     cfg_data,

  input  logic                     seq_release,
  input  logic [2:0]               seq_pass,
  output logic                     sync_done,

  // scan ports stay unread until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]   scan_out
);

  logic [TAPS-1:0][COEF_BITS-1:0] coef_v;
  logic [TAPS-1:0][COEF_BITS-1:0] coef_h;
  logic                           left_load;
  logic                           right_load;
  logic                           v_load;
  logic                           keep_load;
  logic [TAPS-2:0]                edge_sel;
  logic                           release_load;

  assign scan_out = '0;

  hxe_tile_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_valid    (win_valid),
    .win_kind     (win_kind),
    .win_col      (win_col),
    .win_emit     (win_emit),
    .win_last     (win_last),
    .seq_release  (seq_release),
    .left_load    (left_load),
    .right_load   (right_load),
    .v_load       (v_load),
    .keep_load    (keep_load),
    .edge_sel     (edge_sel),
    .release_load (release_load),
    .res_valid    (res_valid),
    .xch_valid    (xch_valid),
    .sync_done    (sync_done)
  );

  hxe_coef u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .seq_release (seq_release),
    .seq_pass    (seq_pass),
    .coef_v      (coef_v),
    .coef_h      (coef_h)
  );

  hxe_lane u_lane0 (
    .clk          (clk),
    .win_data     (win_data0),
    .coef_v       (coef_v),
    .coef_h       (coef_h),
    .left_load    (left_load),
    .right_load   (right_load),
    .v_load       (v_load),
    .keep_load    (keep_load),
    .edge_sel     (edge_sel),
    .release_load (release_load),
    .res_data     (res_data0),
    .xch_left     (xch_left0),
    .xch_right    (xch_right0)
  );

  hxe_lane u_lane1 (
    .clk          (clk),
    .win_data     (win_data1),
    .coef_v       (coef_v),
    .coef_h       (coef_h),
    .left_load    (left_load),
    .right_load   (right_load),
    .v_load       (v_load),
    .keep_load    (keep_load),
    .edge_sel     (edge_sel),
    .release_load (release_load),
    .res_data     (res_data1),
    .xch_left     (xch_left1),
    .xch_right    (xch_right1)
  );

endmodule
