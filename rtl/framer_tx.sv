// Transmit lane of the sector framer, from the page buffers and the host to the codec.
module framer_tx (
  input  logic             clk,
  input  logic             drop,

  // SCHEDULED CODEWORD
  input  logic             head_valid,
  input  logic             head_program,
  input  logic [1:0]       head_channel,
  input  logic             head_buffer,
  input  logic [23:0]      head_row,
  input  logic [2:0]       head_codeword,
  output logic             head_done,    // last beat taken, pops the head
  output logic             start,        // first beat taken, pushes the receive queue
  input  logic             start_ready,

  // HOST-TO-CORE FIFO
  input  logic             from_host_valid,
  output logic             from_host_ready,
  input  logic [63:0]      from_host_data,

  // PAGE BUFFERS
  output logic [7:0]       buffer_read,  // one per SRAM, channel-major
  output logic [7:0]       buffer_read_address,
  input  logic [7:0][63:0] buffer_read_data,

  // CODEC
  output logic             codec_valid,
  input  logic             codec_ready,
  output logic [63:0]      codec_data,
  output logic             codec_last,
  output logic             codec_mode,

  output logic             busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        mode;
    logic        last;
    logic [63:0] data;
  } beat_t;

  logic [7:0]       count;              // beat of the head codeword
  logic             room;
  logic             first_ok;
  logic             issue;
  logic             host_take;
  logic             host_move;
  logic             crc_due;
  logic             crc_insert;
  logic             pipe_empty;
  logic [31:0]      crc;
  logic [31:0]      crc_next;
  logic [2:0]       credit;             // FIFO entries not yet promised

  logic             issue_first;
  logic             issue_last;
  logic [7:0]       select;             // SRAM whose output holds a beat
  logic             select_first;
  logic             select_last;
  logic             read_valid;
  logic             read_first;
  logic             read_last;
  logic [63:0]      read_data;
  logic [63:0]      picked;
  logic [63:0]      key;

  logic             fifo_write;
  logic             fifo_space;
  beat_t            fifo_in;
  logic             fifo_valid;
  logic             fifo_pop;
  beat_t            fifo_out;
  logic             skid_ready;
  logic             spare_valid;
  beat_t            spare;

  // BEAT SOURCES
  // A read beat takes its FIFO entry at the issue, three cycles before it is
  // written, so the lane issues only against credit, and an entry popped in
  // the same cycle already counts. A host beat is written at once and needs
  // an entry that is free now. It must not pass read beats still in flight,
  // so it also waits for the read pipeline to empty.
  assign room = credit != 3'd0;
  assign first_ok = count != 8'd0 || start_ready;
  assign pipe_empty = !(|buffer_read) && !(|select) && !read_valid;

  assign issue = head_valid && !head_program && (room || fifo_pop) && first_ok;
  assign host_take = head_valid && head_program && !crc_due && room && first_ok && pipe_empty;
  assign from_host_ready = host_take;
  assign host_move = host_take && from_host_valid;
  assign crc_insert = head_valid && crc_due && room;

  assign start = (issue || host_move) && count == 8'd0;
  assign head_done = (issue && count == 8'd255) || crc_insert;

  always_ff @(posedge clk) begin
    if (drop) begin
      count <= 8'd0;
    end else if (host_move && count == 8'd223) begin
      count <= 8'd0;
    end else if (issue || host_move) begin
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      credit <= 3'(DEPTH);
    end else begin
      credit <= credit - 3'(issue || host_move || crc_insert) + 3'(fifo_pop);
    end
  end

  // CRC OF THE HOST BEATS
  crc32_64 u_crc (
    .crc_in  (crc),
    .data    (from_host_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (drop || crc_insert) begin
      crc <= 32'hFFFFFFFF;
    end else if (host_move) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drop || crc_insert) begin
      crc_due <= 1'b0;
    end else if (host_move && count == 8'd223) begin
      crc_due <= 1'b1;
    end
  end

  // BUFFER READ
  // The page buffers put their SRAM outputs here unregistered. The one-hot
  // AND-OR select into read_data is the fixed one-cycle path, so nothing else
  // is placed between the macro pins and that register.
  always_ff @(posedge clk) begin
    buffer_read <= issue ? 8'd1 << {head_channel, head_buffer} : 8'd0;
    buffer_read_address <= count;
    issue_first <= count == 8'd0;
    issue_last <= count == 8'd255;
    select <= buffer_read;
    select_first <= issue_first;
    select_last <= issue_last;
  end

  always_comb begin
    picked = '0;
    for (int i = 0; i < 8; i++) begin
      picked = picked | (buffer_read_data[i] & {64{select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_valid <= |select;
    read_first <= select_first;
    read_last <= select_last;
    read_data <= picked;
  end

  // The head still holds the codeword when its first beat gets here, since
  // it is popped only with the last issue of 256.
  randomizer u_key (
    .clk      (clk),
    .row      (head_row),
    .codeword (head_codeword),
    .first    (read_first),
    .advance  (read_valid),
    .key      (key)
  );

  // LANE FIFO
  assign fifo_write = read_valid || host_move || crc_insert;

  always_comb begin
    if (read_valid) begin
      fifo_in = '{mode: 1'b1, last: read_last, data: read_data ^ key};
    end else if (crc_insert) begin
      fifo_in = '{mode: 1'b0, last: 1'b1, data: {32'd0, ~crc}};
    end else begin
      fifo_in = '{mode: 1'b0, last: 1'b0, data: from_host_data};
    end
  end

  crossing_fifo #(.WIDTH($bits(beat_t)), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (clk),
    .wr_abort (drop),
    .wr_valid (fifo_write),
    .wr_ready (fifo_space),
    .wr_data  (fifo_in),
    .rd_clk   (clk),
    .rd_abort (drop),
    .rd_valid (fifo_valid),
    .rd_ready (skid_ready),
    .rd_data  (fifo_out)
  );

  assign fifo_pop = fifo_valid && skid_ready;

  // CODEC PORT
  // codec_ready only steers the output register and the spare register of
  // this skid buffer. The FIFO sees the registered spare state.
  assign skid_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (drop) begin
      codec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!codec_valid || codec_ready) begin
      codec_valid <= spare_valid || fifo_valid;
      spare_valid <= 1'b0;
    end else if (fifo_pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      codec_last <= 1'b0;
    end else if (!codec_valid || codec_ready) begin
      codec_last <= spare_valid ? spare.last : fifo_out.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!codec_valid || codec_ready) begin
      codec_mode <= spare_valid ? spare.mode : fifo_out.mode;
      codec_data <= spare_valid ? spare.data : fifo_out.data;
    end
    if (codec_valid && !codec_ready && fifo_pop) begin
      spare <= fifo_out;
    end
  end

  assign busy = |buffer_read || |select || read_valid || fifo_valid || codec_valid || spare_valid;

  // CHECKS
  fifo_no_overrun: assert property (@(posedge clk) disable iff (drop) !fifo_write || fifo_space);
  credit_range: assert property (@(posedge clk) disable iff (drop) credit <= 3'(DEPTH));

endmodule
