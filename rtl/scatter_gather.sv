// Host data bursts and byte alignment between host memory and the host FIFOs.
module scatter_gather
  import nfc_pkg::*;
#(
  parameter int READ_AHEAD = 32         // read beats requested and not yet pushed
) (
  input  logic              clk,
  input  logic              abort_h,

  // JOBS FROM THE FRAMER
  input  logic              host_job_valid,
  output logic              host_job_ready,
  input  host_job_t         host_job,

  // HOST-TO-CORE FIFO
  output logic              push_valid,
  input  logic              push_ready,
  output logic [127:0]      push_data,

  // CORE-TO-HOST FIFO
  input  logic              pop_valid,
  output logic              pop_ready,
  input  logic [127:0]      pop_data,

  // HOST DATA READS, through the AXI master
  output logic              data_ar_valid,
  input  logic              data_ar_ready,
  output logic [63:4]       data_ar_address,
  output logic [3:0]        data_ar_length,
  input  logic              data_r_valid,
  output logic              data_r_ready,
  input  logic [127:0]      data_r_data,
  input  logic              data_r_error,

  // HOST DATA WRITES, through the AXI master
  output logic              data_aw_valid,
  input  logic              data_aw_ready,
  output logic [63:4]       data_aw_address,
  output logic [3:0]        data_aw_length,
  output logic [1:0]        data_aw_channel,
  output logic [TAG_W-1:0]  data_aw_tag,
  output logic              data_aw_last,
  output logic              data_w_valid,
  input  logic              data_w_ready,
  output logic [127:0]      data_w_data,
  output logic [15:0]       data_w_strobe,

  // HOST READ ERRORS, one per job at most
  output logic              read_error_valid,
  output logic [1:0]        read_error_channel,
  output logic [TAG_W-1:0]  read_error_tag
);

  localparam int QUEUE_DEPTH = 4;

  read_ahead_check: assert property (@(posedge clk) READ_AHEAD >= 1 && READ_AHEAD <= 128);
  localparam logic [6:0] LAST_ALIGNED = 7'd111;     // 112 beats for an aligned run
  localparam logic [6:0] LAST_SHIFTED = 7'd112;     // 113 beats otherwise

  logic take_read_job;
  logic take_write_job;
  logic [6:0] job_beats;

  assign job_beats = (host_job.host[3:0] == 4'd0) ? 7'd112 : 7'd113;

  // READ JOB QUEUE
  // Offset, channel and tag of each program job from its first AR to its last
  // R beat.
  logic [QUEUE_DEPTH-1:0][3:0]       read_offset;
  logic [QUEUE_DEPTH-1:0][1:0]       read_channel;
  logic [QUEUE_DEPTH-1:0][TAG_W-1:0] read_tag;
  logic [2:0]                        read_head;
  logic [2:0]                        read_tail;
  logic                              read_queued;
  logic                              read_space;
  logic                              read_job_done;

  assign read_queued = read_head != read_tail;
  assign read_space = (read_tail - read_head) != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (abort_h) begin
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (take_read_job) begin
        read_tail <= read_tail + 1'b1;
      end
      if (read_job_done) begin
        read_head <= read_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_read_job) begin
      read_offset[read_tail[1:0]] <= host_job.host[3:0];
      read_channel[read_tail[1:0]] <= host_job.channel;
      read_tag[read_tail[1:0]] <= host_job.tag;
    end
  end

  // WRITE JOB QUEUE
  logic [QUEUE_DEPTH-1:0][3:0] write_offset;
  logic [2:0]                  write_head;
  logic [2:0]                  write_tail;
  logic                        write_queued;
  logic                        write_space;
  logic                        write_job_done;

  assign write_queued = write_head != write_tail;
  assign write_space = (write_tail - write_head) != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (abort_h) begin
      write_head <= '0;
      write_tail <= '0;
    end else begin
      if (take_write_job) begin
        write_tail <= write_tail + 1'b1;
      end
      if (write_job_done) begin
        write_head <= write_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_write_job) begin
      write_offset[write_tail[1:0]] <= host_job.host[3:0];
    end
  end

  // JOB INTAKE
  logic ar_busy;
  logic aw_busy;

  // Ready follows the job's direction, so it is low while no job is offered.
  assign host_job_ready = !abort_h && host_job_valid && (host_job.to_host ? (!aw_busy && write_space) : (!ar_busy && read_space));
  assign take_read_job = host_job_valid && host_job_ready && !host_job.to_host;
  assign take_write_job = host_job_valid && host_job_ready && host_job.to_host;

  // READ BURSTS
  // A burst ends at the next 256-byte boundary or at the end of the run, so it
  // has at most 16 beats and never crosses 4 KiB. It is cut shorter when the
  // beats in flight would pass the space of the host-to-core FIFO.
  logic [63:4] ar_beat;
  logic [6:0]  ar_left;
  logic [4:0]  ar_room;
  logic [4:0]  ar_span;
  logic [7:0]  ar_credit;
  logic [4:0]  ar_burst;
  logic [7:0]  in_flight;
  logic        ar_fire;
  logic        r_take;

  assign ar_room = 5'd16 - {1'b0, ar_beat[7:4]};
  assign ar_span = (ar_left < {2'd0, ar_room}) ? ar_left[4:0] : ar_room;
  assign ar_credit = 8'(READ_AHEAD) - in_flight;
  assign ar_burst = (ar_credit < {3'd0, ar_span}) ? ar_credit[4:0] : ar_span;
  assign data_ar_valid = ar_busy && ar_credit != 8'd0;
  assign data_ar_address = ar_beat;
  assign data_ar_length = 4'(ar_burst - 5'd1);
  assign ar_fire = data_ar_valid && data_ar_ready;

  always_ff @(posedge clk) begin
    if (abort_h) begin
      ar_busy <= 1'b0;
    end else if (take_read_job) begin
      ar_busy <= 1'b1;
    end else if (ar_fire && ar_left == {2'd0, ar_burst}) begin
      ar_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read_job) begin
      ar_beat <= host_job.host[63:4];
      ar_left <= job_beats;
    end else if (ar_fire) begin
      ar_left <= ar_left - {2'd0, ar_burst};
      if (ar_burst == ar_room) begin
        ar_beat[63:8] <= ar_beat[63:8] + 1'b1;
        ar_beat[7:4] <= 4'd0;
      end else begin
        ar_beat[7:4] <= ar_beat[7:4] + ar_burst[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_h) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + (ar_fire ? {3'd0, ar_burst} : 8'd0) - {7'd0, r_take};
    end
  end

  // READ ALIGNMENT
  // Word i of the run is bytes o to 15 of beat i and bytes 0 to o-1 of beat
  // i+1, for a run that starts at byte o of its first beat.
  logic [3:0]   r_offset;
  logic [6:0]   r_count;
  logic         r_hold_only;
  logic         r_last_beat;
  logic         r_job_error;
  logic [127:0] r_previous;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] r_window;               // low half of the funnel shift
  /* verilator lint_on UNUSEDSIGNAL */

  assign r_offset = read_offset[read_head[1:0]];
  assign r_hold_only = r_count == 7'd0 && r_offset != 4'd0;
  assign r_last_beat = r_count == ((r_offset == 4'd0) ? LAST_ALIGNED : LAST_SHIFTED);
  assign data_r_ready = read_queued && (r_hold_only || push_ready);
  assign r_take = data_r_valid && data_r_ready;
  assign read_job_done = r_take && r_last_beat;

  // The shifted word goes straight into the FIFO, which registers it.
  assign r_window = {data_r_data, r_previous} >> {r_offset, 3'd0};
  assign push_valid = data_r_valid && read_queued && !r_hold_only;
  assign push_data = (r_offset == 4'd0) ? data_r_data : r_window[127:0];

  always_ff @(posedge clk) begin
    if (abort_h) begin
      r_count <= '0;
      r_job_error <= 1'b0;
    end else if (r_take) begin
      r_count <= r_last_beat ? 7'd0 : r_count + 1'b1;
      r_job_error <= !r_last_beat && (r_job_error || data_r_error);
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      r_previous <= data_r_data;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_h) begin
      read_error_valid <= 1'b0;
    end else begin
      read_error_valid <= r_take && data_r_error && !r_job_error;
    end
    read_error_channel <= read_channel[read_head[1:0]];
    read_error_tag <= read_tag[read_head[1:0]];
  end

  // WRITE BURSTS
  // Issued as soon as the job arrives. The AXI master keeps W beats in the
  // order of their bursts.
  logic [63:4] aw_beat;
  logic [6:0]  aw_left;
  logic [4:0]  aw_room;
  logic [4:0]  aw_burst;
  logic        aw_page_last;
  logic        aw_fire;

  assign aw_room = 5'd16 - {1'b0, aw_beat[7:4]};
  assign aw_burst = (aw_left < {2'd0, aw_room}) ? aw_left[4:0] : aw_room;
  assign data_aw_valid = aw_busy;
  assign data_aw_address = aw_beat;
  assign data_aw_length = 4'(aw_burst - 5'd1);
  assign data_aw_last = aw_page_last && aw_left == {2'd0, aw_burst};
  assign aw_fire = data_aw_valid && data_aw_ready;

  always_ff @(posedge clk) begin
    if (abort_h) begin
      aw_busy <= 1'b0;
    end else if (take_write_job) begin
      aw_busy <= 1'b1;
    end else if (aw_fire && aw_left == {2'd0, aw_burst}) begin
      aw_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write_job) begin
      aw_beat <= host_job.host[63:4];
      aw_left <= job_beats;
      aw_page_last <= host_job.last;
      data_aw_channel <= host_job.channel;
      data_aw_tag <= host_job.tag;
    end else if (aw_fire) begin
      aw_left <= aw_left - {2'd0, aw_burst};
      if (aw_burst == aw_room) begin
        aw_beat[63:8] <= aw_beat[63:8] + 1'b1;
        aw_beat[7:4] <= 4'd0;
      end else begin
        aw_beat[7:4] <= aw_beat[7:4] + aw_burst[3:0];
      end
    end
  end

  // WRITE ALIGNMENT
  // Beat j of the run holds bytes 0 to o-1 from word j-1 and bytes o to 15
  // from word j. An unaligned run has one more beat than words, made from the
  // last word alone.
  logic [3:0]   w_offset;
  logic [6:0]   w_count;
  logic         w_extra;
  logic         w_last_beat;
  logic         w_advance;
  logic [127:0] w_previous;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] w_window;               // high half of the funnel shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  w_low_bytes;

  assign w_offset = write_offset[write_head[1:0]];
  assign w_extra = w_count == LAST_SHIFTED;
  assign w_last_beat = w_count == ((w_offset == 4'd0) ? LAST_ALIGNED : LAST_SHIFTED);
  assign data_w_valid = write_queued && (w_extra || pop_valid);
  assign pop_ready = write_queued && !w_extra && data_w_ready;
  assign w_advance = data_w_valid && data_w_ready;
  assign write_job_done = w_advance && w_last_beat;

  // The beat goes straight into the W skid of the AXI master.
  assign w_window = {pop_data, w_previous} << {w_offset, 3'd0};
  assign w_low_bytes = (16'd1 << w_offset) - 16'd1;
  assign data_w_data = w_window[255:128];

  always_comb begin
    data_w_strobe = '1;
    if (w_count == 7'd0) begin
      data_w_strobe = ~w_low_bytes;
    end
    if (w_extra) begin
      data_w_strobe = w_low_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_h) begin
      w_count <= '0;
    end else if (w_advance) begin
      w_count <= w_last_beat ? 7'd0 : w_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_advance && !w_extra) begin
      w_previous <= pop_data;
    end
  end

endmodule
