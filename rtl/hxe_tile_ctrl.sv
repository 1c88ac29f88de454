module hxe_tile_ctrl
  import hxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 win_valid,
  input  logic [1:0]           win_kind,
  input  logic [ADDR_BITS-1:0] win_col,
  input  logic                 win_emit,
  input  logic                 win_last,
  input  logic                 seq_release,
  output logic                 left_load,
  output logic                 right_load,
  output logic                 v_load,
  output logic                 keep_load,
  output logic [TAPS-2:0]      edge_sel,
  output logic                 release_load,
  output logic                 res_valid,
  output logic                 xch_valid,
  output logic                 sync_done
);

  // window flop
  logic                 win_valid_q;
  logic [1:0]           kind_q;
  logic [ADDR_BITS-1:0] col_q;
  logic                 emit_q;
  logic                 last_q;

  always_ff @(posedge clk)
    if (!rst_n)
      win_valid_q <= 1'b0;
    else
      win_valid_q <= win_valid;

  always_ff @(posedge clk) begin
    kind_q <= win_kind;
    col_q <= win_col;
    emit_q <= win_emit;
    last_q <= win_last;
  end

  assign left_load = win_valid_q && kind_q == KIND_HALO_LEFT;
  assign right_load = win_valid_q && kind_q == KIND_HALO_RIGHT;

  // vertical product stage
  logic                 own_p;
  logic [ADDR_BITS-1:0] col_p;
  logic                 emit_p;
  logic                 last_p;
  logic                 center_load;

  always_ff @(posedge clk)
    if (!rst_n)
      own_p <= 1'b0;
    else
      own_p <= win_valid_q && kind_q == KIND_OWN;

  always_ff @(posedge clk) begin
    col_p <= col_q;
    emit_p <= emit_q;
    last_p <= last_q;
  end

  assign v_load = own_p;
  assign keep_load = own_p && col_p == ADDR_BITS'(TAPS - 2);
  assign center_load = own_p && emit_p && col_p >= ADDR_BITS'(TAPS - 1);

  // edge steps
  logic [TAPS-2:1] edge_step_q;
  logic            edge_last_q;
  logic            edge_run;

  assign edge_sel = {edge_step_q, right_load};
  assign edge_run = |edge_sel;

  always_ff @(posedge clk)
    if (!rst_n)
      edge_step_q <= '0;
    else
      edge_step_q <= edge_sel[TAPS-3:0];

  always_ff @(posedge clk)
    if (right_load)
      edge_last_q <= last_q;

  // horizontal pipeline
  logic tap_valid_q;
  logic prod_valid_q;
  logic sum_valid_q;
  logic tap_last_q;
  logic prod_last_q;
  logic sum_last_q;
  logic res_last_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      tap_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      res_valid <= 1'b0;
      tap_last_q <= 1'b0;
      prod_last_q <= 1'b0;
      sum_last_q <= 1'b0;
      res_last_q <= 1'b0;
    end else begin
      tap_valid_q <= edge_run || center_load;
      prod_valid_q <= tap_valid_q;
      sum_valid_q <= prod_valid_q;
      res_valid <= sum_valid_q;
      tap_last_q <= edge_sel[TAPS-2] && edge_last_q;
      prod_last_q <= tap_last_q;
      sum_last_q <= prod_last_q;
      res_last_q <= sum_last_q;
    end

  // exchange, release and done
  logic own_last_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      own_last_q <= 1'b0;
      xch_valid <= 1'b0;
      release_load <= 1'b0;
    end else begin
      own_last_q <= own_p && last_p;
      xch_valid <= own_p && last_p && emit_p;
      release_load <= seq_release;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      sync_done <= 1'b0;
    else if (seq_release)
      sync_done <= 1'b0;
    else if (own_last_q || res_last_q)
      sync_done <= 1'b1;

  // the sequencer keeps the first emitting column clear of the edge steps;
  // unknown state before the first reset is not judged
  edge_center_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(edge_run === 1'b1 && center_load === 1'b1));

endmodule
