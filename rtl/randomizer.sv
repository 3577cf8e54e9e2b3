// xorshift64 key stream of the randomizer, one key per beat.
module randomizer (
  input  logic        clk,
  input  logic [23:0] row,
  input  logic [2:0]  codeword,
  input  logic        first,            // the beat is beat 0 of its codeword
  input  logic        advance,          // the key is used this cycle
  output logic [63:0] key
);

  localparam logic [63:0] SEED_BASE = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  logic [63:0] seed;
  logic [63:0] state;                   // key of the next beat

  // The row lands on bits 26:3 and the codeword on bits 2:0, so the two
  // terms of the seed never overlap.
  assign seed = SEED_BASE ^ {37'd0, row, codeword};
  assign key = first ? step(seed) : state;

  always_ff @(posedge clk) begin
    if (advance) begin
      state <= step(key);
    end
  end

endmodule
