// Clock root, dividers, reset synchronizers and the abort of every domain.
module clock_reset (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_h_n,
  input  logic       rst_q_n,
  input  logic       clk_div_sync,
  input  logic       drain_busy,        // clk_h, from the AXI master

  output logic       clk_c,
  output logic       clk_h,
  output logic       clk_q,
  output logic [1:0] core_phase,        // clk_core
  output logic       rst_c,
  output logic       rst_h,
  output logic       rst_h_port,
  output logic       rst_q,
  output logic       abort_c,
  output logic       abort_h,
  output logic       abort_q,
  output logic       reset_all_h
);

  logic div_sync;
  logic div_h;
  logic div_q;

  // CLOCKS
  clock_mux u_mux_c (
    .clk_in    (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_c)
  );

  always_ff @(posedge clk_c) begin
    div_sync <= clk_div_sync;
  end

  clock_divider u_divider (
    .clk_in    (clk_core),
    .clk_c     (clk_c),
    .sync      (div_sync),
    .clk_h_out (div_h),
    .clk_q_out (div_q),
    .phase     (core_phase)
  );

  clock_mux u_mux_h (
    .clk_in    (div_h),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_h)
  );

  clock_mux u_mux_q (
    .clk_in    (div_q),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_q)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_sync_c (
    .clk       (clk_c),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_c)
  );

  reset_sync u_sync_h (
    .clk       (clk_h),
    .rst_n     (rst_h_n),
    .scan_mode (scan_mode),
    .rst       (rst_h_port)
  );

  reset_sync u_sync_q (
    .clk       (clk_q),
    .rst_n     (rst_q_n),
    .scan_mode (scan_mode),
    .rst       (rst_q)
  );

  // DOMAIN RESETS AND ABORTS
  // drain_busy only extends a reset that has already begun, because the AXI
  // master also has bursts open in normal traffic.
  always_ff @(posedge clk_h) begin
    rst_h <= rst_h_port || (rst_h && drain_busy);
    abort_h <= rst_c || rst_h || rst_q;
    reset_all_h <= rst_c && rst_h_port && rst_q;
  end

  always_ff @(posedge clk_c) begin
    abort_c <= rst_c || rst_h || rst_q;
  end

  always_ff @(posedge clk_q) begin
    abort_q <= rst_c || rst_h || rst_q;
  end

endmodule
