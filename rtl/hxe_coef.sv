module hxe_coef
  import hxe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           cfg_valid,
  input  logic [6:0]                     cfg_addr,
  input  logic [COEF_BITS-1:0]           cfg_data,
  input  logic                           seq_release,
  input  logic [2:0]                     seq_pass,
  output logic [TAPS-1:0][COEF_BITS-1:0] coef_v,
  output logic [TAPS-1:0][COEF_BITS-1:0] coef_h
);

  // write port
  logic                 cfg_valid_q;
  logic [6:0]           cfg_addr_q;
  logic [COEF_BITS-1:0] cfg_data_q;

  always_ff @(posedge clk)
    if (!rst_n)
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_valid;

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // store
  logic [PASSES-1:0][1:0][TAPS-1:0][COEF_BITS-1:0] store_q;

  always_ff @(posedge clk)
    for (int p = 0; p < PASSES; p++)
      for (int a = 0; a < 2; a++)
        for (int k = 0; k < TAPS; k++)
          if (cfg_valid_q && cfg_addr_q == {3'(p), 1'(a), 3'(k)})
            store_q[p][a][k] <= cfg_data_q;

  // current pass
  logic [2:0] pass_q;

  always_ff @(posedge clk)
    if (!rst_n)
      pass_q <= '0;
    else if (seq_release)
      pass_q <= seq_pass;

  always_ff @(posedge clk) begin
    coef_v <= store_q[pass_q][0];
    coef_h <= store_q[pass_q][1];
  end

endmodule
