// NV-DDR3 word sequencer of one channel.
module cycle_generator
  import nfc_pkg::*;
(
  input  logic        clk_q,
  input  logic        rst_q,
  input  logic        abort_q,
  input  logic        clk_h,
  input  logic        abort_h,
  input  logic        scan_en,

  // OPERATION QUEUE AND REGISTERS
  input  logic        pop_valid,
  output logic        pop_ready,
  input  op_t         pop_op,
  input  logic [31:0] timing,           // clk_h, static

  // RESULTS (CLK_H)
  output logic        done_valid,
  input  logic        done_ready,
  output done_t       done,

  // PAGE BUFFER
  output logic        job_valid,
  input  logic        job_ready,
  output cw_job_t     job,
  input  logic        grant_valid,
  output logic        grant_ready,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [63:0] fill_data,
  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [63:0] drain_data,
  input  logic        drain_last,

  // PHY WORD PORT
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic [2:0]  phy_tx_kind,
  output logic [63:0] phy_tx_data,
  output logic        phy_tx_last,
  input  logic        phy_rx_valid,
  output logic        phy_rx_ready,
  input  logic [63:0] phy_rx_data,
  input  logic        phy_rx_last,
  output logic        phy_flush,
  output logic [3:0]  phy_ce_n,
  output logic        phy_wp_n,
  input  logic [3:0]  phy_rb_n
);

  typedef enum logic [3:0] {
    IDLE,
    CMD_START,
    ADDRESS,
    CMD_CONFIRM,
    READY_WAIT,
    DATA_OUT,
    READ_TAIL,
    DATA_IN,
    CMD_PROGRAM,
    CMD_STATUS,
    STATUS_OUT,
    STATUS_WAIT,
    REPORT
  } state_t;

  logic        clk_g;
  logic        busy;

  logic        ahead_valid;
  logic        ahead_taken;
  logic [63:0] job_host;
  logic [23:0] ahead_row;
  logic [1:0]  ahead_ce;
  logic [1:0]  ahead_kind;
  logic [TAG_W-1:0] ahead_tag;
  logic [2:0]  job_cw;

  state_t      state;
  state_t      state_next;
  logic        take_op;
  logic [23:0] cur_row;
  logic [1:0]  cur_ce;
  logic [1:0]  cur_kind;
  logic [TAG_W-1:0] cur_tag;
  logic [7:0]  wait_wb;
  logic [7:0]  wait_adl;
  logic [7:0]  wait_whr;
  logic [7:0]  wait_rr;
  logic [2:0]  addr_index;
  logic [2:0]  word_cw;                 // DOUT or DIN codewords sent
  logic [2:0]  fill_cw;                 // read codewords filled
  logic        gap_armed;
  logic [7:0]  gap_left;
  logic        gap_ok;
  logic        gap_over;
  logic        status_fail;
  logic [3:0]  rb_ready;                // phy_rb_n, registered

  logic        word_valid;
  logic [2:0]  word_kind;
  logic [15:0] word_low;
  logic [63:0] word_data;
  logic        word_last;
  logic        push;

  logic        out_load;
  logic        skid_valid;
  logic [2:0]  skid_kind;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        tx_idle;

  logic        rx_port_valid;
  logic [63:0] rx_port_data;
  logic        rx_port_last;
  logic        rx_skid_valid;
  logic [63:0] rx_skid_data;
  logic        rx_skid_last;
  logic        rx_head_valid;
  logic        rx_head_last;
  logic [63:0] rx_head_data;
  logic        rx_arrival;
  logic        rx_take;
  logic        rx_port_next;
  logic        rx_skid_next;
  logic        rx_skid_load;
  logic        fill_fire;
  logic        status_take;

  logic [2:0]  flush_count;
  logic        report_ready;
  logic [TAG_W:0] done_word;           // the status sets only bit 0 of the code

  // CLOCK GATE
  // The enable must cover every handshake that can move at the next edge,
  // so pop_valid wakes the channel and every other port is quiet while idle.
  assign busy = ahead_valid || state != IDLE || phy_flush || phy_tx_valid || skid_valid || rx_port_valid || rx_skid_valid || phy_rx_ready;

  clock_gate u_gate (
    .clk_in      (clk_q),
    .enable      (rst_q || abort_q || pop_valid || busy),
    .test_enable (scan_en),
    .clk_out     (clk_g)
  );

  // JOBS AHEAD OF THE NAND BUS
  // One operation is held here until its jobs are pushed and the sequencer
  // has taken it, so the jobs of the next operation go out during this one.
  assign pop_ready = !ahead_valid && !phy_flush;
  assign job = {job_host, ahead_row, job_cw, ahead_kind == OP_PROGRAM, ahead_tag};

  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      ahead_valid <= 1'b0;
      ahead_taken <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      if (pop_valid && pop_ready) begin
        ahead_valid <= 1'b1;
        ahead_taken <= 1'b0;
        job_valid <= pop_op.kind == OP_READ || pop_op.kind == OP_PROGRAM;
      end else if (ahead_valid && ahead_taken && !job_valid) begin
        ahead_valid <= 1'b0;
      end

      if (take_op) begin
        ahead_taken <= 1'b1;
      end

      if (job_valid && job_ready && job_cw == 3'd7) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_g) begin
    if (pop_valid && pop_ready) begin
      job_host <= pop_op.host;
      ahead_row <= pop_op.row;
      ahead_ce <= pop_op.ce;
      ahead_kind <= pop_op.kind;
      ahead_tag <= pop_op.tag;
      job_cw <= 3'd0;
    end else if (job_valid && job_ready) begin
      job_host <= job_host + 64'(USER_BYTES);
      job_cw <= job_cw + 3'd1;
    end
  end

  // SEQUENCER
  assign gap_ok = !gap_armed || (tx_idle && gap_left <= 8'd1);
  assign gap_over = !gap_armed || gap_left == 8'd0;
  always_comb begin
    state_next = state;
    take_op = 1'b0;
    case (state)
      IDLE: begin
        // An abort can leave the die busy with the operation that it cut
        // short, and a busy die takes no command but status and reset.
        if (ahead_valid && !ahead_taken && !phy_flush && rb_ready[ahead_ce]) begin
          take_op = 1'b1;
          if (ahead_kind != 2'd0) begin
            state_next = CMD_START;
          end
        end
      end
      CMD_START: begin
        if (push) begin
          state_next = ADDRESS;
        end
      end
      ADDRESS: begin
        if (push && addr_index == 3'd4 && cur_kind == OP_PROGRAM) begin
          state_next = DATA_IN;
        end else if (push && addr_index == 3'd4) begin
          state_next = CMD_CONFIRM;
        end
      end
      CMD_CONFIRM: begin
        if (push) begin
          state_next = READY_WAIT;
        end
      end
      READY_WAIT: begin
        if (tx_idle && gap_over && rb_ready[cur_ce] && cur_kind == OP_READ) begin
          state_next = DATA_OUT;
        end else if (tx_idle && gap_over && rb_ready[cur_ce]) begin
          state_next = CMD_STATUS;
        end
      end
      DATA_OUT: begin
        if (push && word_cw == 3'd7) begin
          state_next = READ_TAIL;
        end
      end
      READ_TAIL: begin
        if (fill_fire && rx_head_last && fill_cw == 3'd7) begin
          state_next = IDLE;
        end
      end
      DATA_IN: begin
        if (push && drain_last && word_cw == 3'd7) begin
          state_next = CMD_PROGRAM;
        end
      end
      CMD_PROGRAM: begin
        if (push) begin
          state_next = READY_WAIT;
        end
      end
      CMD_STATUS: begin
        if (push) begin
          state_next = STATUS_OUT;
        end
      end
      STATUS_OUT: begin
        if (push) begin
          state_next = STATUS_WAIT;
        end
      end
      STATUS_WAIT: begin
        if (status_take && rx_head_data[6]) begin
          state_next = REPORT;
        end else if (status_take) begin
          state_next = CMD_STATUS;
        end
      end
      REPORT: begin
        if (report_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // operation context and TIMING, taken when the operation starts
  always_ff @(posedge clk_g) begin
    if (take_op) begin
      cur_row <= ahead_row;
      cur_ce <= ahead_ce;
      cur_kind <= ahead_kind;
      cur_tag <= ahead_tag;
      wait_wb <= timing[7:0];
      wait_adl <= timing[15:8];
      wait_whr <= timing[23:16];
      wait_rr <= timing[31:24];
    end
  end

  always_ff @(posedge clk_g) begin
    if (take_op) begin
      addr_index <= ahead_kind == OP_ERASE ? 3'd2 : 3'd0;
    end else if (state == ADDRESS && push) begin
      addr_index <= addr_index + 3'd1;
    end
  end

  always_ff @(posedge clk_g) begin
    if (take_op) begin
      word_cw <= 3'd0;
    end else if (push && (state == DATA_OUT || (state == DATA_IN && drain_last))) begin
      word_cw <= word_cw + 3'd1;
    end
  end

  always_ff @(posedge clk_g) begin
    if (take_op) begin
      fill_cw <= 3'd0;
    end else if (fill_fire && rx_head_last) begin
      fill_cw <= fill_cw + 3'd1;
    end
  end

  always_ff @(posedge clk_g) begin
    if (status_take) begin
      status_fail <= rx_head_data[0];
    end
  end

  // WAITS BETWEEN WORDS
  // A wait counts only cycles in which tx_valid is low after the word before
  // it has moved. The next word is pushed in the last counted cycle, so the
  // port sees exactly the programmed gap when the PHY is ready.
  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      gap_armed <= 1'b0;
      gap_left <= 8'd0;
    end else if (push && state == ADDRESS && addr_index == 3'd4 && cur_kind == OP_PROGRAM) begin
      gap_armed <= wait_adl != 8'd0;
      gap_left <= wait_adl;
    end else if (push && (state == CMD_CONFIRM || state == CMD_PROGRAM)) begin
      gap_armed <= wait_wb != 8'd0;
      gap_left <= wait_wb;
    end else if (push && state == CMD_STATUS) begin
      gap_armed <= wait_whr != 8'd0;
      gap_left <= wait_whr;
    end else if (state == READY_WAIT && state_next != READY_WAIT) begin
      gap_armed <= cur_kind == OP_READ && wait_rr != 8'd0;
      gap_left <= wait_rr;
    end else if (push) begin
      gap_armed <= 1'b0;
    end else if (gap_armed && tx_idle && gap_left != 8'd0) begin
      gap_left <= gap_left - 8'd1;
    end
  end

  // WORD SELECT
  always_comb begin
    word_valid = 1'b0;
    word_kind = KIND_CMD;
    word_low = 16'h0000;
    case (state)
      CMD_START: begin
        word_valid = 1'b1;
        case (cur_kind)
          OP_READ: word_low = 16'h0000;
          OP_PROGRAM: word_low = 16'h0080;
          default: word_low = 16'h0060;
        endcase
      end
      ADDRESS: begin
        word_valid = 1'b1;
        word_kind = KIND_ADDR;
        case (addr_index)
          3'd2: word_low = {8'h00, cur_row[7:0]};
          3'd3: word_low = {8'h00, cur_row[15:8]};
          3'd4: word_low = {8'h00, cur_row[23:16]};
          default: word_low = 16'h0000;
        endcase
      end
      CMD_CONFIRM: begin
        word_valid = 1'b1;
        word_low = cur_kind == OP_READ ? 16'h0030 : 16'h00D0;
      end
      DATA_OUT: begin
        word_valid = grant_valid;
        word_kind = KIND_DOUT;
        word_low = 16'(CW_BEATS);
      end
      DATA_IN: begin
        word_valid = drain_valid;
        word_kind = KIND_DIN;
      end
      CMD_PROGRAM: begin
        word_valid = 1'b1;
        word_low = 16'h0010;
      end
      CMD_STATUS: begin
        word_valid = 1'b1;
        word_low = 16'h0070;
      end
      STATUS_OUT: begin
        word_valid = 1'b1;
        word_kind = KIND_DOUT;
        word_low = 16'h0001;
      end
      default: begin
        word_valid = 1'b0;
      end
    endcase
  end

  assign word_data = state == DATA_IN ? drain_data : {48'h0, word_low};
  assign word_last = state == DATA_IN && drain_last;
  assign push = word_valid && gap_ok && !skid_valid;
  assign grant_ready = state == DATA_OUT && gap_ok && !skid_valid;
  assign drain_ready = state == DATA_IN && gap_ok && !skid_valid;

  // TX SKID BUFFER
  // phy_tx_ready drives only these load enables. The sequencer sees the
  // registered skid_valid as its ready.
  assign out_load = !phy_tx_valid || phy_tx_ready;
  assign tx_idle = !phy_tx_valid && !skid_valid;

  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      phy_tx_valid <= 1'b0;
      phy_tx_kind <= KIND_CMD;
      phy_tx_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        phy_tx_valid <= 1'b1;
        phy_tx_kind <= skid_kind;
        phy_tx_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        phy_tx_valid <= push;
        phy_tx_kind <= word_kind;
        phy_tx_last <= word_last;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_g) begin
    if (out_load) begin
      phy_tx_data <= skid_valid ? skid_data : word_data;
    end
  end

  always_ff @(posedge clk_g) begin
    if (!out_load && push) begin
      skid_kind <= word_kind;
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // RX PORT REGISTER AND SKID
  // phy_rx_ready is a register, so one more word can arrive after the fill
  // port stops. Ready is dropped once both entries could be full.
  assign rx_head_valid = rx_port_valid || rx_skid_valid;
  assign rx_head_data = rx_skid_valid ? rx_skid_data : rx_port_data;
  assign rx_head_last = rx_skid_valid ? rx_skid_last : rx_port_last;
  assign fill_valid = rx_head_valid && (state == DATA_OUT || state == READ_TAIL);
  assign fill_data = rx_head_data;
  assign fill_fire = fill_valid && fill_ready;
  assign status_take = rx_head_valid && state == STATUS_WAIT;
  assign rx_take = fill_fire || status_take;
  assign rx_arrival = phy_rx_valid && phy_rx_ready;

  assign rx_port_next = rx_arrival || (rx_port_valid && rx_skid_valid && !rx_take);
  assign rx_skid_next = rx_skid_valid ? (!rx_take || rx_port_valid) : (rx_port_valid && !rx_take);
  assign rx_skid_load = rx_port_valid && (rx_skid_valid ? rx_take : !rx_take);

  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      rx_port_valid <= 1'b0;
      rx_skid_valid <= 1'b0;
      phy_rx_ready <= 1'b0;
    end else begin
      rx_port_valid <= rx_port_next;
      rx_skid_valid <= rx_skid_next;
      phy_rx_ready <= state_next != IDLE && !(rx_port_next && rx_skid_next);
    end
  end

  always_ff @(posedge clk_g) begin
    if (rx_arrival) begin
      rx_port_data <= phy_rx_data;
      rx_port_last <= phy_rx_last;
    end
  end

  always_ff @(posedge clk_g) begin
    if (rx_skid_load) begin
      rx_skid_data <= rx_port_data;
      rx_skid_last <= rx_port_last;
    end
  end

  always_ff @(posedge clk_g) begin
    rx_no_overrun: assert (abort_q || !(rx_arrival && rx_port_valid && rx_skid_valid && !rx_take));
  end

  // CHIP ENABLE, WRITE PROTECT, READY/BUSY, FLUSH
  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      phy_ce_n <= 4'hF;
    end else if (state == CMD_START && push) begin
      phy_ce_n <= ~(4'b0001 << cur_ce);
    end else if (state_next == IDLE || state_next == REPORT) begin
      phy_ce_n <= 4'hF;
    end
  end

  always_ff @(posedge clk_g) begin
    phy_wp_n <= !rst_q;
    rb_ready <= phy_rb_n;
  end

  // The flush stays high for 8 cycles after the abort ends, which also keeps
  // the gate open for phy_wp_n to follow rst_q.
  always_ff @(posedge clk_g) begin
    if (abort_q) begin
      phy_flush <= 1'b1;
      flush_count <= 3'd0;
    end else if (phy_flush) begin
      phy_flush <= flush_count != 3'd7;
      flush_count <= flush_count + 3'd1;
    end
  end

  // RESULTS TO CLK_H
  crossing_fifo #(
    .WIDTH (TAG_W + 1),
    .DEPTH (2)
  ) u_done (
    .wr_clk   (clk_g),
    .wr_abort (abort_q),
    .wr_valid (state == REPORT),
    .wr_ready (report_ready),
    .wr_data  ({cur_tag, status_fail}),
    .rd_clk   (clk_h),
    .rd_abort (abort_h),
    .rd_valid (done_valid),
    .rd_ready (done_ready),
    .rd_data  (done_word)
  );

  assign done = {done_word[TAG_W:1], 3'b000, done_word[0], 16'h0000};

endmodule
