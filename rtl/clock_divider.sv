// Divide-by-2 and divide-by-4 clocks with alignment to the chip's dividers.
module clock_divider (
  input  logic       clk_in,            // early branch of clk_core
  input  logic       clk_c,             // clk_core behind its scan mux
  input  logic       sync,              // registered clk_div_sync
  output logic       clk_h_out,
  output logic       clk_q_out,
  output logic [1:0] phase              // phase of the current clk_core cycle
);

  logic next_h;
  logic next_q;

  // DIVIDER FLOPS
  // Each flop holds the inverse of its clock, so the clock is the QN pin
  // itself. The load value is phase 2 because clk_div_sync marks phase 0 and
  // reaches here through its port register one cycle later.
  assign next_h = !sync && clk_h_out;
  assign next_q = sync || (clk_h_out ^ clk_q_out);

  DFFHQNx1_ASAP7_75t_R u_flop_h (
    .CLK (clk_in),
    .D   (next_h),
    .QN  (clk_h_out)
  );

  DFFHQNx1_ASAP7_75t_R u_flop_q (
    .CLK (clk_in),
    .D   (next_q),
    .QN  (clk_q_out)
  );

  // PHASE IN THE CLK_CORE DOMAIN
  // A copy of the divider state, kept off the clock nets.
  always_ff @(posedge clk_c) begin
    if (sync) begin
      phase <= 2'd2;
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
