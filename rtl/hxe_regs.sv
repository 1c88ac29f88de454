module hxe_regs
  import hxe_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,
  output logic                     reg_irq,
  output logic                     cfg_valid,
  output logic [6:0]               cfg_addr,
  output logic [COEF_BITS-1:0]     cfg_data,
  output logic [11:0]              rows_m1,
  output logic [3:0]               bands_m1,
  output logic [2:0]               passes_m1,
  output logic                     start,
  output logic [1:0]               ecc_inj_kind,
  output logic [3:0]               ecc_inj_bank,
  output logic [ADDR_BITS-1:0]     ecc_inj_addr,
  output logic                     lockstep_test,
  input  logic                     busy,
  input  logic                     init_done,
  input  logic                     frame_done,
  input  logic                     ecc_inj_applied,
  input  logic [LANES-1:0]         sec_flags,
  input  logic [LANES-1:0]         ded_flags,
  input  logic                     lockstep_error,
  input  logic                     phase_done
);

  logic                     port_req;
  logic                     port_write;
  logic [REG_ADDR_BITS-1:0] port_addr;
  logic [REG_DATA_BITS-1:0] port_wdata;
  logic                     core_ack;
  logic [REG_DATA_BITS-1:0] core_rdata;
  logic                     core_irq;

  hxe_regs_port u_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .port_req   (port_req),
    .port_write (port_write),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_irq   (core_irq)
  );

  hxe_regs_core u_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_req        (port_req),
    .port_write      (port_write),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_irq        (core_irq),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .rows_m1         (rows_m1),
    .bands_m1        (bands_m1),
    .passes_m1       (passes_m1),
    .start           (start),
    .ecc_inj_kind    (ecc_inj_kind),
    .ecc_inj_bank    (ecc_inj_bank),
    .ecc_inj_addr    (ecc_inj_addr),
    .lockstep_test   (lockstep_test),
    .busy            (busy),
    .init_done       (init_done),
    .frame_done      (frame_done),
    .ecc_inj_applied (ecc_inj_applied),
    .sec_flags       (sec_flags),
    .ded_flags       (ded_flags),
    .lockstep_error  (lockstep_error),
    .phase_done      (phase_done)
  );

endmodule
