module hxe_coll
  import hxe_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_async_n,
  input  logic                          link_enable,

  input  logic [TILES-1:0]              res_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]  res_data,

  output logic                          out_valid,
  output logic [LANES*SAMPLE_BITS-1:0]  out_data,
  input  logic                          out_ready,

  output logic                          credit_return
);

  // the output and spare registers are two of the DEPTH entries
  localparam int STORE = DEPTH - 2;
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

  logic                         port_enable;

  logic [LANES*SAMPLE_BITS-1:0] store [STORE];
  logic [POINTER_BITS-1:0]      write_ptr;
  logic [POINTER_BITS-1:0]      read_ptr;
  logic [POINTER_BITS:0]        count;
  logic [LANES*SAMPLE_BITS-1:0] store_head;
  logic                         stored;
  logic                         head_valid;
  logic [LANES*SAMPLE_BITS-1:0] head;
  logic                         out_valid_q;
  logic                         spare_valid;
  logic [LANES*SAMPLE_BITS-1:0] spare_data;
  logic                         pop;
  logic                         take;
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

  // Local copy of the link reset beside the output pins. It clears at once
  // with the pin and releases one cycle after the synchronizer.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= link_enable;
    end
  end

  // buffer head, from registered state only
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head |= store[i] & {(LANES*SAMPLE_BITS){read_ptr == POINTER_BITS'(i)}};
    end
  end

  assign stored = count != '0;
  assign head_valid = stored || beat_valid_q;
  assign head = stored ? store_head : beat_data_q;

  // The pop leaves out the port enable, so out_ready only selects between
  // registered entries. A beat popped while the reset asserts is never seen
  // by the receiver and is cleared with the buffer two cycles later.
  assign out_valid = out_valid_q && port_enable;
  assign pop = out_valid_q && out_ready;
  assign take = !out_valid_q || pop;

  // The store is written and read from registered state alone. When the
  // output takes a full spare, the spare stays empty and the next beat comes
  // from the store head directly.
  assign store_write = beat_valid_q && (spare_valid || stored);
  assign store_read = stored && !spare_valid;

  // output and spare registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      out_valid_q <= 1'b0;
      spare_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (store_write) begin
        write_ptr <= (write_ptr == POINTER_BITS'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (store_read) begin
        read_ptr <= (read_ptr == POINTER_BITS'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(store_write) - (POINTER_BITS + 1)'(store_read);
      if (take) begin
        out_valid_q <= spare_valid || head_valid;
      end
      spare_valid <= !take && (spare_valid || head_valid);
      credit_return <= pop;
    end
    if (store_write) begin
      store[write_ptr] <= beat_data_q;
    end
    if (take) begin
      out_data <= spare_valid ? spare_data : head;
    end
    if (!spare_valid) begin
      spare_data <= head;
    end
  end

  results_in_lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (res_valid_q != '0 && res_valid_q != '1) !== 1'b1);

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (store_write && !store_read && count == (POINTER_BITS + 1)'(STORE)) !== 1'b1);

  spare_behind_output : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((spare_valid || stored) && !out_valid_q) !== 1'b1);

endmodule
