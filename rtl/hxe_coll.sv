module hxe_coll
  import hxe_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          link_enable,

  input  logic [TILES-1:0]              res_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]  res_data,

  output logic                          out_valid,
  output logic [LANES*SAMPLE_BITS-1:0]  out_data,
  input  logic                          out_ready,

  output logic                          credit_return
);

  // the output register is the last of the DEPTH entries
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = pointer_bits(STORE);

  function automatic int pointer_bits(int entries);
    pointer_bits = 1;
    while ((1 << pointer_bits) < entries) begin
      pointer_bits++;
    end
  endfunction

  logic [TILES-1:0]             res_valid_q;
  logic [LANES*SAMPLE_BITS-1:0] res_data_q;
  logic                         beat_valid_q;
  logic [LANES*SAMPLE_BITS-1:0] beat_data_q;

  logic [LANES*SAMPLE_BITS-1:0] store [STORE];
  logic [POINTER_BITS-1:0]      write_ptr;
  logic [POINTER_BITS-1:0]      read_ptr;
  logic [7:0]                   count;
  logic                         out_valid_q;
  logic                         pop;
  logic                         take;
  logic                         bypass;
  logic                         store_write;
  logic                         store_read;

  // registered beside the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= '0;
    end else begin
      res_valid_q <= res_valid;
    end
    res_data_q <= res_data;
  end

  // collected at the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= res_valid_q[0];
    end
    beat_data_q <= res_data_q;
  end

  // output buffer
  assign out_valid = out_valid_q && link_enable;
  assign pop = out_valid && out_ready;
  assign take = !out_valid_q || pop;
  assign store_read = take && count != 0;
  assign bypass = take && count == 0 && beat_valid_q;
  assign store_write = beat_valid_q && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      out_valid_q <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (store_write) begin
        write_ptr <= (write_ptr == POINTER_BITS'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (store_read) begin
        read_ptr <= (read_ptr == POINTER_BITS'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + 8'(store_write) - 8'(store_read);
      if (take) begin
        out_valid_q <= store_read || bypass;
      end
      credit_return <= pop;
    end
    if (store_write) begin
      store[write_ptr] <= beat_data_q;
    end
    if (store_read) begin
      out_data <= store[read_ptr];
    end else if (bypass) begin
      out_data <= beat_data_q;
    end
  end

  results_in_lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (res_valid_q != '0 && res_valid_q != '1) !== 1'b1);

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (store_write && !store_read && count == 8'(STORE)) !== 1'b1);

endmodule
