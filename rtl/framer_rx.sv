// Receive lane of the sector framer, from the codec to the page buffers and the host.
module framer_rx
  import nfc_pkg::*;
(
  input  logic             clk,
  input  logic             drop,

  // OLDEST CODEWORD IN THE CODEC
  input  logic             head_valid,
  input  logic             head_program,
  input  logic [1:0]       head_channel,
  input  logic             head_buffer,
  input  logic [23:0]      head_row,
  input  logic [2:0]       head_codeword,
  input  logic [TAG_W-1:0] head_tag,
  output logic             head_done,    // last beat taken, pops the head

  // CODEC
  input  logic             codec_valid,
  output logic             codec_ready,
  input  logic [63:0]      codec_data,
  input  logic             codec_last,
  input  logic             codec_error,

  // PAGE BUFFERS
  output logic [7:0]       buffer_write, // one per SRAM, channel-major
  output logic [7:0]       buffer_write_address,
  output logic [63:0]      buffer_write_data,

  // CORE-TO-HOST FIFO
  output logic             to_host_valid,
  input  logic             to_host_ready,
  output logic [63:0]      to_host_data,

  // PAGE READ RESULTS
  output logic             done_valid,
  input  logic             done_ready,
  output logic [1:0]       done_channel,
  output done_t            done,

  output logic             busy
);

  localparam int DEPTH = 4;

  logic             beat_valid;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic             beat_error;

  logic [7:0]       count;              // beat of the head codeword
  logic             take;
  logic             final_beat;
  logic             user;
  logic             check;
  logic [63:0]      key;
  logic [31:0]      crc;
  logic [31:0]      crc_next;
  logic             crc_error;
  logic             uncorrectable;

  logic [2:0]       fifo_count;
  logic             fifo_space;
  logic             space;

  logic [3:0][7:0]  crc_mask;           // per channel, the page so far
  logic [3:0][7:0]  uncorr_mask;
  logic [7:0]       codeword_bit;
  logic [7:0]       page_crc;
  logic [7:0]       page_uncorr;

  // CODEC PORT
  always_ff @(posedge clk) begin
    beat_valid <= codec_valid && codec_ready;
    beat_data <= codec_data;
    beat_last <= codec_last;
    beat_error <= codec_error;
  end

  // Ready is a register, so up to two beats are on their way when it falls,
  // one in the port register and one at the port. It is raised only while
  // the lane FIFO can take both of them and the next one.
  assign space = 5'(fifo_count) + 5'(beat_valid) + 5'(codec_ready) < 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (drop) begin
      codec_ready <= 1'b0;
    end else begin
      codec_ready <= head_valid && space && done_ready;
    end
  end

  // FRAMING
  // The lane frames each codeword by its own count. codec_rx_last only has
  // to agree on the last beat of a decoded codeword, and a codeword where it
  // does not is reported as uncorrectable.
  assign take = beat_valid && head_valid;
  assign final_beat = count == (head_program ? 8'd255 : 8'd224);
  assign head_done = take && final_beat;
  assign user = take && !head_program && !final_beat;
  assign check = take && !head_program && final_beat;

  always_ff @(posedge clk) begin
    if (drop || head_done) begin
      count <= 8'd0;
    end else if (take) begin
      count <= count + 8'd1;
    end
  end

  // PROGRAM: RANDOMIZE INTO THE BUFFER
  randomizer u_key (
    .clk      (clk),
    .row      (head_row),
    .codeword (head_codeword),
    .first    (count == 8'd0),
    .advance  (take && head_program),
    .key      (key)
  );

  always_ff @(posedge clk) begin
    buffer_write <= take && head_program ? 8'd1 << {head_channel, head_buffer} : 8'd0;
    buffer_write_address <= count;
    buffer_write_data <= beat_data ^ key;
  end

  // PAGE READ: CHECK AND PASS TO THE HOST
  crc32_64 u_crc (
    .crc_in  (crc),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (drop || check) begin
      crc <= 32'hFFFFFFFF;
    end else if (user) begin
      crc <= crc_next;
    end
  end

  assign crc_error = beat_data != {32'd0, ~crc};
  assign uncorrectable = beat_error || !beat_last;

  crossing_fifo #(.WIDTH(64), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (clk),
    .wr_abort (drop),
    .wr_valid (user),
    .wr_ready (fifo_space),
    .wr_data  (beat_data),
    .rd_clk   (clk),
    .rd_abort (drop),
    .rd_valid (to_host_valid),
    .rd_ready (to_host_ready),
    .rd_data  (to_host_data)
  );

  always_ff @(posedge clk) begin
    if (drop) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(user) - 3'(to_host_valid && to_host_ready);
    end
  end

  // PAGE RESULT
  // Codewords of the channels interleave, so each channel keeps its own
  // masks until the last codeword of its page.
  assign codeword_bit = 8'd1 << head_codeword;
  assign page_crc = crc_mask[head_channel] | (crc_error ? codeword_bit : 8'd0);
  assign page_uncorr = uncorr_mask[head_channel] | (uncorrectable ? codeword_bit : 8'd0);

  assign done_valid = check && head_codeword == 3'd7;
  assign done_channel = head_channel;
  assign done.tag = head_tag;
  assign done.code = |page_uncorr ? CODE_UNCORR : |page_crc ? CODE_CRC : CODE_OK;
  assign done.crc_mask = page_crc;
  assign done.uncorr_mask = page_uncorr;

  always_ff @(posedge clk) begin
    if (drop) begin
      crc_mask <= '0;
      uncorr_mask <= '0;
    end else if (check) begin
      crc_mask[head_channel] <= done_valid ? 8'd0 : page_crc;
      uncorr_mask[head_channel] <= done_valid ? 8'd0 : page_uncorr;
    end
  end

  assign busy = beat_valid || codec_ready || |buffer_write || to_host_valid;

  // CHECKS
  // Results are at least one codeword apart and ready stays low while the
  // result FIFO is full, so a result always finds room.
  fifo_no_overrun: assert property (@(posedge clk) disable iff (drop) !user || fifo_space);
  result_room: assert property (@(posedge clk) disable iff (drop) !done_valid || done_ready);

endmodule
