module hxe_test_clock (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_spine,
  output logic [3:0] clk_pair,
  output logic       scan_en_int,
  output logic       scan_clk
);

  typedef enum logic [2:0] {
    HOLD,
    RAISE,
    SHIFT,
    LOWER,
    CAPTURE
  } state_t;

  localparam logic [2:0] LAST_COUNT = 3'd5;

  state_t     state_q;
  state_t     state_d;
  logic [2:0] count_q;
  logic [2:0] count_d;
  logic       scan_en_sync;
  logic       spine_enable;
  logic [3:0] pair_enable;
  logic       scan_clk_enable;

  hxe_sync_ff u_scan_en_sync (
    .clk (core_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      HOLD: begin
        if (scan_en_sync) begin
          state_d = RAISE;
        end
      end
      RAISE: begin
        if (count_q == LAST_COUNT) begin
          state_d = SHIFT;
        end
      end
      SHIFT: begin
        if (count_q == LAST_COUNT && !scan_en_sync) begin
          state_d = LOWER;
        end
      end
      LOWER: begin
        if (count_q == LAST_COUNT) begin
          state_d = CAPTURE;
        end
      end
      CAPTURE: begin
        if (count_q == 3'd1) begin
          state_d = HOLD;
        end
      end
      default: begin
        state_d = HOLD;
      end
    endcase
  end

  // divide by six
  always_comb begin
    if (state_d != state_q || count_q == LAST_COUNT) begin
      count_d = 3'd0;
    end else begin
      count_d = count_q + 3'd1;
    end
  end

  // the controller runs on the free core clock with rst_n used as a synchronous reset
  always_ff @(posedge core_clk) begin
    if (!rst_n || !test_mode) begin
      state_q <= HOLD;
      count_q <= 3'd0;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
    end
  end

  // gate enables
  // These are registered on the next state, so a gate passes the edge that
  // ends the cycle in which its enable is high. Functional mode keeps every
  // gate open without regard to reset, because the spine's synchronous reset
  // needs the clock.
  always_ff @(posedge core_clk) begin
    if (!test_mode) begin
      spine_enable <= 1'b1;
      pair_enable <= 4'b1111;
      scan_clk_enable <= 1'b0;
      scan_en_int <= 1'b0;
    end else if (!rst_n) begin
      spine_enable <= 1'b0;
      pair_enable <= 4'b0000;
      scan_clk_enable <= 1'b0;
      scan_en_int <= 1'b0;
    end else begin
      spine_enable <= state_d == CAPTURE || (state_d == SHIFT && count_d == 3'd0);
      for (int pair = 0; pair < 4; pair++) begin
        pair_enable[pair] <= state_d == CAPTURE || (state_d == SHIFT && count_d == 3'(pair));
      end
      scan_clk_enable <= state_d == SHIFT && count_d == 3'd0;
      scan_en_int <= state_d == RAISE || state_d == SHIFT;
    end
  end

  // clock gates
  hxe_clock_gate u_gate_spine (
    .clk         (core_clk),
    .enable      (spine_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_spine)
  );

  hxe_clock_gate u_gate_pair0 (
    .clk         (core_clk),
    .enable      (pair_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_pair[0])
  );

  hxe_clock_gate u_gate_pair1 (
    .clk         (core_clk),
    .enable      (pair_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_pair[1])
  );

  hxe_clock_gate u_gate_pair2 (
    .clk         (core_clk),
    .enable      (pair_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_pair[2])
  );

  hxe_clock_gate u_gate_pair3 (
    .clk         (core_clk),
    .enable      (pair_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_pair[3])
  );

  // A gate of its own copies the spine's shift pulses and stays closed in
  // functional and capture modes, so scan_clk is a clean forwarded shift clock.
  hxe_clock_gate u_gate_scan_clk (
    .clk         (core_clk),
    .enable      (scan_clk_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_clk)
  );

  // scan enable timing
  // scan_en_int is timed as a six-cycle path. A gate pulse is therefore
  // allowed only where scan_en_int did not change on that edge or on any of
  // the six edges before it.
  logic [5:0] gate_enables;

  assign gate_enables = {scan_clk_enable, pair_enable, spine_enable};

  scan_enable_quiet: assert property (
    @(posedge core_clk) disable iff (!rst_n || !test_mode)
    gate_enables != 6'd0 |=>
      scan_en_int == $past(scan_en_int, 1) &&
      scan_en_int == $past(scan_en_int, 2) &&
      scan_en_int == $past(scan_en_int, 3) &&
      scan_en_int == $past(scan_en_int, 4) &&
      scan_en_int == $past(scan_en_int, 5) &&
      scan_en_int == $past(scan_en_int, 6) &&
      scan_en_int == $past(scan_en_int, 7)
  );

  shift_stagger: assert property (
    @(posedge core_clk) disable iff (!rst_n || !test_mode)
    scan_en_int |-> $onehot0(pair_enable)
  );

endmodule
