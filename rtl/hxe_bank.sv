module hxe_bank
  import hxe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  input  logic                       read_valid,
  input  logic [ADDR_BITS-1:0]       read_addr,
  input  logic                       check_valid,

  input  logic                       stage_own,
  input  logic [ADDR_BITS-1:0]       stage_col,
  input  logic                       stage_top,
  input  logic                       stage_bottom,
  input  logic [SAMPLE_BITS-1:0]     sample,

  input  logic                       init_write,
  input  logic [ADDR_BITS-1:0]       init_addr,

  input  logic                       halo_left_valid,
  input  logic [HALO*V_BITS-1:0]     halo_left_data,
  input  logic                       halo_right_valid,
  input  logic [HALO_R*V_BITS-1:0]   halo_right_data,
  output logic                       halo_pending,

  input  logic [1:0]                 inject_kind,
  input  logic [3:0]                 inject_bank,
  input  logic [ADDR_BITS-1:0]       inject_addr,
  output logic                       inject_applied,

  output logic [5*SAMPLE_BITS-1:0]   win_data,
  output logic                       sec_flag,
  output logic                       ded_flag
);

  logic                 read_enable_q;
  logic [ADDR_BITS-1:0] read_addr_q;
  logic [CODE_BITS-1:0] ram_read_data;
  logic [CODE_BITS-1:0] capture_q;
  logic [DATA_BITS-1:0] corrected;
  logic                 single_error;
  logic                 double_error;
  logic [DATA_BITS-1:0] corrected_q;
  logic [SAMPLE_BITS-1:0] sample_q;

  logic                 slot_own;
  logic [ADDR_BITS-1:0] slot_col;
  logic                 slot_top;
  logic                 slot_bottom;

  logic [SAMPLE_BITS-1:0] rows [4];
  logic [SAMPLE_BITS-1:0] column [5];

  logic                 write_request;
  logic [ADDR_BITS-1:0] write_addr;
  logic [DATA_BITS-1:0] write_word;
  logic                 inject_hit;
  logic [1:0]           inject_flip;
  logic                 write_enable_q;
  logic [ADDR_BITS-1:0] write_addr_q;
  logic [DATA_BITS-1:0] write_word_q;
  logic [1:0]           write_flip_q;
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] write_data;

  logic                     left_hold_valid;
  logic [HALO*V_BITS-1:0]   left_hold;
  logic                     right_hold_valid;
  logic [HALO_R*V_BITS-1:0] right_hold;
  logic                     write_left;
  logic                     write_right;

  // Each bank keeps its own copy of the window slot control, loaded from the
  // stage before, so the shared stage does not cross the spine in the cycle
  // of the write-back select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_own <= 1'b0;
    end else begin
      slot_own <= stage_own;
    end
    slot_col <= stage_col;
    slot_top <= stage_top;
    slot_bottom <= stage_bottom;
  end

  // read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_valid;
    end
    read_addr_q <= read_addr;
  end

  hxe_ram_128x64 u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (ram_read_data),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data)
  );

  // capture at the macro
  always_ff @(posedge clk) begin
    capture_q <= ram_read_data;
  end

  // correction
  hxe_secded_dec u_dec (
    .code         (capture_q),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_flag <= 1'b0;
      ded_flag <= 1'b0;
    end else begin
      sec_flag <= check_valid && single_error;
      ded_flag <= check_valid && double_error;
    end
    corrected_q <= corrected;
    sample_q <= sample;
  end

  // five-row column
  for (genvar k = 0; k < 4; k++) begin : gen_rows
    assign rows[k] = corrected_q[SAMPLE_BITS*k +: SAMPLE_BITS];
    assign column[k] = slot_top ? sample_q : rows[k];
  end

  assign column[4] = (slot_bottom && !slot_top) ? rows[3] : sample_q;

  // spine edge
  always_ff @(posedge clk) begin
    if (slot_own) begin
      win_data <= {column[4], column[3], column[2], column[1], column[0]};
    end else begin
      win_data <= {{(5*SAMPLE_BITS - DATA_BITS){1'b0}}, corrected_q};
    end
  end

  // write port
  assign write_left = !init_write && !slot_own && left_hold_valid;
  assign write_right = !init_write && !slot_own && !left_hold_valid && right_hold_valid;
  assign write_request = init_write || slot_own || left_hold_valid || right_hold_valid;

  always_comb begin
    if (init_write) begin
      write_addr = init_addr;
      write_word = '0;
    end else if (slot_own) begin
      write_addr = slot_col;
      write_word = {column[4], column[3], column[2], column[1]};
    end else if (left_hold_valid) begin
      write_addr = ADDR_BITS'(HALO_LEFT_ADDR);
      write_word = DATA_BITS'(left_hold);
    end else begin
      write_addr = ADDR_BITS'(HALO_RIGHT_ADDR);
      write_word = DATA_BITS'(right_hold);
    end
  end

  // error injection
  assign inject_hit = write_request
                      && (inject_kind == 2'd1 || inject_kind == 2'd2)
                      && inject_bank == 4'(INDEX)
                      && write_addr == inject_addr;
  assign inject_flip = (inject_kind == 2'd2) ? 2'b11 : 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      inject_applied <= 1'b0;
    end else begin
      write_enable_q <= write_request;
      inject_applied <= inject_hit;
    end
    if (write_request) begin
      write_addr_q <= write_addr;
      write_word_q <= write_word;
      write_flip_q <= inject_hit ? inject_flip : 2'b00;
    end
  end

  // The word is encoded behind its register, in the cycle of the SRAM write,
  // which keeps the encoder off the write-back select.
  hxe_secded_enc u_enc (
    .data (write_word_q),
    .code (write_code)
  );

  assign write_data = write_code ^ CODE_BITS'(write_flip_q);

  // halo slot writes, word 120 ahead of word 124
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_hold_valid <= 1'b0;
      right_hold_valid <= 1'b0;
    end else begin
      if (halo_left_valid) begin
        left_hold_valid <= 1'b1;
      end else if (write_left) begin
        left_hold_valid <= 1'b0;
      end
      if (halo_right_valid) begin
        right_hold_valid <= 1'b1;
      end else if (write_right) begin
        right_hold_valid <= 1'b0;
      end
    end
    if (halo_left_valid) begin
      left_hold <= halo_left_data;
    end
    if (halo_right_valid) begin
      right_hold <= halo_right_data;
    end
  end

  assign halo_pending = left_hold_valid || right_hold_valid;

  // the checks pass on unknown values, which the banks hold until a reset
  read_write_same_address : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_enable_q && write_enable_q && read_addr_q == write_addr_q) !== 1'b1);

  halo_write_beside_write_back : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (slot_own && (left_hold_valid || right_hold_valid)) !== 1'b1);

endmodule
