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
  // The write-valid flop has no reset, like the address and data flops. The
  // spine raises cfg_valid for one cycle after it performs a write, and the
  // tile's reset comes from the same distribution edge as the spine's, so a
  // reset that begins in that cycle must not clear the write: the store
  // takes it one cycle later. The spine holds cfg_valid low throughout a
  // reset, so the flop is 0 from the first reset cycle on.
  logic                 cfg_valid_q;
  logic [6:0]           cfg_addr_q;
  logic [COEF_BITS-1:0] cfg_data_q;

  always_ff @(posedge clk) begin
    cfg_valid_q <= cfg_valid;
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
