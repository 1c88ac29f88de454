module hxe_lane
  import hxe_pkg::*;
(
  input  logic                           clk,
  input  logic [5*SAMPLE_BITS-1:0]       win_data,
  input  logic [TAPS-1:0][COEF_BITS-1:0] coef_v,
  input  logic [TAPS-1:0][COEF_BITS-1:0] coef_h,
  input  logic                           left_load,
  input  logic                           right_load,
  input  logic                           v_load,
  input  logic                           keep_load,
  input  logic [TAPS-2:0]                edge_sel,
  input  logic                           release_load,
  output logic [SAMPLE_BITS-1:0]         res_data,
  output logic [V_BITS*HALO_R-1:0]       xch_left,
  output logic [V_BITS*HALO-1:0]         xch_right
);

  localparam int ROWS = 5;
  localparam int FRAC = 8;
  localparam int V_PRODUCT_BITS = SAMPLE_BITS + 1 + COEF_BITS;
  localparam int V_SUM_BITS = V_BITS + FRAC;
  localparam int H_PRODUCT_BITS = V_BITS + COEF_BITS;

  // one bit wider than the filter bound, so that a halo word used as stored
  // after an uncorrectable error still sums without wrapping
  localparam int H_SUM_BITS = H_PRODUCT_BITS + 2;

  localparam int LEFT_SPAN = HALO + TAPS - 1;
  localparam int RIGHT_SPAN = TAPS - 1 + HALO_R;

  // window flop
  logic [ROWS*SAMPLE_BITS-1:0] win_q;

  always_ff @(posedge clk)
    win_q <= win_data;

  // vertical products
  logic [TAPS-1:0][SAMPLE_BITS-1:0] newest_rows;
  logic [TAPS-1:0][V_PRODUCT_BITS-1:0] v_product_q;

  assign newest_rows = win_q[ROWS*SAMPLE_BITS-1 -: TAPS*SAMPLE_BITS];

  always_ff @(posedge clk)
    for (int k = 0; k < TAPS; k++)
      v_product_q[k] <= V_PRODUCT_BITS'($signed({1'b0, newest_rows[k]}) * $signed(coef_v[k]));

  // vertical sum and rounding
  logic signed [V_SUM_BITS-1:0] v_sum;
  logic [V_BITS-1:0] v_new;

  always_comb begin
    v_sum = V_SUM_BITS'(1 << (FRAC - 1));
    for (int k = 0; k < TAPS; k++)
      v_sum = v_sum + V_SUM_BITS'($signed(v_product_q[k]));
  end

  assign v_new = v_sum[V_SUM_BITS-1:FRAC];

  // column history and kept edge values
  logic [TAPS-2:0][V_BITS-1:0] history_q;
  logic [TAPS-2:0][V_BITS-1:0] history_next;
  logic [TAPS-2:0][V_BITS-1:0] keep_q;
  logic [TAPS-2:0][V_BITS-1:0] prev_low_q;
  logic [TAPS-2:0][V_BITS-1:0] prev_high_q;

  assign history_next = {v_new, history_q[TAPS-2:1]};

  always_ff @(posedge clk) begin
    if (v_load)
      history_q <= history_next;
    if (keep_load)
      keep_q <= history_next;
    if (release_load) begin
      prev_low_q <= keep_q;
      prev_high_q <= history_q;
    end
  end

  assign xch_left = keep_q[HALO_R-1:0];
  assign xch_right = history_q[TAPS-2 -: HALO];

  // halo slots
  logic [HALO-1:0][V_BITS-1:0] halo_left_q;
  logic [HALO_R-1:0][V_BITS-1:0] halo_right_q;

  always_ff @(posedge clk) begin
    if (left_load)
      halo_left_q <= win_q[V_BITS*HALO-1:0];
    if (right_load)
      halo_right_q <= win_q[V_BITS*HALO_R-1:0];
  end

  // edge windows
  logic [LEFT_SPAN-1:0][V_BITS-1:0] left_span;
  logic [RIGHT_SPAN-1:0][V_BITS-1:0] right_span;
  logic [TAPS-2:0][TAPS-1:0][V_BITS-1:0] step_taps;
  logic [TAPS-1:0][V_BITS-1:0] edge_taps;

  assign left_span = {prev_low_q, halo_left_q};
  assign right_span = {halo_right_q, prev_high_q};

  for (genvar s = 0; s < TAPS - 1; s++) begin : g_step
    if (s < HALO) begin : g_left
      assign step_taps[s] = left_span[s +: TAPS];
    end else begin : g_right
      assign step_taps[s] = right_span[s - HALO +: TAPS];
    end
  end

  always_comb begin
    edge_taps = '0;
    for (int s = 0; s < TAPS - 1; s++)
      edge_taps = edge_taps | ({TAPS*V_BITS{edge_sel[s]}} & step_taps[s]);
  end

  // the edge steps overwrite the taps while the first own columns of the
  // phase fill the history, which is safe because those columns never emit
  logic [TAPS-1:0][V_BITS-1:0] taps_q;

  always_ff @(posedge clk)
    taps_q <= |edge_sel ? edge_taps : {v_new, history_q};

  // horizontal products
  logic [TAPS-1:0][H_PRODUCT_BITS-1:0] h_product_q;

  always_ff @(posedge clk)
    for (int k = 0; k < TAPS; k++)
      h_product_q[k] <= H_PRODUCT_BITS'($signed(taps_q[k]) * $signed(coef_h[k]));

  // horizontal sum
  logic signed [H_SUM_BITS-1:0] h_sum;
  logic [H_SUM_BITS-1:0] h_sum_q;

  always_comb begin
    h_sum = H_SUM_BITS'(1 << (FRAC - 1));
    for (int k = 0; k < TAPS; k++)
      h_sum = h_sum + H_SUM_BITS'($signed(h_product_q[k]));
  end

  always_ff @(posedge clk)
    h_sum_q <= h_sum;

  // clamp to the sample range
  always_ff @(posedge clk)
    if (h_sum_q[H_SUM_BITS-1])
      res_data <= '0;
    else if (|h_sum_q[H_SUM_BITS-2:FRAC+SAMPLE_BITS])
      res_data <= '1;
    else
      res_data <= h_sum_q[FRAC +: SAMPLE_BITS];

endmodule
