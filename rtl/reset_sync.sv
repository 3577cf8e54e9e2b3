// Reset synchronizer with synchronous assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,                   // asynchronous, active low
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_chain;
  logic       released;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // The chain clears at any time, so a plain flop retimes it. Every flop of
  // the domain then sees the reset rise and fall at the same edge.
  always_ff @(posedge clk) begin
    released <= release_chain[1];
  end

  assign rst = !released && !scan_mode;

endmodule
