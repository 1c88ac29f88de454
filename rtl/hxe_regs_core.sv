module hxe_regs_core
  import hxe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     port_req,
  input  logic                     port_write,
  input  logic [REG_ADDR_BITS-1:0] port_addr,
  input  logic [REG_DATA_BITS-1:0] port_wdata,
  output logic                     core_ack,
  output logic [REG_DATA_BITS-1:0] core_rdata,
  output logic                     core_irq,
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

  localparam logic [REG_ADDR_BITS-1:0] ADDR_ID = 8'h00;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_CTRL = 8'h01;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_STATUS = 8'h02;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_GEOMETRY = 8'h03;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_SEC_COUNT = 8'h04;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_DED_COUNT = 8'h05;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ECC_INJECT = 8'h06;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LOCKSTEP_TEST = 8'h07;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_PHASE_COUNT = 8'h08;

  localparam logic [REG_DATA_BITS-1:0] ENGINE_ID = 32'h48584501;

  localparam logic [11:0] ROWS_M1_RESET = 12'h86F;
  localparam logic [3:0] BANDS_M1_RESET = 4'hF;
  localparam logic [2:0] PASSES_M1_RESET = 3'd0;

  function automatic logic [4:0] count_flags(logic [LANES-1:0] flags);
    logic [4:0] total;
    total = 5'd0;
    for (int bank = 0; bank < LANES; bank++) begin
      total = total + 5'(flags[bank]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [4:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic        req_sync;
  logic        access;
  logic        write_access;
  logic        coef_write;
  logic [2:0]  irq_enable;
  logic        frame_done_flag;
  logic        ded_flag;
  logic        lockstep_flag;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic [31:0] phase_count;
  logic [REG_DATA_BITS-1:0] read_value;

  // request from the register port
  hxe_sync_ff u_req_sync (
    .clk (core_clk),
    .d   (port_req),
    .q   (req_sync)
  );

  // A request waits while the core is in reset. The acknowledge has no
  // reset, so an access done just before a core reset is not done again and
  // its read value is returned.
  assign access = req_sync && !core_ack && core_rst_n;
  assign write_access = access && port_write;

  always_ff @(posedge core_clk) begin
    if (!req_sync) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end
  end

  // read value, kept through every reset
  always_comb begin
    read_value = '0;
    case (port_addr)
      ADDR_ID: begin
        read_value = ENGINE_ID;
      end
      ADDR_CTRL: begin
        read_value[10:8] = irq_enable;
      end
      ADDR_STATUS: begin
        read_value[0] = busy;
        read_value[1] = init_done;
        read_value[8] = frame_done_flag;
        read_value[9] = ded_flag;
        read_value[10] = lockstep_flag;
      end
      ADDR_GEOMETRY: begin
        read_value[11:0] = rows_m1;
        read_value[19:16] = bands_m1;
        read_value[26:24] = passes_m1;
      end
      ADDR_SEC_COUNT: begin
        read_value[15:0] = sec_count;
      end
      ADDR_DED_COUNT: begin
        read_value[15:0] = ded_count;
      end
      ADDR_ECC_INJECT: begin
        read_value[1:0] = ecc_inj_kind;
        read_value[7:4] = ecc_inj_bank;
        read_value[14:8] = ecc_inj_addr;
      end
      ADDR_LOCKSTEP_TEST: begin
        read_value[0] = lockstep_test;
      end
      ADDR_PHASE_COUNT: begin
        read_value = phase_count;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata <= port_write ? '0 : read_value;
    end
  end

  // control and configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_enable <= 3'b000;
      start <= 1'b0;
      rows_m1 <= ROWS_M1_RESET;
      bands_m1 <= BANDS_M1_RESET;
      passes_m1 <= PASSES_M1_RESET;
      ecc_inj_kind <= 2'd0;
      ecc_inj_bank <= 4'd0;
      ecc_inj_addr <= '0;
      lockstep_test <= 1'b0;
    end else begin
      start <= write_access && port_addr == ADDR_CTRL && port_wdata[0] && !busy && init_done;

      if (write_access && port_addr == ADDR_CTRL) begin
        irq_enable <= port_wdata[10:8];
      end

      if (write_access && port_addr == ADDR_GEOMETRY && !busy) begin
        rows_m1 <= port_wdata[11:0];
        bands_m1 <= port_wdata[19:16];
        passes_m1 <= port_wdata[26:24];
      end

      if (write_access && port_addr == ADDR_ECC_INJECT) begin
        ecc_inj_kind <= port_wdata[1:0];
        ecc_inj_bank <= port_wdata[7:4];
        ecc_inj_addr <= port_wdata[14:8];
      end else if (ecc_inj_applied) begin
        ecc_inj_kind <= 2'd0;
      end

      if (write_access && port_addr == ADDR_LOCKSTEP_TEST) begin
        lockstep_test <= port_wdata[0];
      end
    end
  end

  // coefficients
  // Taps at or above TAPS are dropped here as well as in the tile.
  assign coef_write = write_access && port_addr[7] && !busy && int'(port_addr[2:0]) < TAPS;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= coef_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (coef_write) begin
      cfg_addr <= port_addr[6:0];
      cfg_data <= port_wdata[COEF_BITS-1:0];
    end
  end

  // status flags, a set in the same cycle wins over a write of 1
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_done_flag <= 1'b0;
      ded_flag <= 1'b0;
      lockstep_flag <= 1'b0;
      core_irq <= 1'b0;
    end else begin
      if (frame_done) begin
        frame_done_flag <= 1'b1;
      end else if (write_access && port_addr == ADDR_STATUS && port_wdata[8]) begin
        frame_done_flag <= 1'b0;
      end

      if (ded_flags != '0) begin
        ded_flag <= 1'b1;
      end else if (write_access && port_addr == ADDR_STATUS && port_wdata[9]) begin
        ded_flag <= 1'b0;
      end

      if (lockstep_error) begin
        lockstep_flag <= 1'b1;
      end else if (write_access && port_addr == ADDR_STATUS && port_wdata[10]) begin
        lockstep_flag <= 1'b0;
      end

      core_irq <= |({lockstep_flag, ded_flag, frame_done_flag} & irq_enable);
    end
  end

  // counters, a write clears and drops the events of its cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sec_count <= 16'd0;
      ded_count <= 16'd0;
      phase_count <= 32'd0;
    end else begin
      if (write_access && port_addr == ADDR_SEC_COUNT) begin
        sec_count <= 16'd0;
      end else begin
        sec_count <= saturating_add(sec_count, count_flags(sec_flags));
      end

      if (write_access && port_addr == ADDR_DED_COUNT) begin
        ded_count <= 16'd0;
      end else begin
        ded_count <= saturating_add(ded_count, count_flags(ded_flags));
      end

      if (phase_done) begin
        phase_count <= phase_count + 32'd1;
      end
    end
  end

  // four-phase order toward the port
  core_ack_rise: assert property (
    @(posedge core_clk)
    $rose(core_ack) |-> $past(req_sync) && $past(core_rst_n)
  );

  core_ack_fall: assert property (
    @(posedge core_clk)
    $fell(core_ack) |-> !$past(req_sync)
  );

  held_data_settled: assert property (
    @(posedge core_clk)
    access |-> $stable({port_write, port_addr, port_wdata})
  );

  start_allowed: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    start |-> $past(!busy && init_done)
  );

endmodule
