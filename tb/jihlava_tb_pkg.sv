`timescale 1ns/1ps

package jihlava_tb_pkg;

  // GEOMETRY
  localparam int CHANNELS = 4;
  localparam int CODEWORDS = 8;
  localparam int CW_WORDS = 256;
  localparam int USER_WORDS = 224;
  localparam int PARITY_WORDS = 31;
  localparam int PAGE_WORDS = CODEWORDS * CW_WORDS;
  localparam int PAGE_USER_BYTES = 14336;
  localparam int CW_USER_BYTES = 1792;

  // DESCRIPTOR OPCODES AND RECORD CODES
  localparam int OPCODE_READ = 1;
  localparam int OPCODE_PROGRAM = 2;
  localparam int OPCODE_ERASE = 3;

  localparam int CODE_OK = 0;
  localparam int CODE_NAND_FAIL = 1;
  localparam int CODE_CRC = 2;
  localparam int CODE_UNCORR = 3;
  localparam int CODE_WRITE_ERR = 4;
  localparam int CODE_READ_ERR = 5;
  localparam int CODE_ABORT = 6;
  localparam int CODE_INVALID = 7;

  // PHY WORD KINDS
  localparam logic [2:0] KIND_CMD = 3'd0;
  localparam logic [2:0] KIND_ADDR = 3'd1;
  localparam logic [2:0] KIND_DIN = 3'd2;
  localparam logic [2:0] KIND_DOUT = 3'd3;

  // REGISTER MAP
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_VERSION = 32'h004;
  localparam logic [31:0] REG_CONFIG = 32'h008;
  localparam logic [31:0] CH_CONTROL = 32'h00;
  localparam logic [31:0] CH_STATUS = 32'h04;
  localparam logic [31:0] CH_HEAD_LO = 32'h08;
  localparam logic [31:0] CH_HEAD_HI = 32'h0C;
  localparam logic [31:0] CH_DOORBELL = 32'h10;
  localparam logic [31:0] CH_COUNTS = 32'h14;
  localparam logic [31:0] CH_INT_STATUS = 32'h18;
  localparam logic [31:0] CH_INT_ENABLE = 32'h1C;
  localparam logic [31:0] CH_TIMING = 32'h20;
  localparam logic [31:0] TIMING_RESET = 32'h0404_0404;

  function automatic logic [31:0] channel_register(int channel, logic [31:0] offset);
    /* verilator no_inline_task */
    return 32'h100 + 32'(channel) * 32'h40 + offset;
  endfunction

  // HOST ADDRESS MAP
  // Descriptors sit above 4 GiB so that HEAD_HI and NEXT bits 63:32 are exercised.
  localparam logic [63:0] DESC_BASE = 64'h0000_0012_3400_0000;
  localparam logic [63:0] DESC_SPAN = 64'h0000_0000_0010_0000;
  localparam logic [63:0] DATA_BASE = 64'h0000_0056_0000_0000;
  localparam logic [63:0] TRAP_BASE = 64'h0000_0077_0000_0000;

  // MEMORY REGION KINDS
  localparam int REGION_DESC = 1;
  localparam int REGION_SOURCE = 2;
  localparam int REGION_DEST = 3;

  // REFERENCE FUNCTIONS
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      value = crc32_byte(value, word[8*byte_index +: 8]);
    end
    return value;
  endfunction

  function automatic logic [63:0] xorshift_step(logic [63:0] state);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [63:0] randomizer_seed(logic [23:0] row, int codeword);
    /* verilator no_inline_task */
    return 64'h9E37_79B9_7F4A_7C15 ^ (64'(row) << 3) ^ 64'(codeword);
  endfunction

  // The codec model's parity: word i of the systematic part is rotated by its
  // rank and folded into parity word i mod 31, then each word gets its own offset.
  function automatic logic [63:0] parity_term(logic [63:0] word, int index);
    /* verilator no_inline_task */
    int amount;
    amount = index / PARITY_WORDS + 1;
    return (word << amount) | (word >> (64 - amount));
  endfunction

  function automatic logic [63:0] parity_offset(int index);
    /* verilator no_inline_task */
    return 64'hD1B5_4A32_D192_ED03 * 64'(index + 1);
  endfunction

  function automatic logic [63:0] random_word();
    /* verilator no_inline_task */
    return {$urandom, $urandom};
  endfunction

endpackage
