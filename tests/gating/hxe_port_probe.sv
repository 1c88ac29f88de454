module hxe_port_probe
  import hxe_pkg::*;
(
  input logic                         core_clk,
  input logic                         core_rst_n,
  input logic                         reg_clk,
  input logic                         reg_rst_n,
  input logic                         in_valid,
  input logic [LANES*SAMPLE_BITS-1:0] in_data,
  input logic                         in_ready,
  input logic                         out_valid,
  input logic [LANES*SAMPLE_BITS-1:0] out_data,
  input logic                         out_ready,
  input logic                         reg_req,
  input logic                         reg_write,
  input logic [REG_ADDR_BITS-1:0]     reg_addr,
  input logic [REG_DATA_BITS-1:0]     reg_wdata,
  input logic                         reg_ack,
  input logic [REG_DATA_BITS-1:0]     reg_rdata,
  input logic                         reg_irq,
  input logic                         test_mode,
  input logic                         scan_en,
  input logic [SCAN_CHAINS-1:0]       scan_in,
  input logic [SCAN_CHAINS-1:0]       scan_out,
  input logic                         scan_clk
);

  localparam int PORT_BITS = 15 + 2 * LANES * SAMPLE_BITS + REG_ADDR_BITS + 2 * REG_DATA_BITS + 2 * SCAN_CHAINS;

  logic [PORT_BITS-1:0] ports;

  assign ports = {core_clk, core_rst_n, reg_clk, reg_rst_n, in_valid, in_data, in_ready, out_valid, out_data, out_ready,
                  reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, reg_irq, test_mode, scan_en, scan_in,
                  scan_out, scan_clk};

  // Both clocks sample every port in the preponed region, so a flop that
  // changes on the edge itself, whatever its clock gate, is seen one edge
  // later in both releases.
  clocking core_edge @(posedge core_clk);
    input #1step ports;
  endclocking

  clocking reg_edge @(posedge reg_clk);
    input #1step ports;
  endclocking

  int dump;
  longint core_cycles = 0;
  longint reg_cycles = 0;
  logic [PORT_BITS-1:0] core_last;
  logic [PORT_BITS-1:0] reg_last;

  initial begin
    string path;
    if (!$value$plusargs("port_dump=%s", path)) $fatal(1, "PORT-PROBE no +port_dump file");
    dump = $fopen(path, "w");
    if (dump == 0) $fatal(1, "PORT-PROBE cannot write %s", path);
    $fdisplay(dump, "ports core_clk:1 core_rst_n:1 reg_clk:1 reg_rst_n:1 in_valid:1 in_data:%0d in_ready:1 out_valid:1",
              LANES * SAMPLE_BITS);
    $fdisplay(dump, "ports out_data:%0d out_ready:1 reg_req:1 reg_write:1 reg_addr:%0d reg_wdata:%0d reg_ack:1",
              LANES * SAMPLE_BITS, REG_ADDR_BITS, REG_DATA_BITS);
    $fdisplay(dump, "ports reg_rdata:%0d reg_irq:1 test_mode:1 scan_en:1 scan_in:%0d scan_out:%0d scan_clk:1",
              REG_DATA_BITS, SCAN_CHAINS, SCAN_CHAINS);
  end

  // a line only where the sample differs from the one before in its domain
  always @(core_edge) begin
    if (core_cycles == 0 || core_edge.ports !== core_last) $fdisplay(dump, "core %0d %b", core_cycles, core_edge.ports);
    core_last = core_edge.ports;
    core_cycles++;
  end

  always @(reg_edge) begin
    if (reg_cycles == 0 || reg_edge.ports !== reg_last) $fdisplay(dump, "reg %0d %b", reg_cycles, reg_edge.ports);
    reg_last = reg_edge.ports;
    reg_cycles++;
  end

  final begin
    $fdisplay(dump, "end core %0d reg %0d", core_cycles, reg_cycles);
    $fclose(dump);
  end

endmodule

bind hxe_top hxe_port_probe u_port_probe (.*);
