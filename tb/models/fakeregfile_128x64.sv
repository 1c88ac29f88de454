package sram_upsets;

  localparam int BANKS = 16;
  localparam int WORDS = 128;

  int instances [BANKS] = '{default: 0};

  // requests from the testbench
  logic [63:0] invert_now [BANKS][WORDS] = '{default: '{default: '0}};
  logic [63:0] invert_on_write [BANKS][WORDS] = '{default: '{default: '0}};
  int pending [BANKS] = '{default: 0};

  // what the cells did with them
  int reads [BANKS][WORDS] = '{default: '{default: 0}};
  int lost [BANKS] = '{default: 0};

  function automatic void invert(input int bank, input int word, input logic [63:0] bits);
    invert_now[bank][word] ^= bits;
    pending[bank]++;
  endfunction

  function automatic void invert_after_write(input int bank, input int word, input logic [63:0] bits);
    invert_on_write[bank][word] ^= bits;
  endfunction

  function automatic void clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        invert_now[bank][word] = '0;
        invert_on_write[bank][word] = '0;
        reads[bank][word] = 0;
      end
      pending[bank] = 0;
      lost[bank] = 0;
    end
  endfunction

  // The bank is the number after the last "bank" in the instance path, which
  // the RTL (u_bank3) and the flattened netlists (u_u_bank3) both keep.
  function automatic int bank_of(input string path);
    int bank;
    int value;
    int position;
    bank = -1;
    for (int start = 0; start + 4 < path.len(); start++) begin
      if (path.substr(start, start + 3) == "bank" && path[start + 4] inside {["0":"9"]}) begin
        value = 0;
        position = start + 4;
        while (position < path.len() && path[position] inside {["0":"9"]}) begin
          value = 10 * value + int'(path[position] - "0");
          position++;
        end
        bank = value;
      end
    end
    return bank < BANKS ? bank : -1;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // bits that an upset has inverted since the word was last written
  logic [63:0] inverted [128] = '{default: '0};
  int bank = -1;

  initial begin
    bank = sram_upsets::bank_of($sformatf("%m"));
    if (bank >= 0) sram_upsets::instances[bank]++;
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (bank >= 0 && inverted[raddr_in] != '0) sram_upsets::reads[bank][raddr_in]++;
    end
  end

  always @(posedge wclk) begin
    logic [63:0] word;
    logic [63:0] bits;

    if (wen_in) begin
      word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      bits = '0;
      if (bank >= 0) begin
        if (inverted[waddr_in] != '0 && sram_upsets::reads[bank][waddr_in] == 0) sram_upsets::lost[bank]++;
        bits = sram_upsets::invert_on_write[bank][waddr_in];
        sram_upsets::invert_on_write[bank][waddr_in] = '0;
      end
      mem[waddr_in] <= word ^ bits;
      inverted[waddr_in] <= bits;
    end

    // an upset on the word being written waits for the next edge, so it lands on the new data
    if (bank >= 0 && sram_upsets::pending[bank] != 0) begin
      sram_upsets::pending[bank] = 0;
      for (int address = 0; address < 128; address++) begin
        bits = sram_upsets::invert_now[bank][address];
        if (bits != '0) begin
          if (wen_in && waddr_in == 7'(address)) begin
            sram_upsets::pending[bank]++;
          end else begin
            mem[address] <= mem[address] ^ bits;
            inverted[address] <= inverted[address] ^ bits;
            sram_upsets::invert_now[bank][address] = '0;
          end
        end
      end
    end
  end

endmodule
