// Descriptor fetch, decode and completion records of the four channels.
module descriptor_engine
  import nfc_pkg::*;
(
  input  logic                 clk_h,
  input  logic                 rst_h,
  input  logic                 abort_h,
  input  logic                 scan_en,

  // CHANNEL CONTROL, from the registers
  input  logic [3:0]           enable,
  input  logic [3:0]           hold,
  input  logic [3:0][63:5]     head,
  input  logic [3:0]           doorbell,
  input  logic [15:0]          doorbell_count,
  output logic [3:0]           active,
  output logic [3:0]           halted,
  output logic [3:0][3:0]      halt_code,
  output logic [3:0][15:0]     avail,
  output logic [3:0][15:0]     records,
  output logic [3:0]           record_done,
  output logic [3:0]           record_error,

  // OPERATION QUEUES
  output logic [3:0]           op_valid,
  input  logic [3:0]           op_ready,
  output op_t [3:0]            op,

  // RESULTS
  input  logic [3:0]           done_valid,
  output logic [3:0]           done_ready,
  input  done_t [3:0]          done,
  input  logic                 read_done_valid,
  output logic                 read_done_ready,
  input  logic [1:0]           read_done_channel,
  input  done_t                read_done,
  input  logic                 read_error_valid,
  input  logic [1:0]           read_error_channel,
  input  logic [TAG_W-1:0]     read_error_tag,

  // AXI MASTER
  output logic [3:0]           fetch_valid,
  input  logic [3:0]           fetch_ready,
  output logic [3:0][63:4]     fetch_address,
  input  logic                 descriptor_valid,
  input  logic [1:0]           descriptor_channel,
  input  logic [127:0]         descriptor_data,
  input  logic                 descriptor_last,
  input  logic                 descriptor_error,
  output logic                 record_aw_valid,
  input  logic                 record_aw_ready,
  output logic [63:4]          record_aw_address,
  output logic [1:0]           record_aw_channel,
  output logic                 record_w_valid,
  input  logic                 record_w_ready,
  output logic [127:0]         record_w_data,
  input  logic                 page_issued,
  input  logic [1:0]           page_issued_channel,
  input  logic                 response_valid,
  input  logic                 response_record,
  input  logic [1:0]           response_channel,
  input  logic [TAG_W-1:0]     response_tag,
  input  logic                 response_last,
  input  logic                 response_error,
  input  logic [3:0]           data_open          // a data write of the channel waits for its response
);

  localparam int RING_MARGIN = 62;      // keeps the last recorded slot until its error record
  localparam int FLAG_DEPTH = 2;        // records of a channel between selection and response

  // Every descriptor read is a single beat.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = descriptor_last;
  /* verilator lint_on UNUSEDSIGNAL */

  // SHARED WITH THE COMPLETION WRITER
  logic [3:0]            want;
  logic [3:0][5:0]       want_slot;
  logic [3:0][3:0]       want_code;
  logic [3:0][7:0]       want_crc;
  logic [3:0][7:0]       want_uncorr;
  logic [3:0]            take;
  logic [3:0]            cache_busy;
  logic [3:0]            writer_read;
  logic [5:0]            writer_slot;
  logic [3:0][255:0]     cache_data;
  logic [3:0]            flag_push;
  logic                  flag_irq;
  logic                  flag_error;
  logic [3:0]            record_aborted;
  logic [3:0]            want_is_second;

  // READ RESULTS
  // Each channel holds one page read result until its record is due, so one
  // waiting channel does not stop the results of the others.
  logic [3:0] held_valid;

  assign read_done_ready = abort_h || !read_done_valid || !held_valid[read_done_channel];

  // PER CHANNEL
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        active_q;
    logic [15:0] avail_q;
    logic        halted_q;
    logic [2:0]  halt_code_q;           // codes stop at 7
    logic [15:0] records_q;
    logic        record_done_q;
    logic        record_error_q;
    logic        held_valid_q;

    assign active[c] = active_q;
    assign avail[c] = avail_q;
    assign halted[c] = halted_q;
    assign halt_code[c] = {1'b0, halt_code_q};
    assign records[c] = records_q;
    assign record_done[c] = record_done_q;
    assign record_error[c] = record_error_q;
    assign held_valid[c] = held_valid_q;

    logic        clk;
    logic        gate_open;
    logic        active_now;
    logic        enable_before;
    logic        restart;

    logic [63:5] current;               // next descriptor, or the last one while its NEXT is re-read
    logic [1:0]  fetch_stage;           // 0 idle, 1 and 2 requests to make, 3 waiting for beats
    logic        fetch_word;            // next beat is bytes 0x00 to 0x0F
    logic        link_ok;
    logic        need_link;
    logic [1:0]  link_stage;            // 0 idle, 1 request to make, 2 waiting for the beat
    logic [15:0] taken;
    logic [6:0]  fetch_pointer;
    logic [6:0]  queue_pointer;
    logic [6:0]  done_pointer;
    logic        decode_wait;
    logic        invalid_pending;
    logic [5:0]  invalid_tag;
    logic        aborting;
    logic        flushing;
    logic        flush_clear;
    logic [6:0]  done_next;
    logic [2:0]  pages_issued;
    logic [2:0]  pages_answered;
    logic [2:0]  reads_recorded;
    logic [1:0]  record_writes;
    logic [TAG_W-1:0] held_tag;
    logic [1:0]  held_code;             // a read ends OK, CRC or UNCORR
    logic [7:0]  held_crc;
    logic [7:0]  held_uncorr;
    logic [1:0]        write_error_valid;
    logic [1:0][5:0]   write_error_tag;
    logic [1:0]        program_error_valid;
    logic [1:0][5:0]   program_error_tag;
    logic [1:0]  second_state;          // 0 none, 1 error record due, 2 error reported
    logic [5:0]  second_tag;            // slot of the last page read with a record
    logic [FLAG_DEPTH-1:0][1:0] flags;
    logic [1:0]  flag_head;
    logic [1:0]  flag_tail;
    logic [1:0]  flag_out;

    logic        beat_here;
    logic        fetch_start;
    logic        link_start;
    logic        fetch_fire;
    logic        word_beat;
    logic        fill_accept;
    logic        fetch_failed;
    logic        link_failed;
    logic        error_on_slot;
    logic        control_error;
    logic        decode_start;
    logic        opcode_valid;
    logic        decoded;
    logic [6:0]  ring_used;
    logic [16:0] avail_sum;
    logic [15:0] untaken;
    logic [2:0]  answered_lead;
    logic [2:0]  issued_lead;
    logic        earlier_answered;
    logic        own_answered;
    logic        page_written;
    logic        last_open;
    logic [5:0]  done_slot;
    logic        started;
    logic        status_match;
    logic        read_match;
    logic [1:0]  write_error_hit;
    logic [1:0]  program_error_hit;
    logic        want_second;
    logic        want_abort;
    logic        want_invalid;
    logic        want_status;
    logic        want_read;
    logic        halting;
    logic        response_here;
    logic        record_response;
    logic        write_error_here;
    logic [1:0]  write_error_free;
    logic [1:0]  program_error_free;

    // CLOCK GATE
    // Open during reset and whenever the channel has work, so that the idle
    // channel stops its clock. The registered ACTIVE keeps it open for one more
    // edge, or the last update of the channel (ACTIVE falling) is never clocked.
    assign gate_open = rst_h || abort_h || enable[c] || enable_before || active_now || active_q;

    clock_gate u_gate (
      .clk_in      (clk_h),
      .enable      (gate_open),
      .test_enable (scan_en),
      .clk_out     (clk)
    );

    assign restart = enable[c] && !enable_before;

    always_ff @(posedge clk) begin
      if (rst_h) begin
        enable_before <= 1'b0;
        active_q <= 1'b0;
      end else begin
        enable_before <= enable[c];
        active_q <= active_now;
      end
    end

    // AVAIL AND TAKEN
    assign avail_sum = {1'b0, avail_q} + {1'b0, doorbell_count};

    always_ff @(posedge clk) begin
      if (rst_h || !enable[c]) begin
        avail_q <= '0;
      end else if (doorbell[c] && !avail_sum[16]) begin
        avail_q <= avail_sum[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_h || !enable[c]) begin
        taken <= '0;
      end else if (fill_accept) begin
        taken <= taken + 1'b1;
      end
    end

    // FETCH
    // A descriptor is read as two single beats, bytes 0x10 to 0x1F first, so
    // the cache stages only the control word and NEXT can replace the address
    // as soon as it arrives. Whether descriptor i + 1 was counted is taken
    // when the request for NEXT is handed to the AXI master, which is no later
    // than its AR handshake.
    assign beat_here = descriptor_valid && descriptor_channel == 2'(c);
    assign untaken = avail_q - taken;
    assign ring_used = fetch_pointer - done_pointer;
    assign fetch_start = enable[c] && !halted_q && !abort_h && !restart && fetch_stage == 2'd0 && link_stage == 2'd0
                         && !need_link && untaken != 16'd0 && ring_used < 7'(RING_MARGIN);
    assign link_start = enable[c] && !halted_q && !abort_h && !restart && fetch_stage == 2'd0 && link_stage == 2'd0
                        && need_link && untaken != 16'd0;
    assign fetch_fire = fetch_valid[c] && fetch_ready[c];
    assign word_beat = beat_here && fetch_stage == 2'd3 && fetch_word;
    assign fill_accept = word_beat && !fetch_failed && enable[c] && !halted_q && !halting;
    assign fetch_failed = descriptor_error || control_error;
    assign link_failed = beat_here && link_stage == 2'd2 && descriptor_error;

    assign fetch_valid[c] = fetch_stage == 2'd1 || fetch_stage == 2'd2 || link_stage == 2'd1;
    assign fetch_address[c] = {current, fetch_stage == 2'd1};

    always_ff @(posedge clk) begin
      if (rst_h || abort_h) begin
        fetch_stage <= 2'd0;
        fetch_word <= 1'b0;
        control_error <= 1'b0;
      end else begin
        if (fetch_start) begin
          fetch_stage <= 2'd1;
          fetch_word <= 1'b0;
          control_error <= 1'b0;
        end else if (fetch_fire && fetch_stage != 2'd0) begin
          fetch_stage <= fetch_stage + 1'b1;
        end else if (word_beat) begin
          fetch_stage <= 2'd0;
        end
        if (beat_here && fetch_stage != 2'd0 && !fetch_word) begin
          fetch_word <= 1'b1;
          control_error <= descriptor_error;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_fire && fetch_stage == 2'd2) begin
        link_ok <= untaken[15:1] != 15'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_h || abort_h) begin
        link_stage <= 2'd0;
      end else if (link_start) begin
        link_stage <= 2'd1;
      end else if (fetch_fire && link_stage == 2'd1) begin
        link_stage <= 2'd2;
      end else if (beat_here && link_stage == 2'd2) begin
        link_stage <= 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_h) begin
        need_link <= 1'b0;
      end else if (restart) begin
        current <= head[c];
        need_link <= 1'b0;
      end else if (fill_accept) begin
        if (link_ok) begin
          current <= descriptor_data[63:5];
        end else begin
          need_link <= 1'b1;
        end
      end else if (beat_here && link_stage == 2'd2 && !descriptor_error) begin
        current <= descriptor_data[63:5];
        need_link <= 1'b0;
      end
    end

    descriptor_cache u_cache (
      .clk          (clk_h),
      .fill_control (beat_here && fetch_stage != 2'd0 && !fetch_word),
      .fill_write   (fill_accept),
      .fill_data    (descriptor_data),
      .fill_slot    (fetch_pointer[5:0]),
      .fill_address (current),
      .read         (writer_read[c] || decode_start),
      .read_slot    (writer_read[c] ? writer_slot : queue_pointer[5:0]),
      .read_data    (cache_data[c])
    );

    assign cache_busy[c] = beat_here;

    // DECODE
    // A slot is read only while the queue has room, which nothing but this
    // push can take, so the operation is pushed straight from the macro in the
    // next cycle.
    assign decode_start = queue_pointer != fetch_pointer && !halted_q && !abort_h && !aborting && !flushing && !invalid_pending
                          && !decode_wait && op_ready[c] && !cache_busy[c] && !writer_read[c];
    assign opcode_valid = cache_data[c][131:130] == 2'd0 && cache_data[c][129:128] != 2'd0;
    assign decoded = decode_wait && !halted_q && !abort_h;

    assign op_valid[c] = decoded && opcode_valid;
    assign op[c].host = cache_data[c][127:64];
    assign op[c].row = cache_data[c][183:160];
    assign op[c].ce = cache_data[c][133:132];
    assign op[c].kind = cache_data[c][129:128];
    assign op[c].tag = queue_pointer[5:0];

    always_ff @(posedge clk) begin
      if (rst_h) begin
        decode_wait <= 1'b0;
      end else begin
        decode_wait <= decode_start;
      end
    end

    // RING POINTERS
    // fetch_pointer: next slot to fill, queue_pointer: next slot to start,
    // done_pointer: next slot to record. A halt drops every fetched slot that
    // has not started.
    always_ff @(posedge clk) begin
      if (rst_h) begin
        fetch_pointer <= '0;
        queue_pointer <= '0;
        done_pointer <= '0;
      end else begin
        if (halting || record_aborted[c] || (fetch_failed && word_beat) || link_failed) begin
          fetch_pointer <= queue_pointer + 7'(decoded);
        end else if (fill_accept) begin
          fetch_pointer <= fetch_pointer + 1'b1;
        end
        if (decoded) begin
          queue_pointer <= queue_pointer + 1'b1;
        end
        done_pointer <= done_next;
      end
    end

    // INVALID OPCODE
    always_ff @(posedge clk) begin
      if (rst_h || abort_h) begin
        invalid_pending <= 1'b0;
      end else if (decoded && !opcode_valid) begin
        invalid_pending <= 1'b1;
        invalid_tag <= queue_pointer[5:0];
      end else if (take[c] && want_invalid) begin
        invalid_pending <= 1'b0;
      end
    end

    // ABORT
    // Every started descriptor that has no record yet gets CODE 6. Nothing
    // starts until they all have one, so queue_pointer marks the end.
    assign done_next = done_pointer + 7'(take[c] && !want_second);

    always_ff @(posedge clk) begin
      if (rst_h) begin
        aborting <= 1'b0;
      end else if (abort_h) begin
        aborting <= done_next != queue_pointer;
      end else if (take[c] && want_abort && done_next == queue_pointer) begin
        aborting <= 1'b0;
      end
    end

    // The data writes issued before an abort keep their responses. The page
    // counts are cleared only once every one of them is answered and a second
    // record that they call for is taken, and nothing starts until then.
    assign flush_clear = (abort_h || flushing) && !data_open[c] && !want_second;

    always_ff @(posedge clk) begin
      if (rst_h) begin
        flushing <= 1'b0;
      end else begin
        flushing <= (abort_h || flushing) && !flush_clear;
      end
    end

    // DATA WRITE ACCOUNTING
    // Pages count by their last burst. Records wait until every page of an
    // earlier descriptor is answered, so only the last recorded read can still
    // have writes open.
    assign response_here = response_valid && response_channel == 2'(c);
    assign record_response = response_here && response_record;

    always_ff @(posedge clk) begin
      if (rst_h || flush_clear) begin
        pages_issued <= '0;
        pages_answered <= '0;
        reads_recorded <= '0;
      end else begin
        if (page_issued && page_issued_channel == 2'(c)) begin
          pages_issued <= pages_issued + 1'b1;
        end
        if (response_here && !response_record && response_last) begin
          pages_answered <= pages_answered + 1'b1;
        end
        if (take[c] && want_read) begin
          reads_recorded <= reads_recorded + 1'b1;
        end
      end
    end

    assign answered_lead = pages_answered - reads_recorded;
    assign issued_lead = pages_issued - reads_recorded;
    assign earlier_answered = !answered_lead[2];
    assign own_answered = !answered_lead[2] && answered_lead != 3'd0;
    assign page_written = !issued_lead[2] && issued_lead != 3'd0;
    assign last_open = answered_lead[2];

    always_ff @(posedge clk) begin
      if (rst_h) begin
        record_writes <= '0;
      end else begin
        record_writes <= record_writes + 2'(take[c]) - 2'(record_response);
      end
    end

    // HELD READ RESULT
    always_ff @(posedge clk) begin
      if (rst_h || abort_h) begin
        held_valid_q <= 1'b0;
      end else if (read_done_valid && read_done_ready && read_done_channel == 2'(c)) begin
        held_valid_q <= 1'b1;
        held_tag <= read_done.tag;
        held_code <= read_done.code[1:0];
        held_crc <= read_done.crc_mask;
        held_uncorr <= read_done.uncorr_mask;
      end else if (take[c] && want_read) begin
        held_valid_q <= 1'b0;
      end
    end

    // DATA ERRORS
    // Up to two descriptors of a channel can have a host data error waiting
    // for their record, which is enough because a channel runs its data in
    // list order.
    assign write_error_here = response_here && !response_record && response_error;
    assign error_on_slot = write_error_here && take[c] && want_read && response_tag == done_slot;
    assign done_slot = done_pointer[5:0];

    for (genvar e = 0; e < 2; e++) begin : g_error_hit
      assign write_error_hit[e] = write_error_valid[e] && write_error_tag[e] == done_slot;
      assign program_error_hit[e] = program_error_valid[e] && program_error_tag[e] == done_slot;
    end

    assign write_error_free[0] = !write_error_valid[0] && !(write_error_valid[1] && write_error_tag[1] == response_tag);
    assign write_error_free[1] = write_error_valid[0] && write_error_tag[0] != response_tag && !write_error_valid[1];
    assign program_error_free[0] = !program_error_valid[0] && !(program_error_valid[1] && program_error_tag[1] == read_error_tag);
    assign program_error_free[1] = program_error_valid[0] && program_error_tag[0] != read_error_tag && !program_error_valid[1];

    always_ff @(posedge clk) begin
      if (rst_h || flush_clear) begin
        write_error_valid <= '0;
        program_error_valid <= '0;
        second_state <= 2'd0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (take[c] && want_read && write_error_hit[e]) begin
            write_error_valid[e] <= 1'b0;
          end
          if (take[c] && want_status && program_error_hit[e]) begin
            program_error_valid[e] <= 1'b0;
          end
        end
        if (write_error_here && !(last_open && response_tag == second_tag) && !error_on_slot) begin
          for (int e = 0; e < 2; e++) begin
            if (write_error_free[e]) begin
              write_error_valid[e] <= 1'b1;
              write_error_tag[e] <= response_tag;
            end
          end
        end
        if (read_error_valid && read_error_channel == 2'(c)) begin
          for (int e = 0; e < 2; e++) begin
            if (program_error_free[e]) begin
              program_error_valid[e] <= 1'b1;
              program_error_tag[e] <= read_error_tag;
            end
          end
        end
        if (take[c] && want_read) begin
          second_state <= (write_error_hit != '0) ? 2'd2 : {1'b0, error_on_slot};
          second_tag <= done_slot;
        end else if (take[c] && want_second) begin
          second_state <= 2'd2;
        end else if (write_error_here && last_open && response_tag == second_tag && second_state == 2'd0) begin
          second_state <= 2'd1;
        end
      end
    end

    // RECORD CANDIDATE
    assign started = done_pointer != queue_pointer;
    assign status_match = done_valid[c] && done[c].tag == done_slot;
    assign read_match = held_valid_q && held_tag == done_slot;

    assign want_second = second_state == 2'd1;
    assign want_abort = !want_second && aborting && started && !data_open[c];
    assign want_invalid = !want_second && !aborting && !abort_h && started && earlier_answered
                          && invalid_pending && invalid_tag == done_slot;
    assign want_status = !want_second && !aborting && !abort_h && started && earlier_answered && !want_invalid && status_match;
    assign want_read = !want_second && !aborting && !abort_h && started && earlier_answered && !want_invalid && !status_match
                       && read_match && page_written && (!hold[c] || own_answered);

    assign want[c] = !record_writes[1] && (want_second || want_abort || want_invalid || want_status || want_read);
    assign want_slot[c] = want_second ? second_tag : done_slot;
    assign want_is_second[c] = want_second;

    // The worst code wins, so a data error outranks the codec's result.
    always_comb begin
      want_code[c] = CODE_OK;
      want_crc[c] = '0;
      want_uncorr[c] = '0;
      if (want_second) begin
        want_code[c] = CODE_WRITE_ERR;
      end else if (want_abort) begin
        want_code[c] = CODE_ABORT;
      end else if (want_invalid) begin
        want_code[c] = CODE_INVALID;
      end else if (want_status) begin
        want_code[c] = (program_error_hit != '0) ? CODE_READ_ERR : done[c].code;
      end else begin
        want_code[c] = (write_error_hit != '0) ? CODE_WRITE_ERR : {2'b00, held_code};
        want_crc[c] = held_crc;
        want_uncorr[c] = held_uncorr;
      end
    end

    assign done_ready[c] = abort_h || (take[c] && want_status);

    // HALT
    assign halting = take[c] && want_code[c] != CODE_OK;

    always_ff @(posedge clk) begin
      if (rst_h || restart) begin
        halted_q <= 1'b0;
        halt_code_q <= 3'(CODE_OK);
      end else if (halting) begin
        halted_q <= 1'b1;
        halt_code_q <= 3'(want_code[c]);
      end else if (record_aborted[c]) begin
        halted_q <= 1'b1;
        halt_code_q <= 3'(CODE_ABORT);
      end else if ((word_beat && fetch_failed) || link_failed) begin
        halted_q <= 1'b1;
        halt_code_q <= 3'(CODE_READ_ERR);
      end
    end

    // RECORD COUNT AND INTERRUPT FLAGS
    // DONE and ERROR are raised when the record's write response returns, so
    // firmware finds the record in memory when it takes the interrupt.
    always_ff @(posedge clk) begin
      if (rst_h) begin
        records_q <= '0;
      end else if (take[c]) begin
        records_q <= records_q + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_h) begin
        flag_head <= '0;
        flag_tail <= '0;
      end else begin
        if (flag_push[c]) begin
          flag_tail <= flag_tail + 1'b1;
        end
        if (record_response) begin
          flag_head <= flag_head + 1'b1;
        end
      end
    end

    assign flag_out = flags[flag_head[0]];

    always_ff @(posedge clk) begin
      if (flag_push[c]) begin
        flags[flag_tail[0]] <= {flag_error, flag_irq};
      end
    end

    always_ff @(posedge clk) begin
      if (rst_h) begin
        record_done_q <= 1'b0;
        record_error_q <= 1'b0;
      end else begin
        record_done_q <= record_response && flag_out[0];
        record_error_q <= (record_response && flag_out[1]) || (word_beat && fetch_failed) || link_failed;
      end
    end

    // ACTIVE
    assign active_now = enable[c] || fetch_stage != 2'd0 || link_stage != 2'd0 || done_pointer != fetch_pointer
                        || pages_issued != pages_answered || record_writes != 2'd0 || aborting || flushing || want_second;
  end

  // COMPLETION WRITER
  // Select a channel and read its slot, then build the record from the macro
  // output into a queue of two. A record's W beat may wait behind the data
  // bursts of other channels, so its address and beat leave the queue apart.
  logic [3:0]  writer_candidate;
  logic [3:0]  writer_masked;
  logic [3:0]  writer_choice;
  logic [3:1]  writer_after;          // channel 0 never follows another
  logic        writer_space;
  logic [1:0]  writer_channel;
  logic        build_valid;
  logic [1:0]  build_channel;
  logic        writer_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] build_word;             // address, ROW and IRQ are used
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0][63:5]  queue_address;
  logic [1:0][1:0]   queue_channel;
  logic [1:0][2:0]   queue_code;     // codes stop at 7
  logic [1:0][15:0]  queue_seq;
  logic [1:0][7:0]   queue_crc;
  logic [1:0][7:0]   queue_uncorr;
  logic [1:0][23:0]  queue_row;
  logic [1:0]        queue_write;
  logic [1:0]        queue_aw;
  logic [1:0]        queue_w;
  logic [1:0]        queue_used;
  logic [1:0]        queue_held;     // selected, beat not yet passed on
  logic [1:0]        queue_second;
  logic [1:0]        queue_irq;
  logic [1:0]        queue_rewrite;
  logic [2:0]        record_code;
  logic [7:0]        record_crc;
  logic [7:0]        record_uncorr;

  assign queue_used = queue_write - queue_w;
  assign writer_index = queue_write[0] ^ build_valid;
  assign writer_space = queue_used == 2'd0 || (queue_used == 2'd1 && !build_valid);
  assign writer_candidate = want & ~cache_busy & {4{writer_space}};
  assign writer_masked = writer_candidate & {writer_after, 1'b0};

  always_comb begin
    if (writer_masked != '0) begin
      writer_choice = writer_masked & (~writer_masked + 4'd1);
    end else begin
      writer_choice = writer_candidate & (~writer_candidate + 4'd1);
    end
  end

  always_comb begin
    writer_channel = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (writer_choice[c]) begin
        writer_channel = 2'(c);
      end
    end
  end

  assign take = writer_choice;
  assign writer_read = writer_choice;
  assign writer_slot = want_slot[writer_channel];

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      writer_after <= '0;
    end else if (writer_choice != '0) begin
      writer_after <= {|writer_choice[2:0], |writer_choice[1:0], writer_choice[0]};
    end
  end

  // Code, SEQ and masks go into the entry at selection, the slot's address
  // and ROW from the macro in the next cycle.
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= writer_choice != '0;
    end
    build_channel <= writer_channel;
  end

  // ABORTED RECORDS
  // A record whose beat is still here when an abort begins may follow data
  // beats that the reset has dropped, so it is written with CODE 6 and halts
  // its channel. A second record keeps CODE 4.
  assign queue_held = queue_write + 2'(build_valid) - queue_w;

  for (genvar e = 0; e < 2; e++) begin : g_queue_rewrite
    assign queue_rewrite[e] = abort_h && !queue_second[e] && queue_code[e] != 3'(CODE_ABORT)
                              && (queue_held == 2'd2 || (queue_held == 2'd1 && queue_w[0] == 1'(e)));
  end

  for (genvar c = 0; c < 4; c++) begin : g_record_aborted
    assign record_aborted[c] = (queue_rewrite[0] && queue_channel[0] == 2'(c))
                               || (queue_rewrite[1] && queue_channel[1] == 2'(c));
  end

  always_ff @(posedge clk_h) begin
    for (int e = 0; e < 2; e++) begin
      if (queue_rewrite[e]) begin
        queue_code[e] <= 3'(CODE_ABORT);
        queue_crc[e] <= '0;
        queue_uncorr[e] <= '0;
      end
    end
    if (writer_choice != '0) begin
      queue_code[writer_index] <= 3'(want_code[writer_channel]);
      queue_second[writer_index] <= want_is_second[writer_channel];
      queue_channel[writer_index] <= writer_channel;
      queue_seq[writer_index] <= records[writer_channel];
      queue_crc[writer_index] <= want_crc[writer_channel];
      queue_uncorr[writer_index] <= want_uncorr[writer_channel];
    end
  end

  // The slot is read in the selection cycle, so its word is valid only now.
  assign build_word = cache_data[build_channel];

  // FLAGS
  // Taken with the beat, so that they follow the code it is written with.
  assign record_code = (abort_h && !queue_second[queue_w[0]]) ? 3'(CODE_ABORT) : queue_code[queue_w[0]];
  assign record_crc = abort_h ? '0 : queue_crc[queue_w[0]];
  assign record_uncorr = abort_h ? '0 : queue_uncorr[queue_w[0]];
  assign flag_irq = queue_irq[queue_w[0]];
  assign flag_error = record_code != 3'(CODE_OK);

  for (genvar c = 0; c < 4; c++) begin : g_flag_push
    assign flag_push[c] = record_w_valid && record_w_ready && queue_channel[queue_w[0]] == 2'(c);
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      queue_write <= '0;
      queue_aw <= '0;
      queue_w <= '0;
    end else begin
      if (build_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (record_aw_valid && record_aw_ready) begin
        queue_aw <= queue_aw + 1'b1;
      end
      if (record_w_valid && record_w_ready) begin
        queue_w <= queue_w + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (build_valid) begin
      queue_address[queue_write[0]] <= build_word[255:197];
      queue_row[queue_write[0]] <= build_word[183:160];
      queue_irq[queue_write[0]] <= build_word[136];
    end
  end

  // RECORD WRITE
  assign record_aw_valid = queue_aw != queue_write;
  assign record_aw_address = {queue_address[queue_aw[0]], 1'b1};
  assign record_aw_channel = queue_channel[queue_aw[0]];
  assign record_w_valid = queue_w != queue_write;
  assign record_w_data = {40'd0, queue_row[queue_w[0]], 16'd0, record_uncorr, record_crc, queue_seq[queue_w[0]], 1'b1, 8'd0,
                          record_code, 4'd0};

endmodule
