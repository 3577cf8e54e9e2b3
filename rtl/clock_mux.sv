// Static select between a functional clock and the scan clock.
module clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The kit has no mux cell. Only the select passes the inverter, so both
  // clocks see the single AO22 stage and u_cell/Y is the pin the SDC names.
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_in),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
