module hxe_latency_tile
  import hxe_pkg::*;
#(
  parameter string NAME = "u_tile0"
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 win_valid,
  input logic [1:0]           win_kind,
  input logic [ADDR_BITS-1:0] win_col,
  input logic                 win_emit,
  input logic                 res_valid,
  input int                   tile_latency
);

  // TILE_LATENCY also counts the spine's edge flop in front of the window
  // ports and the collector's flop behind the result ports.
  localparam int SPINE_FLOPS = 2;
  localparam int EDGE_RESULTS = HALO + HALO_R;
  localparam int EDGE_WINDOW = -1;

  int cycle = 0;
  int window_cycles [$];
  int window_cycle;
  int latency = -1;
  int windows = 0;

  // A right halo window gives the edge results, which take a shorter path
  // and are matched but not timed. The tile's reset empties its pipeline.
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      window_cycles.delete();
    end else begin
      if (res_valid === 1'b1) begin
        if (window_cycles.size() == 0)
          $fatal(1, "TILE-LATENCY FAIL %s: the result at cycle %0d belongs to no window", NAME, cycle);
        window_cycle = window_cycles.pop_front();
        if (window_cycle != EDGE_WINDOW) begin
          latency = cycle - window_cycle;
          windows++;
          latency_matches: assert (latency + SPINE_FLOPS == tile_latency)
            else $fatal(1, "TILE-LATENCY FAIL %s: a window takes %0d cycles to its result, so TILE_LATENCY must be %0d, not %0d",
                        NAME, latency, latency + SPINE_FLOPS, tile_latency);
        end
      end

      if (win_valid === 1'b1 && win_kind === KIND_HALO_RIGHT)
        repeat (EDGE_RESULTS) window_cycles.push_back(EDGE_WINDOW);
      if (win_valid === 1'b1 && win_kind === KIND_OWN && win_emit === 1'b1 && win_col >= ADDR_BITS'(TAPS - 1))
        window_cycles.push_back(cycle);
    end
  end

endmodule

module hxe_latency_check;

  int latency;
  int windows;

  hxe_latency_tile #(
    .NAME ("u_tile0")
  ) tile0 (
    .clk          (hxe_top.u_tile0.clk),
    .rst_n        (hxe_top.u_tile0.rst_n),
    .win_valid    (hxe_top.u_tile0.win_valid),
    .win_kind     (hxe_top.u_tile0.win_kind),
    .win_col      (hxe_top.u_tile0.win_col),
    .win_emit     (hxe_top.u_tile0.win_emit),
    .res_valid    (hxe_top.u_tile0.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile1")
  ) tile1 (
    .clk          (hxe_top.u_tile1.clk),
    .rst_n        (hxe_top.u_tile1.rst_n),
    .win_valid    (hxe_top.u_tile1.win_valid),
    .win_kind     (hxe_top.u_tile1.win_kind),
    .win_col      (hxe_top.u_tile1.win_col),
    .win_emit     (hxe_top.u_tile1.win_emit),
    .res_valid    (hxe_top.u_tile1.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile2")
  ) tile2 (
    .clk          (hxe_top.u_tile2.clk),
    .rst_n        (hxe_top.u_tile2.rst_n),
    .win_valid    (hxe_top.u_tile2.win_valid),
    .win_kind     (hxe_top.u_tile2.win_kind),
    .win_col      (hxe_top.u_tile2.win_col),
    .win_emit     (hxe_top.u_tile2.win_emit),
    .res_valid    (hxe_top.u_tile2.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile3")
  ) tile3 (
    .clk          (hxe_top.u_tile3.clk),
    .rst_n        (hxe_top.u_tile3.rst_n),
    .win_valid    (hxe_top.u_tile3.win_valid),
    .win_kind     (hxe_top.u_tile3.win_kind),
    .win_col      (hxe_top.u_tile3.win_col),
    .win_emit     (hxe_top.u_tile3.win_emit),
    .res_valid    (hxe_top.u_tile3.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile4")
  ) tile4 (
    .clk          (hxe_top.u_tile4.clk),
    .rst_n        (hxe_top.u_tile4.rst_n),
    .win_valid    (hxe_top.u_tile4.win_valid),
    .win_kind     (hxe_top.u_tile4.win_kind),
    .win_col      (hxe_top.u_tile4.win_col),
    .win_emit     (hxe_top.u_tile4.win_emit),
    .res_valid    (hxe_top.u_tile4.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile5")
  ) tile5 (
    .clk          (hxe_top.u_tile5.clk),
    .rst_n        (hxe_top.u_tile5.rst_n),
    .win_valid    (hxe_top.u_tile5.win_valid),
    .win_kind     (hxe_top.u_tile5.win_kind),
    .win_col      (hxe_top.u_tile5.win_col),
    .win_emit     (hxe_top.u_tile5.win_emit),
    .res_valid    (hxe_top.u_tile5.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile6")
  ) tile6 (
    .clk          (hxe_top.u_tile6.clk),
    .rst_n        (hxe_top.u_tile6.rst_n),
    .win_valid    (hxe_top.u_tile6.win_valid),
    .win_kind     (hxe_top.u_tile6.win_kind),
    .win_col      (hxe_top.u_tile6.win_col),
    .win_emit     (hxe_top.u_tile6.win_emit),
    .res_valid    (hxe_top.u_tile6.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  hxe_latency_tile #(
    .NAME ("u_tile7")
  ) tile7 (
    .clk          (hxe_top.u_tile7.clk),
    .rst_n        (hxe_top.u_tile7.rst_n),
    .win_valid    (hxe_top.u_tile7.win_valid),
    .win_kind     (hxe_top.u_tile7.win_kind),
    .win_col      (hxe_top.u_tile7.win_col),
    .win_emit     (hxe_top.u_tile7.win_emit),
    .res_valid    (hxe_top.u_tile7.res_valid),
    .tile_latency (hxe_top.TILE_LATENCY)
  );

  // every tile that measured has the same latency, or the run has stopped
  final begin
    windows = tile0.windows + tile1.windows + tile2.windows + tile3.windows
              + tile4.windows + tile5.windows + tile6.windows + tile7.windows;
    latency = tile0.latency;
    $display("FIGURE tile_windows_measured %0d", windows);
    if (windows > 0)
      $display("FIGURE tile_latency_cycles %0d", latency);
  end

endmodule

// The check is bound into the collector, whose buffer TILE_LATENCY sizes.
// The top's netlist has neither the collector nor TILE_LATENCY, so a run on
// it leaves the check out rather than failing to build.
bind hxe_coll hxe_latency_check u_latency_check ();
