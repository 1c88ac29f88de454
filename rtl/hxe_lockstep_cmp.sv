module hxe_lockstep_cmp #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_inject,
  input  logic [WIDTH-1:0] main_out,
  input  logic [WIDTH-1:0] shadow_out,
  output logic             error
);

  logic [WIDTH-1:0] main_delay [2];
  logic [WIDTH-1:0] shadow_checked;

  always_ff @(posedge clk) begin
    main_delay[0] <= main_out;
    main_delay[1] <= main_delay[0];
  end

  assign shadow_checked = {shadow_out[WIDTH-1:1], shadow_out[0] ^ test_inject};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= main_delay[1] != shadow_checked;
    end
  end

endmodule
