// Ping-pong page buffer of one channel, shared by its cycle generator and the framer.
module page_buffer
  import nfc_pkg::*;
(
  input  logic             clk_c,
  input  logic             clk_q,
  input  logic             abort_c,
  input  logic             abort_q,

  // CYCLE GENERATOR (CLK_Q)
  input  logic             job_valid,
  output logic             job_ready,
  input  cw_job_t          job,
  output logic             grant_valid,
  input  logic             grant_ready,
  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [63:0]      fill_data,
  output logic             drain_valid,
  input  logic             drain_ready,
  output logic [63:0]      drain_data,
  output logic             drain_last,

  // FRAMER (CLK_CORE)
  output logic             framer_job_valid,
  input  logic             framer_job_ready,
  output cw_job_t          framer_job,
  output logic             framer_job_buffer,    // buffer of the codeword
  input  logic [1:0]       framer_read,          // per buffer, read of the codeword
  input  logic [7:0]       framer_read_address,
  output logic [1:0][63:0] framer_read_data,     // in the cycle after framer_read
  input  logic [1:0]       framer_write,         // per buffer, write of the codeword
  input  logic [7:0]       framer_write_address,
  input  logic [63:0]      framer_write_data
);

  typedef enum logic [2:0] {
    FREE,
    FILL,                               // read codeword, granted, written from the PHY
    FULL,                               // read codeword waiting for the framer
    READ,                               // read codeword with the framer
    HELD,                               // program codeword waiting for the framer
    WRITE,                              // program codeword written by the framer
    DRAIN                               // program codeword read out to the PHY
  } buffer_state_t;

  buffer_state_t [1:0] state;
  logic             next_buffer;        // reserved by the next job
  logic             hand_buffer;        // holds the oldest job not yet with the framer
  logic             oldest_buffer;      // freed next

  logic             job_wide_ready;
  logic             job_kind_ready;
  logic             job_head_valid;
  logic             kind_valid;
  logic             kind_program;
  logic             grant_space;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             grant_token;        // a grant carries no data
  /* verilator lint_on UNUSEDSIGNAL */
  logic             reserve;
  logic             hand_over;

  logic             fill_head_valid;
  logic [63:0]      fill_head;
  logic             fill_pop;
  logic [1:0]       filling;
  logic             fill_buffer;
  logic             fill_issue;
  logic [7:0]       fill_count;

  logic             drain_space;
  logic [1:0]       draining;
  logic             drain_buffer;
  logic             drain_issue;
  logic [7:0]       drain_count;
  logic             capture;            // drain word on the SRAM output
  logic             capture_buffer;
  logic             capture_last;

  logic [1:0]       own_access;         // fill or drain access, per buffer
  logic             own_write;
  logic [7:0]       own_address;

  logic [1:0]       read_end;
  logic [1:0]       write_end;
  logic [1:0]       drain_end;
  logic [1:0]       freed;

  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] write_data;

  // JOBS
  // The full job waits for the framer, and its program bit alone goes to a
  // second queue that reservation pops, so a job can reserve its buffer while
  // the job ahead of it still waits for the framer.
  assign job_ready = job_wide_ready && job_kind_ready;

  crossing_fifo #(.WIDTH($bits(cw_job_t)), .DEPTH(2)) u_job (
    .wr_clk   (clk_q),
    .wr_abort (abort_q),
    .wr_valid (job_valid && job_kind_ready),
    .wr_ready (job_wide_ready),
    .wr_data  (job),
    .rd_clk   (clk_c),
    .rd_abort (abort_c),
    .rd_valid (job_head_valid),
    .rd_ready (hand_over),
    .rd_data  (framer_job)
  );

  crossing_fifo #(.WIDTH(1), .DEPTH(2)) u_kind (
    .wr_clk   (clk_q),
    .wr_abort (abort_q),
    .wr_valid (job_valid && job_wide_ready),
    .wr_ready (job_kind_ready),
    .wr_data  (job.to_nand),
    .rd_clk   (clk_c),
    .rd_abort (abort_c),
    .rd_valid (kind_valid),
    .rd_ready (reserve),
    .rd_data  (kind_program)
  );

  // RESERVATION AND GRANTS
  assign reserve = kind_valid && state[next_buffer] == FREE && (kind_program || grant_space);

  crossing_fifo #(.WIDTH(1), .DEPTH(2)) u_grant (
    .wr_clk   (clk_c),
    .wr_abort (abort_c),
    .wr_valid (reserve && !kind_program),
    .wr_ready (grant_space),
    .wr_data  (1'b0),
    .rd_clk   (clk_q),
    .rd_abort (abort_q),
    .rd_valid (grant_valid),
    .rd_ready (grant_ready),
    .rd_data  (grant_token)
  );

  // HAND-OVER TO THE FRAMER
  assign framer_job_valid = job_head_valid && (state[hand_buffer] == FULL || state[hand_buffer] == HELD);
  assign framer_job_buffer = hand_buffer;
  assign hand_over = framer_job_valid && framer_job_ready;

  // FILL FROM THE PHY
  crossing_fifo #(.WIDTH(64), .DEPTH(2)) u_fill (
    .wr_clk   (clk_q),
    .wr_abort (abort_q),
    .wr_valid (fill_valid),
    .wr_ready (fill_ready),
    .wr_data  (fill_data),
    .rd_clk   (clk_c),
    .rd_abort (abort_c),
    .rd_valid (fill_head_valid),
    .rd_ready (fill_pop),
    .rd_data  (fill_head)
  );

  // Buffers are freed in the order in which they were reserved, so of two
  // buffers in one state the older is the one freed next.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      filling[b] = state[b] == FILL;
      draining[b] = state[b] == DRAIN;
    end
  end

  assign fill_buffer = &filling ? oldest_buffer : filling[1];
  assign fill_issue = fill_head_valid && |filling && !(|own_access);

  // The SRAM takes the fill word from the head of the fill FIFO in the cycle
  // after the issue, and the head is popped at that same edge.
  assign fill_pop = |own_access && own_write;

  // DRAIN TO THE PHY
  // One drain read is in flight at a time, so the FIFO space seen at the
  // issue is still there when the word is captured two cycles later. That
  // gives one word every three core cycles against one per clk_q cycle.
  assign drain_buffer = &draining ? oldest_buffer : draining[1];
  assign drain_issue = |draining && drain_space && !(|own_access) && !capture && !fill_issue;

  crossing_fifo #(.WIDTH(65), .DEPTH(2)) u_drain (
    .wr_clk   (clk_c),
    .wr_abort (abort_c),
    .wr_valid (capture),
    .wr_ready (drain_space),
    .wr_data  ({capture_last, framer_read_data[capture_buffer]}),
    .rd_clk   (clk_q),
    .rd_abort (abort_q),
    .rd_valid (drain_valid),
    .rd_ready (drain_ready),
    .rd_data  ({drain_last, drain_data})
  );

  // OWN PORT
  always_ff @(posedge clk_c) begin
    if (abort_c) begin
      own_access <= 2'b00;
      capture <= 1'b0;
    end else begin
      own_access <= fill_issue ? 2'b01 << fill_buffer : drain_issue ? 2'b01 << drain_buffer : 2'b00;
      capture <= |own_access && !own_write;
    end
  end

  always_ff @(posedge clk_c) begin
    own_write <= fill_issue;
    own_address <= fill_issue ? fill_count : drain_count;
    capture_buffer <= own_access[1];
    capture_last <= own_address == 8'd255;
  end

  always_ff @(posedge clk_c) begin
    if (abort_c) begin
      fill_count <= 8'd0;
      drain_count <= 8'd0;
    end else begin
      if (fill_issue) begin
        fill_count <= fill_count + 8'd1;
      end
      if (drain_issue) begin
        drain_count <= drain_count + 8'd1;
      end
    end
  end

  // OWNERSHIP
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_end[b] = framer_read[b] && framer_read_address == 8'd255;
      write_end[b] = framer_write[b] && framer_write_address == 8'd255;
      drain_end[b] = drain_issue && drain_buffer == 1'(b) && drain_count == 8'd255;
      freed[b] = read_end[b] || drain_end[b];
    end
  end

  always_ff @(posedge clk_c) begin
    for (int b = 0; b < 2; b++) begin
      if (abort_c) begin
        state[b] <= FREE;
      end else begin
        case (state[b])
          FREE: begin
            if (reserve && next_buffer == 1'(b)) begin
              state[b] <= kind_program ? HELD : FILL;
            end
          end
          FILL: begin
            if (fill_issue && fill_buffer == 1'(b) && fill_count == 8'd255) begin
              state[b] <= FULL;
            end
          end
          FULL: begin
            if (hand_over && hand_buffer == 1'(b)) begin
              state[b] <= READ;
            end
          end
          READ: begin
            if (read_end[b]) begin
              state[b] <= FREE;
            end
          end
          HELD: begin
            if (hand_over && hand_buffer == 1'(b)) begin
              state[b] <= WRITE;
            end
          end
          WRITE: begin
            if (write_end[b]) begin
              state[b] <= DRAIN;
            end
          end
          DRAIN: begin
            if (drain_end[b]) begin
              state[b] <= FREE;
            end
          end
          default: begin
            state[b] <= FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_c) begin
    if (abort_c) begin
      next_buffer <= 1'b0;
      hand_buffer <= 1'b0;
      oldest_buffer <= 1'b0;
    end else begin
      if (reserve) begin
        next_buffer <= !next_buffer;
      end
      if (hand_over) begin
        hand_buffer <= !hand_buffer;
      end
      oldest_buffer <= oldest_buffer ^ freed[0] ^ freed[1];
    end
  end

  // SRAMS
  // Each macro input comes from a register through one select that follows
  // the owner's own strobes, so no state decode sits in front of the pins.
  // The fill data also passes the entry select of the fill FIFO.
  for (genvar b = 0; b < 2; b++) begin : g_buffer

    assign enable[b] = framer_read[b] || framer_write[b] || own_access[b];
    assign write[b] = framer_write[b] || (own_access[b] && own_write);
    assign address[b] = framer_read[b] ? framer_read_address : framer_write[b] ? framer_write_address : own_address;
    assign write_data[b] = framer_write[b] ? framer_write_data : fill_head;

    sram_256x64 u_sram (
      .clk        (clk_c),
      .enable     (enable[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (write_data[b]),
      .read_data  (framer_read_data[b])
    );

  end

  // CHECKS
  // Simulation may start from random state, so the checks wait for the first abort.
  bit abort_seen = 1'b0;
  always @(posedge clk_c) abort_seen <= abort_seen || abort_c;

  for (genvar b = 0; b < 2; b++) begin : g_check
    read_owner: assert property (@(posedge clk_c) disable iff (abort_c || !abort_seen) !framer_read[b] || state[b] == READ);
    write_owner: assert property (@(posedge clk_c) disable iff (abort_c || !abort_seen) !framer_write[b] || state[b] == WRITE);
    free_order: assert property (@(posedge clk_c) disable iff (abort_c || !abort_seen) !freed[b] || &freed || oldest_buffer == 1'(b));
  end

  drain_no_overrun: assert property (@(posedge clk_c) disable iff (abort_c || !abort_seen) !capture || drain_space);

endmodule
