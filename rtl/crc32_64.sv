// CRC-32 of IEEE 802.3 advanced by one 64-bit beat.
module crc32_64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,             // byte i in bits 8i+7:8i, byte 0 first
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Row i marks the bits of {data, crc_in} whose XOR is bit i of the result,
  // found by running the bit-serial reflected register over symbolic inputs.
  // Each output bit then maps to one balanced XOR tree.
  function automatic logic [31:0][95:0] xor_rows();
    logic [31:0][95:0] rows;
    logic [95:0] feedback;
    for (int i = 0; i < 32; i++) begin
      rows[i] = 96'(1) << i;
    end
    for (int j = 0; j < 64; j++) begin
      feedback = rows[0] ^ (96'(1) << (32 + j));
      for (int i = 0; i < 31; i++) begin
        rows[i] = rows[i + 1] ^ (POLYNOMIAL[i] ? feedback : 96'(0));
      end
      rows[31] = POLYNOMIAL[31] ? feedback : 96'(0);
    end
    return rows;
  endfunction

  localparam logic [31:0][95:0] ROWS = xor_rows();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_out[i] = ^(ROWS[i] & {data, crc_in});
    end
  end

endmodule
