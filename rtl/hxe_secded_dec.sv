module hxe_secded_dec
  import hxe_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic                 single_error,
  output logic                 double_error
);

  localparam int CHECK_BITS = CODE_BITS - DATA_BITS - 1;

  function automatic int data_position(int index);
    int position;
    int count;
    data_position = 0;
    count = 0;
    for (position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  function automatic logic [DATA_BITS-1:0] check_mask(int check);
    check_mask = '0;
    for (int index = 0; index < DATA_BITS; index++) begin
      check_mask[index] = ((data_position(index) >> check) & 1) == 1;
    end
  endfunction

  localparam logic [CHECK_BITS-1:0] NO_POSITION = CHECK_BITS'(CODE_BITS);

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : gen_syndrome
    assign syndrome[j] = code[DATA_BITS + j] ^ (^(code[DATA_BITS-1:0] & check_mask(j)));
  end

  assign parity = ^code;

  // a syndrome of 55 to 63 points at no bit, so it is uncorrectable
  assign single_error = parity && (syndrome < NO_POSITION);
  assign double_error = parity ? (syndrome >= NO_POSITION) : (syndrome != '0);

  for (genvar i = 0; i < DATA_BITS; i++) begin : gen_correct
    assign data[i] = code[i] ^ (parity && (syndrome == CHECK_BITS'(data_position(i))));
  end

endmodule
