module hxe_dist
  import hxe_pkg::*;
#(
  parameter int STAGES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_async_n,
  input  logic                          link_enable,

  input  logic                          in_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]  in_data,
  output logic                          in_ready,

  input  logic                          ready_next,
  output logic                          ready,
  output logic                          beat,
  output logic [LANES*SAMPLE_BITS-1:0]  sample
);

  logic                         port_enable;
  logic                         accept;
  logic [LANES*SAMPLE_BITS-1:0] pin_data_q;
  logic [LANES*SAMPLE_BITS-1:0] stage_q [STAGES];

  // Local copy of the link reset beside the input pins. It clears at once
  // with the pin and releases one cycle after the synchronizer.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= link_enable;
    end
  end

  // The port stops taking beats as soon as the reset asserts. The pin
  // registers leave the port enable out, and a beat that they take while the
  // reset asserts is cleared with the spine two cycles later.
  assign in_ready = ready && port_enable;
  assign accept = in_valid && ready;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat <= 1'b0;
    end else begin
      ready <= ready_next;
      beat <= accept;
    end
    if (accept) begin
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
