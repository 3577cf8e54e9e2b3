// Operation queue of one channel, from the descriptor engine to the cycle generator.
module operation_queue
  import nfc_pkg::*;
#(
  parameter int OPQ_DEPTH = 8           // 4, 8 or 16
) (
  input  logic clk_h,
  input  logic abort_h,
  input  logic push_valid,
  output logic push_ready,
  input  op_t  push_op,

  input  logic clk_q,
  input  logic abort_q,
  output logic pop_valid,
  input  logic pop_ready,
  output op_t  pop_op
);

  // The crossing FIFO wraps its binary pointers, so only powers of two work.
  always_ff @(posedge clk_h) begin
    depth_check: assert ((OPQ_DEPTH & (OPQ_DEPTH - 1)) == 0 && OPQ_DEPTH >= 4 && OPQ_DEPTH <= 16);
  end

  crossing_fifo #(
    .WIDTH ($bits(op_t)),
    .DEPTH (OPQ_DEPTH)
  ) u_fifo (
    .wr_clk   (clk_h),
    .wr_abort (abort_h),
    .wr_valid (push_valid),
    .wr_ready (push_ready),
    .wr_data  (push_op),
    .rd_clk   (clk_q),
    .rd_abort (abort_q),
    .rd_valid (pop_valid),
    .rd_ready (pop_ready),
    .rd_data  (pop_op)
  );

endmodule
