// Sector framer: schedules codewords of the four channels and streams them to and from the LDPC codec.
module sector_framer
  import nfc_pkg::*;
(
  input  logic             clk_c,
  input  logic             clk_h,
  input  logic             rst_c,
  input  logic             abort_c,
  input  logic             abort_h,
  input  logic             scan_en,

  // CODEC
  output logic             codec_tx_valid,
  input  logic             codec_tx_ready,
  output logic [63:0]      codec_tx_data,
  output logic             codec_tx_last,
  output logic             codec_tx_mode,
  input  logic             codec_rx_valid,
  output logic             codec_rx_ready,
  input  logic [63:0]      codec_rx_data,
  input  logic             codec_rx_last,
  input  logic             codec_rx_error,
  output logic             codec_flush,

  // HOST FIFOS (CLK_CORE SIDE)
  input  logic             from_host_valid,
  output logic             from_host_ready,
  input  logic [63:0]      from_host_data,
  output logic             to_host_valid,
  input  logic             to_host_ready,
  output logic [63:0]      to_host_data,

  // SCATTER-GATHER AND DESCRIPTOR ENGINE (CLK_H)
  output logic             host_job_valid,
  input  logic             host_job_ready,
  output host_job_t        host_job,
  output logic             read_done_valid,
  input  logic             read_done_ready,
  output logic [1:0]       read_done_channel,
  output done_t            read_done,

  // PAGE BUFFERS, SRAM 2c+b IS BUFFER b OF CHANNEL c
  input  logic [3:0]       buffer_job_valid,
  output logic [3:0]       buffer_job_ready,
  input  cw_job_t [3:0]    buffer_job,
  input  logic [3:0]       buffer_job_buffer,
  output logic [7:0]       buffer_read,
  output logic [7:0]       buffer_read_address,
  input  logic [7:0][63:0] buffer_read_data,
  output logic [7:0]       buffer_write,
  output logic [7:0]       buffer_write_address,
  output logic [63:0]      buffer_write_data
);

  typedef struct packed {
    logic             to_nand;
    logic [1:0]       channel;
    logic             buffer;
    logic [23:0]      row;
    logic [2:0]       codeword;
    logic [TAG_W-1:0] tag;
  } lane_job_t;

  logic             drop;
  logic [2:0]       flush_count;

  logic [1:0]       turn;               // channel served first
  logic [3:0]       grant;
  logic [1:0]       granted;
  logic             take;
  cw_job_t          chosen;
  logic             chosen_buffer;
  lane_job_t        scheduled;
  host_job_t        host_request;
  logic             sched_space;
  logic             host_job_space;

  logic             tx_head_valid;
  lane_job_t        tx_head;
  logic             tx_head_done;
  logic             tx_start;
  logic             tx_busy;
  logic             clk_tx;

  logic             rx_space;
  logic             rx_head_valid;
  lane_job_t        rx_head;
  logic             rx_head_done;
  logic             rx_busy;
  logic             clk_rx;

  logic             done_valid;
  logic             done_ready;
  logic [1:0]       done_channel;
  done_t            done;

  // FLUSH
  // The codec is flushed while any reset is in effect and for eight cycles
  // after, and the framer keeps its own work dropped for the same time.
  always_ff @(posedge clk_c) begin
    if (abort_c) begin
      flush_count <= 3'd7;
    end else if (flush_count != 3'd0) begin
      flush_count <= flush_count - 3'd1;
    end
    codec_flush <= abort_c || flush_count != 3'd0;
  end

  assign drop = abort_c || codec_flush;

  // SCHEDULER
  // Round robin over the channels' offers. An offer is a program codeword
  // with its buffer reserved or a read codeword with its buffer full, so
  // every scheduled codeword has its destination.
  always_comb begin
    grant = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (buffer_job_valid[2'(turn + 2'(k))]) begin
        grant = 4'd1 << 2'(turn + 2'(k));
      end
    end
  end

  always_comb begin
    granted = 2'd0;
    chosen = '0;
    chosen_buffer = 1'b0;
    for (int c = 0; c < 4; c++) begin
      granted = granted | (grant[c] ? 2'(c) : 2'd0);
      chosen = chosen | (grant[c] ? buffer_job[c] : '0);
      chosen_buffer = chosen_buffer | (grant[c] && buffer_job_buffer[c]);
    end
  end

  assign take = |grant && sched_space && host_job_space && !drop;
  assign buffer_job_ready = take ? grant : 4'd0;

  always_ff @(posedge clk_c) begin
    if (drop) begin
      turn <= 2'd0;
    end else if (take) begin
      turn <= granted + 2'd1;
    end
  end

  assign scheduled.to_nand = chosen.to_nand;
  assign scheduled.channel = granted;
  assign scheduled.buffer = chosen_buffer;
  assign scheduled.row = chosen.row;
  assign scheduled.codeword = chosen.cw;
  assign scheduled.tag = chosen.tag;

  assign host_request.host = chosen.host;
  assign host_request.to_host = !chosen.to_nand;
  assign host_request.channel = granted;
  assign host_request.tag = chosen.tag;
  assign host_request.last = chosen.cw == 3'd7;

  // The host job goes out when the codeword is scheduled. For a program that
  // is at least one codeword ahead of the lane, which hides the host latency.
  crossing_fifo #(.WIDTH($bits(host_job_t)), .DEPTH(2)) u_host_job (
    .wr_clk   (clk_c),
    .wr_abort (abort_c),
    .wr_valid (take),
    .wr_ready (host_job_space),
    .wr_data  (host_request),
    .rd_clk   (clk_h),
    .rd_abort (abort_h),
    .rd_valid (host_job_valid),
    .rd_ready (host_job_ready),
    .rd_data  (host_job)
  );

  // The head of this queue is the codeword on the transmit lane, so one more
  // waits behind it.
  crossing_fifo #(.WIDTH($bits(lane_job_t)), .DEPTH(2)) u_schedule (
    .wr_clk   (clk_c),
    .wr_abort (drop),
    .wr_valid (take),
    .wr_ready (sched_space),
    .wr_data  (scheduled),
    .rd_clk   (clk_c),
    .rd_abort (drop),
    .rd_valid (tx_head_valid),
    .rd_ready (tx_head_done),
    .rd_data  (tx_head)
  );

  // TRANSMIT LANE
  clock_gate u_tx_gate (
    .clk_in      (clk_c),
    .enable      (rst_c || drop || tx_head_valid || tx_busy),
    .test_enable (scan_en),
    .clk_out     (clk_tx)
  );

  framer_tx u_tx (
    .clk                 (clk_tx),
    .drop                (drop),
    .head_valid          (tx_head_valid),
    .head_program        (tx_head.to_nand),
    .head_channel        (tx_head.channel),
    .head_buffer         (tx_head.buffer),
    .head_row            (tx_head.row),
    .head_codeword       (tx_head.codeword),
    .head_done           (tx_head_done),
    .start               (tx_start),
    .start_ready         (rx_space),
    .from_host_valid     (from_host_valid),
    .from_host_ready     (from_host_ready),
    .from_host_data      (from_host_data),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .codec_valid         (codec_tx_valid),
    .codec_ready         (codec_tx_ready),
    .codec_data          (codec_tx_data),
    .codec_last          (codec_tx_last),
    .codec_mode          (codec_tx_mode),
    .busy                (tx_busy)
  );

  // CODEWORDS IN THE CODEC
  // Pushed with the first beat on the transmit lane. The codec returns
  // codewords in order, so the head is the codeword on the receive lane.
  crossing_fifo #(.WIDTH($bits(lane_job_t)), .DEPTH(4)) u_in_flight (
    .wr_clk   (clk_c),
    .wr_abort (drop),
    .wr_valid (tx_start),
    .wr_ready (rx_space),
    .wr_data  (tx_head),
    .rd_clk   (clk_c),
    .rd_abort (drop),
    .rd_valid (rx_head_valid),
    .rd_ready (rx_head_done),
    .rd_data  (rx_head)
  );

  // RECEIVE LANE
  clock_gate u_rx_gate (
    .clk_in      (clk_c),
    .enable      (rst_c || drop || rx_head_valid || rx_busy),
    .test_enable (scan_en),
    .clk_out     (clk_rx)
  );

  framer_rx u_rx (
    .clk                  (clk_rx),
    .drop                 (drop),
    .head_valid           (rx_head_valid),
    .head_program         (rx_head.to_nand),
    .head_channel         (rx_head.channel),
    .head_buffer          (rx_head.buffer),
    .head_row             (rx_head.row),
    .head_codeword        (rx_head.codeword),
    .head_tag             (rx_head.tag),
    .head_done            (rx_head_done),
    .codec_valid          (codec_rx_valid),
    .codec_ready          (codec_rx_ready),
    .codec_data           (codec_rx_data),
    .codec_last           (codec_rx_last),
    .codec_error          (codec_rx_error),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .to_host_valid        (to_host_valid),
    .to_host_ready        (to_host_ready),
    .to_host_data         (to_host_data),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_channel         (done_channel),
    .done                 (done),
    .busy                 (rx_busy)
  );

  // PAGE READ RESULTS
  // A read ends OK, CRC or UNCORR, so code bits 3 and 2 are not carried.
  logic [TAG_W+17:0] read_done_word;

  crossing_fifo #(.WIDTH(2 + TAG_W + 18), .DEPTH(2)) u_read_done (
    .wr_clk   (clk_c),
    .wr_abort (abort_c),
    .wr_valid (done_valid),
    .wr_ready (done_ready),
    .wr_data  ({done_channel, done.tag, done.code[1:0], done.crc_mask, done.uncorr_mask}),
    .rd_clk   (clk_h),
    .rd_abort (abort_h),
    .rd_valid (read_done_valid),
    .rd_ready (read_done_ready),
    .rd_data  ({read_done_channel, read_done_word})
  );

  assign read_done = {read_done_word[TAG_W+17:18], 2'b00, read_done_word[17:0]};

endmodule
