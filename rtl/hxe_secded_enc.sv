module hxe_secded_enc
  import hxe_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  localparam int CHECK_BITS = CODE_BITS - DATA_BITS - 1;

  // data bit i sits at the i-th position of 3 to 54 that is not a power of two
  function automatic logic [DATA_BITS-1:0] check_mask(int check);
    int position;
    int index;
    check_mask = '0;
    index = 0;
    for (position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        check_mask[index] = ((position >> check) & 1) == 1;
        index++;
      end
    end
  endfunction

  // The overall parity folds in the check bits, so a data bit counts once
  // for itself and once for each check that covers it. Only the bits covered
  // by an even number of checks remain, which keeps the tree shallow.
  function automatic logic [DATA_BITS-1:0] overall_mask();
    int position;
    int index;
    overall_mask = '0;
    index = 0;
    for (position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        overall_mask[index] = ($countones(position) % 2) == 0;
        index++;
      end
    end
  endfunction

  logic [CHECK_BITS-1:0] check_bits;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : gen_check
    assign check_bits[j] = ^(data & check_mask(j));
  end

  assign code[DATA_BITS-1:0] = data;
  assign code[CODE_BITS-2:DATA_BITS] = check_bits;
  assign code[CODE_BITS-1] = ^(data & overall_mask());

endmodule
