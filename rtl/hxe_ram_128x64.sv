module hxe_ram_128x64
  import hxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [CODE_BITS-1:0] read_data,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [CODE_BITS-1:0] write_data
);

  // bits 63 to 55 are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 macro_read_enable;
  logic                 macro_write_enable;

  // hold the macro still while the chains shift
  assign macro_read_enable = read_enable && !scan_en;
  assign macro_write_enable = write_enable && !scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_addr),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_addr),
    .wdata_in  ({{(WORD_BITS - CODE_BITS){1'b0}}, write_data}),
    .wmask_in  ({{(WORD_BITS - CODE_BITS){1'b0}}, {CODE_BITS{1'b1}}})
  );

  // The write data is encoded from a register that loads only on a write, so
  // in test mode it stands in for the macro and the capture logic stays
  // observable.
  assign read_data = test_mode ? write_data : macro_read_data[CODE_BITS-1:0];

endmodule
