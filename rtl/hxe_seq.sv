module hxe_seq
  import hxe_pkg::*;
#(
  parameter int OUT_DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [11:0]          rows_m1,
  input  logic [3:0]           bands_m1,
  input  logic [2:0]           passes_m1,
  input  logic                 start,

  input  logic                 beat,
  input  logic                 ready,
  input  logic [TILES-1:0]     tile_done,
  input  logic                 halo_pending,
  input  logic                 credit_return,

  output logic                 ready_next,
  output logic                 init_write,
  output logic [ADDR_BITS-1:0] init_addr,
  output logic                 init_done,
  output logic                 busy,
  output logic                 frame_done,
  output logic                 phase_done,
  output logic                 release_phase,
  output logic [2:0]           release_pass,

  output logic                 slot_valid,
  output logic [1:0]           slot_kind,
  output logic [ADDR_BITS-1:0] slot_col,
  output logic                 slot_emit,
  output logic                 slot_last,
  output logic                 slot_read,
  output logic                 slot_top,
  output logic                 slot_bottom
);

  localparam int EDGE_RESULTS = HALO + HALO_R;
  // done flags still high from the last phase take this long to clear
  localparam int GUARD_CYCLES = 8;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic        first_phase;
  logic        final_phase;
  logic [3:0]  guard;
  logic        all_done;

  logic [12:0] row;
  logic [3:0]  band;
  logic [2:0]  pass;
  logic [12:0] last_row;
  logic [12:0] own_end;

  logic        input_phase;
  logic        own_phase;
  logic        row_phase;
  logic        top_phase;

  logic [1:0]  pointer;
  logic [ADDR_BITS-1:0] col;
  logic [7:0]  credits;

  logic [7:0]  need;
  logic        can_issue;
  logic        issue;
  logic        last_slot;
  logic [7:0]  reserve_right;
  logic        pointer_ok;
  logic [7:0]  taken;

  assign last_row = 13'(rows_m1) + 13'(HALO_R + 1);
  assign own_end = 13'(rows_m1) + 13'(HALO_R);

  // phase kind
  always_ff @(posedge clk) begin
    input_phase <= (row <= 13'(rows_m1));
    own_phase <= (row <= own_end);
    row_phase <= (row >= 13'(HALO_R)) && (row <= own_end);
    top_phase <= (row == '0);
  end

  // barrier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
    end else begin
      all_done <= (&tile_done) && !halo_pending;
    end
  end

  // slot choice
  always_comb begin
    need = '0;
    can_issue = 1'b0;
    last_slot = 1'b0;
    case (pointer)
      KIND_HALO_LEFT: begin
        can_issue = 1'b1;
      end
      KIND_HALO_RIGHT: begin
        need = 8'(EDGE_RESULTS);
        can_issue = credits >= 8'(EDGE_RESULTS);
        last_slot = !own_phase;
      end
      default: begin
        need = (row_phase && col >= ADDR_BITS'(TAPS - 1)) ? 8'd1 : 8'd0;
        can_issue = input_phase ? beat : (credits >= need);
        last_slot = col == ADDR_BITS'(W - 1);
      end
    endcase
  end

  assign issue = state == STATE_ISSUE && can_issue;

  // The beat taken in this cycle is seen only in the next one, so the
  // decision for the next cycle assumes that a beat offered now is taken.
  assign reserve_right = (pointer == KIND_HALO_LEFT) ? 8'(EDGE_RESULTS) : 8'd0;
  assign pointer_ok = pointer != KIND_HALO_RIGHT || issue;
  assign taken = 8'(col) + 8'(beat) + 8'(ready);
  assign ready_next = state == STATE_ISSUE
                      && input_phase
                      && pointer_ok
                      && taken < 8'(W)
                      && credits >= (issue ? need : 8'd0) + reserve_right + 8'(ready) + 8'd1;

  // output buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'(OUT_DEPTH);
    end else begin
      credits <= credits - (issue ? need : 8'd0) + 8'(credit_return);
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
    end
    slot_kind <= pointer;
    slot_col <= (pointer == KIND_OWN) ? col : '0;
    slot_emit <= row_phase && pointer == KIND_OWN;
    slot_last <= last_slot;
    slot_read <= pointer != KIND_OWN || !top_phase;
    slot_top <= top_phase && pointer == KIND_OWN;
    slot_bottom <= !input_phase && pointer == KIND_OWN;
  end

  // frame and phase control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_write <= 1'b0;
      init_addr <= '0;
      init_done <= 1'b0;
      busy <= 1'b0;
      frame_done <= 1'b0;
      phase_done <= 1'b0;
      release_phase <= 1'b0;
      release_pass <= '0;
      first_phase <= 1'b0;
      final_phase <= 1'b0;
      guard <= '0;
      row <= '0;
      band <= '0;
      pass <= '0;
      pointer <= KIND_OWN;
      col <= '0;
    end else begin
      init_write <= 1'b0;
      frame_done <= 1'b0;
      phase_done <= 1'b0;
      release_phase <= 1'b0;
      if (guard != '0) begin
        guard <= guard - 4'd1;
      end

      case (state)
        // bank fill
        STATE_INIT: begin
          init_write <= 1'b1;
          init_addr <= init_addr + ADDR_BITS'(init_write);
          if (init_write && init_addr == '1) begin
            init_write <= 1'b0;
            init_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (start && init_done) begin
            busy <= 1'b1;
            row <= '0;
            band <= '0;
            pass <= '0;
            first_phase <= 1'b1;
            final_phase <= 1'b0;
            state <= STATE_WAIT;
          end
        end

        STATE_ISSUE: begin
          if (issue) begin
            case (pointer)
              KIND_HALO_LEFT: pointer <= KIND_HALO_RIGHT;
              KIND_HALO_RIGHT: pointer <= KIND_OWN;
              default: col <= col + ADDR_BITS'(1);
            endcase
            if (last_slot) begin
              state <= STATE_WAIT;
              if (row == last_row) begin
                row <= '0;
                if (band == bands_m1) begin
                  band <= '0;
                  pass <= pass + 3'd1;
                  final_phase <= pass == passes_m1;
                end else begin
                  band <= band + 4'd1;
                end
              end else begin
                row <= row + 13'd1;
              end
            end
          end
        end

        STATE_WAIT: begin
          if (first_phase || (guard == '0 && all_done)) begin
            phase_done <= !first_phase;
            first_phase <= 1'b0;
            if (final_phase) begin
              state <= STATE_DRAIN;
            end else begin
              release_phase <= 1'b1;
              release_pass <= pass;
              guard <= 4'(GUARD_CYCLES);
              pointer <= (row >= 13'(HALO_R + 1)) ? KIND_HALO_LEFT : KIND_OWN;
              col <= '0;
              state <= STATE_ISSUE;
            end
          end
        end

        STATE_DRAIN: begin
          if (credits == 8'(OUT_DEPTH)) begin
            busy <= 1'b0;
            frame_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_INIT;
        end
      endcase
    end
  end

  credit_for_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (beat && !(state == STATE_ISSUE && pointer == KIND_OWN && input_phase && credits >= need)) !== 1'b1);

endmodule
