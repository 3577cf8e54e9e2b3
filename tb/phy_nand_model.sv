`timescale 1ns/1ps

module phy_nand_model
  import jihlava_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [2:0]  tx_kind,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_last,
  input  logic        flush,
  input  logic [3:0]  ce_n,
  input  logic        wp_n,
  output logic [3:0]  rb_n
);

  // SETTINGS
  bit paced = 1'b0;                     // four words in five clk_q cycles
  bit check_no_wait = 1'b0;             // inside a data phase every bus slot must move a word
  int stall_percent = 0;
  int busy_cycles = 0;                  // array time per operation, in clk_q cycles
  int status_not_ready = 0;             // status reads that return RDY 0 before the real one
  bit check_busy = 1'b0;                // no operation may start on a chip enable whose rb_n is low
  logic [31:0] timing = TIMING_RESET;
  bit fail_rows [logic [25:0]];         // chip enable and row of operations whose status shows FAIL

  // NAND ARRAY
  int page_slot [logic [25:0]];
  logic [63:0] page_words [int];
  int slots = 0;

  // OPERATION STATE
  localparam int S_IDLE = 0;
  localparam int S_READ_ADDR = 1;
  localparam int S_READ_CONFIRM = 2;
  localparam int S_READ_OUT = 3;
  localparam int S_PROG_ADDR = 4;
  localparam int S_PROG_DATA = 5;
  localparam int S_PROG_CONFIRM = 6;
  localparam int S_ERASE_ADDR = 7;
  localparam int S_ERASE_CONFIRM = 8;
  localparam int S_STATUS_CMD = 9;
  localparam int S_STATUS_DOUT = 10;
  localparam int S_STATUS_WAIT = 11;

  int state = S_IDLE;
  int op_kind = 0;
  int op_ce = 0;
  logic [23:0] op_row = '0;
  logic [7:0] op_addr [5];
  int addr_count = 0;
  int dout_count = 0;
  int din_count = 0;
  logic [7:0] t_wb = 8'd4;
  logic [7:0] t_adl = 8'd4;
  logic [7:0] t_whr = 8'd4;
  logic [7:0] t_rr = 8'd4;
  longint earliest = 0;                 // first cycle in which the next word may be taken
  string earliest_reason = "";
  longint busy_end [4] = '{default: 0};
  logic [63:0] program_words [PAGE_WORDS];

  typedef struct {
    int count;
    bit status;
    int ce;
    logic [23:0] row;
    int codeword;
    logic [7:0] status_value;
    bit ends_op;
  } request_t;
  request_t requests [$];
  int sent = 0;
  int idle_cycles = 0;

  // MEASUREMENT AND LOG
  longint cycle = 0;
  int pace = 0;
  longint data_bytes = 0;
  realtime first_data_time = -1.0;
  realtime last_data_time = 0.0;
  int rx_words = 0;
  int wait_slots = 0;                   // bus slots inside a data phase in which no word moved
  int ops_done = 0;
  realtime op_start_time = 0.0;
  int ops_aborted = 0;
  bit read_phase = 1'b0;
  bit program_phase = 1'b0;
  int flush_cycles = 0;
  bit flush_seen = 1'b0;
  bit tx_held = 1'b0;
  logic [67:0] tx_last_payload;

  // OUTPUT DRIVE
  // Outputs change a quarter of a clk_core period after the edge, so that no flop of the block, however deep its
  // clock tree, samples them at the edge where they change.
  logic tx_ready_drive;
  logic rx_valid_drive;
  logic [63:0] rx_data_drive;
  logic rx_last_drive;
  logic [3:0] rb_n_drive;

  initial begin
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_last = 1'b0;
    rb_n = 4'hF;
    tx_last_payload = '0;
    for (int index = 0; index < 5; index++) op_addr[index] = '0;
    tx_ready_drive = tx_ready;
    rx_valid_drive = rx_valid;
    rx_data_drive = rx_data;
    rx_last_drive = rx_last;
    rb_n_drive = rb_n;
  end

  function automatic void fail(string text);
    jihlava_nfc_tb.fail($sformatf("PHY %0d: %s", CHANNEL, text));
  endfunction

  // BACKDOOR
  function automatic logic [63:0] peek(int ce, logic [23:0] row, int index);
    logic [25:0] key;
    key = {2'(ce), row};
    if (!page_slot.exists(key)) return '1;
    return page_words[page_slot[key] * PAGE_WORDS + index];
  endfunction

  function automatic bit programmed(int ce, logic [23:0] row);
    return page_slot.exists({2'(ce), row});
  endfunction

  function automatic void poke(int ce, logic [23:0] row, int index, logic [63:0] value);
    logic [25:0] key;
    key = {2'(ce), row};
    if (!page_slot.exists(key)) begin
      page_slot[key] = slots++;
      for (int word = 0; word < PAGE_WORDS; word++) page_words[page_slot[key] * PAGE_WORDS + word] = '1;
    end
    page_words[page_slot[key] * PAGE_WORDS + index] = value;
  endfunction

  function automatic void erase_block(int ce, logic [23:0] row);
    logic [25:0] key;
    for (int page = 0; page < 64; page++) begin
      key = {2'(ce), row[23:6], 6'(page)};
      if (page_slot.exists(key)) page_slot.delete(key);
    end
  endfunction

  function automatic logic [7:0] status_word();
    logic [7:0] value;
    value = 8'h40;
    if (status_not_ready > 0) begin
      status_not_ready--;
      return 8'h00;
    end
    if (fail_rows.exists({2'(op_ce), op_row})) value[0] = 1'b1;
    return value;
  endfunction

  function automatic int chip_of(logic [3:0] value);
    case (value)
      4'b1110: return 0;
      4'b1101: return 1;
      4'b1011: return 2;
      4'b0111: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic void need_gap(longint from, int cycles, string reason);
    if (from + longint'(cycles) + 1 > earliest) begin
      earliest = from + longint'(cycles) + 1;
      earliest_reason = reason;
    end
  endfunction

  function automatic void start_busy();
    busy_end[op_ce] = cycle + longint'(busy_cycles);
  endfunction

  function automatic void end_op(int kind, int ce, logic [23:0] row, bit failed);
    ops_done++;
    jihlava_nfc_tb.sb.phy_op_done(CHANNEL, kind, ce, row, failed);
  endfunction

  function automatic void abort_op();
    if (requests.size() > 0 && !requests[0].status) begin
      ops_aborted++;
      jihlava_nfc_tb.sb.phy_op_aborted(CHANNEL, OPCODE_READ, requests[0].ce, requests[0].row);
    end else if (state != S_IDLE) begin
      ops_aborted++;
      jihlava_nfc_tb.sb.phy_op_aborted(CHANNEL, op_kind, op_ce, op_row);
    end
    state = S_IDLE;
    requests.delete();
    sent = 0;
    read_phase = 1'b0;
    program_phase = 1'b0;
    earliest = 0;
  endfunction

  function automatic void push_request(int count, bit status, int codeword, bit ends_op);
    request_t request;
    request.count = count;
    request.status = status;
    request.ce = op_ce;
    request.row = op_row;
    request.codeword = codeword;
    request.status_value = '0;
    request.ends_op = ends_op;
    requests.push_back(request);
  endfunction

  // WORD SEQUENCES
  function automatic void take_word();
    logic [7:0] value;
    int chip;
    value = tx_data[7:0];
    if (cycle < earliest)
      fail($sformatf("word kind %0d taken %0d clk_q cycles early (%s)", tx_kind, earliest - cycle, earliest_reason));
    if (tx_kind > KIND_DOUT) fail($sformatf("word kind %0d", tx_kind));
    if (tx_last && tx_kind != KIND_DIN) fail("tx_last on a word that is not DIN");

    case (state)
      S_IDLE: begin
        if (tx_kind != KIND_CMD || !(value == 8'h00 || value == 8'h80 || value == 8'h60)) begin
          fail($sformatf("word kind %0d value %h where an operation must start", tx_kind, tx_data[15:0]));
          return;
        end
        chip = chip_of(ce_n);
        if (chip < 0) fail($sformatf("phy_ce_n %b on the first word of an operation", ce_n));
        if (check_busy && chip >= 0 && !rb_n[chip])
          fail($sformatf("CMD %h to chip enable %0d in clk_q cycle %0d, while its rb_n is low until cycle %0d", value,
                         chip, cycle, busy_end[chip]));
        op_ce = chip < 0 ? 0 : chip;
        op_start_time = $realtime;
        op_kind = value == 8'h00 ? OPCODE_READ : (value == 8'h80 ? OPCODE_PROGRAM : OPCODE_ERASE);
        addr_count = 0;
        dout_count = 0;
        din_count = 0;
        {t_rr, t_whr, t_adl, t_wb} = timing;
        // In the cycles before a reset takes effect the port may already show it on phy_wp_n.
        if (op_kind != OPCODE_READ && !wp_n && jihlava_nfc_tb.resets_released())
          fail("phy_wp_n low at a program or erase");
        state = op_kind == OPCODE_READ ? S_READ_ADDR : (op_kind == OPCODE_PROGRAM ? S_PROG_ADDR : S_ERASE_ADDR);
      end
      S_READ_ADDR, S_PROG_ADDR, S_ERASE_ADDR: begin
        if (tx_kind != KIND_ADDR) begin
          fail($sformatf("word kind %0d during the address cycles", tx_kind));
          return;
        end
        op_addr[addr_count] = value;
        addr_count++;
        if (state == S_ERASE_ADDR && addr_count == 3) begin
          op_row = {op_addr[2], op_addr[1], op_addr[0]};
          state = S_ERASE_CONFIRM;
        end else if (state != S_ERASE_ADDR && addr_count == 5) begin
          if (op_addr[0] != 8'd0 || op_addr[1] != 8'd0)
            fail($sformatf("column address %h%h, not 0", op_addr[1], op_addr[0]));
          op_row = {op_addr[4], op_addr[3], op_addr[2]};
          if (state == S_PROG_ADDR) begin
            need_gap(cycle, int'(t_adl), "tADL");
            state = S_PROG_DATA;
            program_phase = 1'b0;
          end else begin
            state = S_READ_CONFIRM;
          end
        end
      end
      S_READ_CONFIRM: begin
        if (tx_kind != KIND_CMD || value != 8'h30) fail($sformatf("word kind %0d value %h, not CMD 30h", tx_kind, value));
        start_busy();
        need_gap(cycle, int'(t_wb) + int'(t_rr), "tWB and tRR");
        need_gap(busy_end[op_ce] + 1, int'(t_rr) - 1, "rb_n and tRR");
        state = S_READ_OUT;
      end
      S_READ_OUT: begin
        if (tx_kind != KIND_DOUT || tx_data[15:0] != 16'd256) begin
          fail($sformatf("word kind %0d value %h where DOUT 256 of codeword %0d belongs", tx_kind, tx_data[15:0],
                         dout_count));
          return;
        end
        push_request(CW_WORDS, 1'b0, dout_count, dout_count == CODEWORDS - 1);
        dout_count++;
        if (dout_count == CODEWORDS) state = S_IDLE;
      end
      S_PROG_DATA: begin
        if (tx_kind != KIND_DIN) begin
          fail($sformatf("word kind %0d after %0d of 2,048 DIN words", tx_kind, din_count));
          return;
        end
        if (tx_last != (din_count % CW_WORDS == CW_WORDS - 1))
          fail($sformatf("tx_last %0d on DIN word %0d", tx_last, din_count));
        program_words[din_count] = tx_data;
        din_count++;
        data_bytes += 8;
        if (first_data_time < 0.0) first_data_time = $realtime;
        last_data_time = $realtime;
        program_phase = din_count < PAGE_WORDS;
        if (din_count == PAGE_WORDS) state = S_PROG_CONFIRM;
      end
      S_PROG_CONFIRM: begin
        if (tx_kind != KIND_CMD || value != 8'h10) fail($sformatf("word kind %0d value %h, not CMD 10h", tx_kind, value));
        for (int word = 0; word < PAGE_WORDS; word++) poke(op_ce, op_row, word, program_words[word]);
        start_busy();
        need_gap(cycle, int'(t_wb), "tWB");
        need_gap(busy_end[op_ce] + 1, 0, "rb_n");
        state = S_STATUS_CMD;
      end
      S_ERASE_CONFIRM: begin
        if (tx_kind != KIND_CMD || value != 8'hD0) fail($sformatf("word kind %0d value %h, not CMD D0h", tx_kind, value));
        erase_block(op_ce, op_row);
        start_busy();
        need_gap(cycle, int'(t_wb), "tWB");
        need_gap(busy_end[op_ce] + 1, 0, "rb_n");
        state = S_STATUS_CMD;
      end
      S_STATUS_CMD: begin
        if (tx_kind != KIND_CMD || value != 8'h70) fail($sformatf("word kind %0d value %h, not CMD 70h", tx_kind, value));
        need_gap(cycle, int'(t_whr), "tWHR");
        state = S_STATUS_DOUT;
      end
      S_STATUS_DOUT: begin
        if (tx_kind != KIND_DOUT || tx_data[15:0] != 16'd1) fail($sformatf("word kind %0d value %h, not DOUT 1", tx_kind,
                                                                         tx_data[15:0]));
        push_request(1, 1'b1, 0, 1'b0);
        state = S_STATUS_WAIT;
      end
      default: begin
        fail($sformatf("word kind %0d value %h before the status word was returned", tx_kind, tx_data[15:0]));
      end
    endcase
  endfunction

  function automatic logic [63:0] next_rx_word();
    if (requests[0].status) begin
      requests[0].status_value = status_word();
      return {56'd0, requests[0].status_value};
    end
    return peek(requests[0].ce, requests[0].row, requests[0].codeword * CW_WORDS + sent);
  endfunction

  function automatic void word_returned();
    int chip;
    chip = chip_of(ce_n);
    if (chip != requests[0].ce) fail($sformatf("phy_ce_n %b while a word of chip enable %0d is returned", ce_n,
                                               requests[0].ce));
    if (!requests[0].status) begin
      data_bytes += 8;
      if (first_data_time < 0.0) first_data_time = $realtime;
      last_data_time = $realtime;
    end
    rx_words++;
    sent++;
    if (sent == requests[0].count) begin
      if (requests[0].status) begin
        if (!requests[0].status_value[6]) begin
          state = S_STATUS_CMD;
        end else begin
          state = S_IDLE;
          end_op(op_kind, op_ce, op_row, requests[0].status_value[0]);
        end
      end else if (requests[0].ends_op) begin
        read_phase = 1'b0;
        end_op(OPCODE_READ, requests[0].ce, requests[0].row, 1'b0);
      end
      requests.pop_front();
      sent = 0;
    end
  endfunction

  // CLOCKED BEHAVIOR
  always @(posedge clk) begin
    bit slot_now;
    bit slot_next;
    bit moved;
    slot_now = !paced || pace != 4;
    slot_next = !paced || pace != 3;
    pace = pace == 4 ? 0 : pace + 1;
    for (int ce = 0; ce < 4; ce++) rb_n_drive[ce] <= !(cycle < busy_end[ce]);

    // Nothing is judged before the power-up resets have acted.
    if (flush || !jihlava_nfc_tb.model_check) begin
      if (jihlava_nfc_tb.model_check && (tx_valid || rx_ready || ce_n != 4'hF))
        fail($sformatf("tx_valid %0d, rx_ready %0d, ce_n %b while phy_flush is high", tx_valid, rx_ready, ce_n));
      abort_op();
      rx_valid_drive <= 1'b0;
      tx_ready_drive <= 1'b0;
      tx_held = 1'b0;
      flush_cycles++;
      flush_seen = jihlava_nfc_tb.model_check;
      idle_cycles = 0;
    end else begin
      if (flush_seen) begin
        if (flush_cycles < 8) fail($sformatf("phy_flush high for %0d clk_q cycles, under 8", flush_cycles));
      end
      flush_cycles = 0;
      flush_seen = 1'b0;

      // stream rules of the block
      if (tx_held && (!tx_valid || tx_last_payload != {tx_kind, tx_data, tx_last}))
        fail("tx payload or valid changed before ready");
      tx_held = tx_valid && !tx_ready;
      tx_last_payload = {tx_kind, tx_data, tx_last};

      // chip enable between and during operations
      if (state != S_IDLE && chip_of(ce_n) != op_ce)
        fail($sformatf("phy_ce_n %b inside an operation on chip enable %0d", ce_n, op_ce));
      if (requests.size() > 0 && chip_of(ce_n) != requests[0].ce)
        fail($sformatf("phy_ce_n %b while words of chip enable %0d are due", ce_n, requests[0].ce));
      if (state == S_IDLE && requests.size() == 0) begin
        if (idle_cycles >= 2 && ce_n != 4'hF && !tx_valid)
          fail($sformatf("phy_ce_n %b with no operation in progress", ce_n));
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end

      // waits inside a data phase
      if (program_phase && tx_ready && !tx_valid) wait_slots++;
      if (read_phase && slot_now && !(rx_valid && rx_ready)) wait_slots++;
      if (check_no_wait && program_phase && tx_ready && !tx_valid)
        fail($sformatf("PHY waited for DIN word %0d of a page program", din_count));
      if (check_no_wait && read_phase && slot_now && !(rx_valid && rx_ready))
        fail($sformatf("PHY waited for the block inside a page read (%s)", rx_valid ? "rx_ready low" : "no DOUT queued"));

      // transmit words of the block
      if (tx_valid && tx_ready) take_word();
      tx_ready_drive <= slot_next && (stall_percent == 0 || $urandom_range(0, 99) >= stall_percent);

      // receive words to the block
      moved = rx_valid && rx_ready;
      if (moved) word_returned();
      if (!rx_valid || moved) begin
        if (requests.size() > 0 && slot_next && (stall_percent == 0 || $urandom_range(0, 99) >= stall_percent)) begin
          rx_valid_drive <= 1'b1;
          rx_data_drive <= next_rx_word();
          rx_last_drive <= sent == requests[0].count - 1;
          if (!requests[0].status) read_phase = 1'b1;
        end else begin
          rx_valid_drive <= 1'b0;
        end
      end
    end
    cycle++;
  end

  always @(posedge clk) begin
    #(jihlava_nfc_tb.drive_delay);
    tx_ready = tx_ready_drive;
    rx_valid = rx_valid_drive;
    rx_data = rx_data_drive;
    rx_last = rx_last_drive;
    rb_n = rb_n_drive;
  end

endmodule
