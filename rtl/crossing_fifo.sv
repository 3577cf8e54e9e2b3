// FIFO between two synchronous, edge-aligned clock domains.
module crossing_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2               // power of two
) (
  input  logic             wr_clk,
  input  logic             wr_abort,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_abort,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic             wr_clear;
  logic             rd_clear;
  logic [PTR_W-1:0] used_at_wr;

  // Each side sees the other's abort one register later than its own, so both
  // sides hold their pointers at zero for the whole time either abort is high.
  // The paths between the domains are timed at one period of the faster clock.
  assign wr_clear = wr_abort | rd_abort;
  assign rd_clear = wr_abort | rd_abort;

  // WRITE SIDE
  assign used_at_wr = wr_ptr - rd_ptr;
  assign wr_ready = !wr_clear && (used_at_wr != PTR_W'(DEPTH));

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr <= wr_ptr + 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      store[wr_ptr[PTR_W-2:0]] <= wr_data;
    end
  end

  // READ SIDE
  assign rd_valid = !rd_clear && (wr_ptr != rd_ptr);
  assign rd_data = store[rd_ptr[PTR_W-2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_ptr <= rd_ptr + 1'b1;
    end
  end

endmodule
