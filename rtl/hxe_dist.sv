module hxe_dist
  import hxe_pkg::*;
#(
  parameter int STAGES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          link_enable,

  input  logic                          in_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]  in_data,
  output logic                          in_ready,

  input  logic                          ready_next,
  output logic                          ready,
  output logic                          beat,
  output logic [LANES*SAMPLE_BITS-1:0]  sample
);

  logic [LANES*SAMPLE_BITS-1:0] pin_data_q;
  logic [LANES*SAMPLE_BITS-1:0] stage_q [STAGES];

  // the port stops taking beats as soon as the reset asserts
  assign in_ready = ready && link_enable;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat <= 1'b0;
    end else begin
      ready <= ready_next;
      beat <= in_valid && in_ready;
    end
    if (in_valid && in_ready) begin
      pin_data_q <= in_data;
    end
  end

  // hops east to the banks
  always_ff @(posedge clk) begin
    stage_q[0] <= pin_data_q;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign sample = stage_q[STAGES-1];

endmodule
