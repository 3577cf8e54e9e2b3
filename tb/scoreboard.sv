`timescale 1ns/1ps

module scoreboard
  import jihlava_tb_pkg::*;
();

  // DESCRIPTORS
  typedef struct {
    int channel;
    int opcode;
    int ce;
    logic [23:0] row;
    logic [63:0] addr;
    logic [63:0] host;
    bit irq;
    int page;
    int code;                           // expected CODE
    int alt_code;                       // a second allowed CODE, or -1
    bit may_skip;                       // the list may end before this descriptor
    bit closed;                         // neither a record nor an operation may follow
    int records;
    bit executed;
    bit may_run;                        // its operation may run although the record does not say so
    bit expect_second;                  // a data write error gives a second record with CODE 4
    bit fetch_error;                    // its fetch is answered with an error: no record, no operation
    logic [7:0] crc_mask;
    logic [7:0] uncorr_mask;
    logic [7:0] corrupt;
    bit hold;
    bit bound;
    int first_code;
    realtime record_time;
    realtime address_time;              // its first record address on AW
    bit window;                         // its first record address came while rst_core_n or rst_q_n was in effect
    bit bound_free;                     // 5 clk_h record bound, unless the AW channel or an earlier write was busy
  } desc_t;
  desc_t descs [$];

  int list [CHANNELS][$];
  int pending [CHANNELS][$];
  int record_pos [CHANNELS] = '{default: 0};
  int exec_pos [CHANNELS] = '{default: 0};
  int records [CHANNELS] = '{default: 0};
  int seq_base [CHANNELS] = '{default: 0};
  int seq_count [CHANNELS] = '{default: 0};
  int last_id [CHANNELS] = '{default: -1};
  int list_start [CHANNELS] = '{default: 0};
  logic [63:0] next_addr [CHANNELS];
  bit halted [CHANNELS] = '{default: 1'b0};
  logic [1:0] int_expected [CHANNELS] = '{default: 2'b00};
  int desc_by_addr [logic [63:0]];
  logic [63:0] next_data = DATA_BASE;
  int host_offset = -1;                 // byte offset of the next page in its 4 KiB block, random if negative
  bit reset_rules = 1'b0;               // check records against the rules that hold across rst_core_n and rst_q_n

  // PAGES
  logic [63:0] page_user [int];
  int pages = 0;
  int nand_page [logic [27:0]];

  // FIGURES
  int bound_worst = -1;
  int bound_checked = 0;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      next_addr[channel] = DESC_BASE + DESC_SPAN * 64'(channel);
    end
  end

  function automatic void fail(string text);
    jihlava_nfc_tb.fail({"scoreboard: ", text});
  endfunction

  // PHY ACCESS
  function automatic logic [63:0] nand_peek(int channel, int ce, logic [23:0] row, int index);
    case (channel)
      0: return jihlava_nfc_tb.phy0.peek(ce, row, index);
      1: return jihlava_nfc_tb.phy1.peek(ce, row, index);
      2: return jihlava_nfc_tb.phy2.peek(ce, row, index);
      default: return jihlava_nfc_tb.phy3.peek(ce, row, index);
    endcase
  endfunction

  function automatic bit nand_programmed(int channel, int ce, logic [23:0] row);
    case (channel)
      0: return jihlava_nfc_tb.phy0.programmed(ce, row);
      1: return jihlava_nfc_tb.phy1.programmed(ce, row);
      2: return jihlava_nfc_tb.phy2.programmed(ce, row);
      default: return jihlava_nfc_tb.phy3.programmed(ce, row);
    endcase
  endfunction

  function automatic void nand_poke(int channel, int ce, logic [23:0] row, int index, logic [63:0] value);
    case (channel)
      0: jihlava_nfc_tb.phy0.poke(ce, row, index, value);
      1: jihlava_nfc_tb.phy1.poke(ce, row, index, value);
      2: jihlava_nfc_tb.phy2.poke(ce, row, index, value);
      default: jihlava_nfc_tb.phy3.poke(ce, row, index, value);
    endcase
  endfunction

  // REFERENCE PAGE IMAGE
  function automatic logic [63:0] user_word(int page, int codeword, int index);
    return page_user[page * PAGE_WORDS + codeword * CW_WORDS + index];
  endfunction

  // Words 0 to 255 of a codeword as the codec returns it for the NAND, before the randomizer.
  logic [63:0] image [CW_WORDS];
  logic [63:0] image_state;

  function automatic void codeword_image(int page, int codeword);
    logic [31:0] crc;
    logic [63:0] parity [PARITY_WORDS];
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < USER_WORDS; index++) begin
      image[index] = user_word(page, codeword, index);
      crc = crc32_word(crc, image[index]);
    end
    image[USER_WORDS] = {32'd0, ~crc};
    for (int index = 0; index < PARITY_WORDS; index++) parity[index] = parity_offset(index);
    for (int index = 0; index <= USER_WORDS; index++) begin
      parity[index % PARITY_WORDS] ^= parity_term(image[index], index);
    end
    for (int index = 0; index < PARITY_WORDS; index++) image[USER_WORDS + 1 + index] = parity[index];
  endfunction

  // Word of the codeword image as the NAND holds it; called for index 0 to 255 in order.
  function automatic logic [63:0] nand_word(logic [23:0] row, int codeword, int index);
    if (index == 0) image_state = randomizer_seed(row, codeword);
    image_state = xorshift_step(image_state);
    return image[index] ^ image_state;
  endfunction

  function automatic int new_page();
    int page;
    page = pages++;
    for (int index = 0; index < PAGE_WORDS; index++) begin
      if (index % CW_WORDS < USER_WORDS) page_user[page * PAGE_WORDS + index] = random_word();
    end
    return page;
  endfunction

  // Writes a page straight into the NAND model, as if programmed earlier.
  function automatic int preload_page(int channel, int ce, logic [23:0] row);
    int page;
    page = new_page();
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      codeword_image(page, codeword);
      for (int index = 0; index < CW_WORDS; index++) begin
        nand_poke(channel, ce, row, codeword * CW_WORDS + index, nand_word(row, codeword, index));
      end
    end
    nand_page[{2'(channel), 2'(ce), row}] = page;
    return page;
  endfunction

  // DESCRIPTOR LISTS
  function automatic logic [63:0] head(int channel);
    return next_addr[channel];
  endfunction

  function automatic int new_descriptor(int channel, int opcode, int ce, logic [23:0] row, bit irq);
    desc_t desc;
    int id;
    logic [31:0] control;
    logic [63:0] trap;
    id = descs.size();
    desc.channel = channel;
    desc.opcode = opcode;
    desc.ce = ce;
    desc.row = row;
    desc.addr = next_addr[channel];
    next_addr[channel] = next_addr[channel] + 64'd32 * 64'($urandom_range(1, 4));
    desc.host = '0;
    desc.irq = irq;
    desc.page = -1;
    desc.code = (opcode >= 1 && opcode <= 3) ? CODE_OK : CODE_INVALID;
    desc.alt_code = -1;
    desc.may_skip = 1'b0;
    desc.closed = 1'b0;
    desc.records = 0;
    desc.executed = 1'b0;
    desc.may_run = 1'b0;
    desc.expect_second = 1'b0;
    desc.fetch_error = 1'b0;
    desc.crc_mask = '0;
    desc.uncorr_mask = '0;
    desc.corrupt = '0;
    desc.hold = 1'b0;
    desc.bound = 1'b0;
    desc.first_code = -1;
    desc.record_time = 0.0;
    desc.address_time = 0.0;
    desc.window = 1'b0;
    desc.bound_free = 1'b0;

    if (opcode == OPCODE_READ || opcode == OPCODE_PROGRAM) begin
      desc.host = next_data + 64'(host_offset < 0 ? $urandom_range(0, 47) : host_offset);
      next_data = {desc.host[63:12] + 52'd4, 12'd0};
      for (int offset = -32; offset < PAGE_USER_BYTES + 32; offset++) begin
        jihlava_nfc_tb.memory.poke_byte(desc.host + 64'(offset), 8'(($urandom_range(0, 255))));
      end
    end
    if (opcode == OPCODE_PROGRAM) begin
      desc.page = pages++;
      for (int index = 0; index < PAGE_USER_BYTES / 8; index++) begin
        logic [63:0] word;
        for (int lane = 0; lane < 8; lane++) word[8*lane +: 8] = jihlava_nfc_tb.memory.peek_byte(desc.host +
                                                                                               64'(index * 8 + lane));
        page_user[desc.page * PAGE_WORDS + (index / USER_WORDS) * CW_WORDS + index % USER_WORDS] = word;
      end
      nand_page[{2'(channel), 2'(ce), row}] = desc.page;
    end else if (opcode == OPCODE_READ) begin
      if (!nand_page.exists({2'(channel), 2'(ce), row})) void'(preload_page(channel, ce, row));
      desc.page = nand_page[{2'(channel), 2'(ce), row}];
    end else if (opcode == OPCODE_ERASE) begin
      for (int page = 0; page < 64; page++) begin
        if (nand_page.exists({2'(channel), 2'(ce), row[23:6], 6'(page)})) nand_page.delete({2'(channel), 2'(ce),
                                                                                            row[23:6], 6'(page)});
      end
    end

    control = {23'd0, irq, 2'd0, 2'(ce), 4'(opcode)};
    trap = TRAP_BASE + 64'd32 * 64'($urandom_range(0, 1023));
    jihlava_nfc_tb.memory.poke_word(desc.addr, {trap[63:5], 5'(($urandom_range(0, 31)))});
    jihlava_nfc_tb.memory.poke_word(desc.addr + 8, desc.host);
    jihlava_nfc_tb.memory.poke_word(desc.addr + 16, {8'd0, row, control});
    jihlava_nfc_tb.memory.poke_word(desc.addr + 24, random_word());
    descs.push_back(desc);
    desc_by_addr[desc.addr] = id;
    pending[channel].push_back(id);
    return id;
  endfunction

  // CREATION REQUESTS
  // Test code asks for descriptors and pages through this queue, which gives the heavy functions a single call
  // site; the request is served in the same time step.
  typedef struct {
    bit preload;
    int channel;
    int opcode;
    int ce;
    logic [23:0] row;
    bit irq;
  } job_t;
  job_t jobs [$];
  int jobs_asked = 0;
  int jobs_done = 0;
  int job_result [int];

  task automatic add(input int channel, input int opcode, input int ce, input logic [23:0] row, input bit irq,
                     output int id);
    job_t job;
    int ticket;
    job.preload = 1'b0;
    job.channel = channel;
    job.opcode = opcode;
    job.ce = ce;
    job.row = row;
    job.irq = irq;
    ticket = jobs_asked++;
    jobs.push_back(job);
    wait (jobs_done > ticket);
    id = job_result[ticket];
  endtask

  task automatic preload(input int channel, input int ce, input logic [23:0] row);
    job_t job;
    int ticket;
    job.preload = 1'b1;
    job.channel = channel;
    job.opcode = OPCODE_READ;
    job.ce = ce;
    job.row = row;
    job.irq = 1'b0;
    ticket = jobs_asked++;
    jobs.push_back(job);
    wait (jobs_done > ticket);
  endtask

  initial begin
    job_t job;
    forever begin
      wait (jobs.size() != 0);
      job = jobs.pop_front();
      if (job.preload) job_result[jobs_done] = preload_page(job.channel, job.ce, job.row);
      else job_result[jobs_done] = new_descriptor(job.channel, job.opcode, job.ce, job.row, job.irq);
      jobs_done++;
    end
  end

  // Links the pending descriptors behind the list and registers their memory.
  function automatic int hand_over(int channel);
    int count;
    int id;
    count = pending[channel].size();
    for (int index = 0; index < count; index++) begin
      id = pending[channel][index];
      if (last_id[channel] >= 0) begin
        logic [63:0] link;
        link = jihlava_nfc_tb.memory.peek_word(descs[last_id[channel]].addr);
        jihlava_nfc_tb.memory.poke_word(descs[last_id[channel]].addr, {descs[id].addr[63:5], link[4:0]});
      end
      last_id[channel] = id;
      void'(jihlava_nfc_tb.memory.add_region(descs[id].addr, 64'd32, REGION_DESC, channel, id));
      if (descs[id].opcode == OPCODE_PROGRAM)
        void'(jihlava_nfc_tb.memory.add_region(descs[id].host, 64'(PAGE_USER_BYTES), REGION_SOURCE, channel, id));
      if (descs[id].opcode == OPCODE_READ)
        void'(jihlava_nfc_tb.memory.add_region(descs[id].host, 64'(PAGE_USER_BYTES), REGION_DEST, channel, id));
      if (halted[channel]) descs[id].may_skip = 1'b1;
      list[channel].push_back(id);
    end
    pending[channel].delete();
    return count;
  endfunction

  // Links the first pending descriptor behind the list in memory without announcing it.
  function automatic void prelink(int channel);
    logic [63:0] link;
    if (last_id[channel] < 0 || pending[channel].size() == 0) return;
    link = jihlava_nfc_tb.memory.peek_word(descs[last_id[channel]].addr);
    jihlava_nfc_tb.memory.poke_word(descs[last_id[channel]].addr, {descs[pending[channel][0]].addr[63:5], link[4:0]});
  endfunction

  // A new list: every descriptor of the old one must be resolved.
  function automatic void start_list(int channel, int base);
    for (int pos = record_pos[channel]; pos < list[channel].size(); pos++) begin
      if (!descs[list[channel][pos]].may_skip && !descs[list[channel][pos]].closed)
        fail($sformatf("channel %0d restarted with descriptor %h still owed a record", channel,
                       descs[list[channel][pos]].addr));
      descs[list[channel][pos]].closed = 1'b1;
    end
    record_pos[channel] = list[channel].size();
    exec_pos[channel] = list[channel].size();
    list_start[channel] = list[channel].size();
    last_id[channel] = -1;
    seq_base[channel] = base;
    seq_count[channel] = 0;
    halted[channel] = 1'b0;
  endfunction

  function automatic bit resolved(int id);
    return descs[id].records > 0 && !(descs[id].expect_second && descs[id].records < 2);
  endfunction

  function automatic bit channel_settled(int channel);
    for (int pos = record_pos[channel]; pos < list[channel].size(); pos++) begin
      if (!descs[list[channel][pos]].may_skip && !descs[list[channel][pos]].closed) return 1'b0;
    end
    for (int pos = 0; pos < list[channel].size(); pos++) begin
      if (descs[list[channel][pos]].expect_second && descs[list[channel][pos]].records == 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // EXPECTATIONS
  function automatic void inject_corrupt(int id, int codeword);
    descs[id].corrupt[codeword] = 1'b1;
    descs[id].crc_mask[codeword] = 1'b1;
    if (descs[id].code == CODE_OK) descs[id].code = CODE_CRC;
    jihlava_nfc_tb.codec.inject(user_word(descs[id].page, codeword, 0), 2);
  endfunction

  function automatic void inject_uncorrectable(int id, int codeword);
    descs[id].uncorr_mask[codeword] = 1'b1;
    descs[id].code = CODE_UNCORR;
    jihlava_nfc_tb.codec.inject(user_word(descs[id].page, codeword, 0), 1);
  endfunction

  function automatic void inject_write_error(int id, logic [1:0] resp, int offset);
    jihlava_nfc_tb.memory.add_injection(descs[id].host + 64'(offset), 64'd1, 1'b1, resp, 1);
    descs[id].expect_second = 1'b1;
  endfunction

  // The fetch of one half of the descriptor fails. The channel halts with CODE 5 and ERROR before anything rung
  // with it can run, so the halt is expected from here on.
  function automatic void inject_fetch_error(int id, int half, logic [1:0] resp);
    int channel;
    channel = descs[id].channel;
    jihlava_nfc_tb.memory.add_injection(descs[id].addr + 64'(16 * half), 64'd16, 1'b0, resp, 1);
    descs[id].fetch_error = 1'b1;
    halted[channel] = 1'b1;
    int_expected[channel][1] = 1'b1;
  endfunction

  function automatic void inject_read_error(int id);
    jihlava_nfc_tb.memory.add_injection(descs[id].host + 64'd3000, 64'd1, 1'b0, 2'b10, 1);
    descs[id].code = CODE_READ_ERR;
    descs[id].may_run = 1'b1;
  endfunction

  function automatic void expect_nand_fail(int id);
    descs[id].code = CODE_NAND_FAIL;
    case (descs[id].channel)
      0: jihlava_nfc_tb.phy0.fail_rows[{2'(descs[id].ce), descs[id].row}] = 1'b1;
      1: jihlava_nfc_tb.phy1.fail_rows[{2'(descs[id].ce), descs[id].row}] = 1'b1;
      2: jihlava_nfc_tb.phy2.fail_rows[{2'(descs[id].ce), descs[id].row}] = 1'b1;
      default: jihlava_nfc_tb.phy3.fail_rows[{2'(descs[id].ce), descs[id].row}] = 1'b1;
    endcase
  endfunction

  // Before a reset of rst_core_n or rst_q_n: descriptors without a record may end with CODE 6, and the list may
  // end at any of them. Before rst_h_n: they may end with no record at all.
  function automatic void expect_abort(int channel, bit no_record);
    int id;
    for (int pos = record_pos[channel]; pos < list[channel].size(); pos++) begin
      id = list[channel][pos];
      descs[id].may_skip = 1'b1;
      descs[id].may_run = 1'b1;
      if (!no_record) descs[id].alt_code = CODE_ABORT;
    end
    for (int index = 0; index < pending[channel].size(); index++) begin
      descs[pending[channel][index]].may_skip = 1'b1;
    end
  endfunction

  // After rst_h_n has taken effect no record of the old list may arrive.
  function automatic void close_channel(int channel);
    for (int pos = record_pos[channel]; pos < list[channel].size(); pos++) begin
      descs[list[channel][pos]].closed = 1'b1;
    end
    record_pos[channel] = list[channel].size();
    exec_pos[channel] = list[channel].size();
    int_expected[channel] = 2'b00;
    seq_base[channel] = 0;
    seq_count[channel] = 0;
    halted[channel] = 1'b0;
  endfunction

  // CALLBACKS FROM THE MODELS
  function automatic void record_address_seen(logic [63:0] addr, int channel);
    int id;
    realtime start;
    int edges;
    if (!desc_by_addr.exists(addr)) return;
    id = desc_by_addr[addr];
    if (descs[id].records > 0) return;
    descs[id].address_time = $realtime;
    if (reset_rules) reset_rules_at_address(id, channel);
    if (descs[id].bound_free && descs[id].opcode == OPCODE_READ) free_bound_at_address(id, channel);
    // A read that a reset may end with CODE 6 can have lost beats, but not open writes.
    if (descs[id].hold && descs[id].opcode == OPCODE_READ) begin
      if (jihlava_nfc_tb.memory.writes_unanswered(id) != 0 ||
          (jihlava_nfc_tb.memory.bytes_written(id) < PAGE_USER_BYTES && descs[id].alt_code != CODE_ABORT))
        fail($sformatf("record address of %h issued with HOLD before every data write had its response", addr));
    end
    if (descs[id].bound && descs[id].opcode == OPCODE_READ) begin
      if (!jihlava_nfc_tb.codec.decode_done.exists(user_word(descs[id].page, CODEWORDS - 1, 0))) begin
        fail($sformatf("record address of %h issued before the codec returned the last codeword", addr));
      end else begin
        start = jihlava_nfc_tb.codec.decode_done[user_word(descs[id].page, CODEWORDS - 1, 0)];
        edges = int'(($realtime - start) / (2.0 * jihlava_nfc_tb.period_ns) + 0.49);
        bound_checked++;
        if (edges - 1 > bound_worst) bound_worst = edges - 1;
        if (edges - 1 > 5)
          fail($sformatf("record address of %h issued %0d clk_h cycles after the codec's last beat, over 5", addr,
                         edges - 1));
      end
    end
  endfunction

  // A first record waits for every data response of the earlier descriptors of its list, and for the CODE 4 record
  // of one whose data write failed.
  function automatic void reset_rules_at_address(int id, int channel);
    int earlier;
    if (jihlava_nfc_tb.abort_deep()) descs[id].window = 1'b1;
    for (int pos = list_start[channel]; pos < list[channel].size(); pos++) begin
      earlier = list[channel][pos];
      if (earlier == id) break;
      if (jihlava_nfc_tb.memory.writes_unanswered(earlier) != 0)
        fail($sformatf("record address of %h issued while %0d data writes of the earlier page read %h %s",
                       descs[id].addr, jihlava_nfc_tb.memory.writes_unanswered(earlier), descs[earlier].addr,
                       "wait for their responses"));
      if (descs[earlier].expect_second && descs[earlier].records == 1 &&
          jihlava_nfc_tb.memory.write_errors(earlier) > 0)
        fail($sformatf("record address of %h issued before the CODE 4 record of %h, whose data write %s", descs[id].addr,
                       descs[earlier].addr, "was answered with an error"));
    end
  endfunction

  // The bound applies where no other write address was valid and no earlier write of the channel was answered
  // after the codec's last beat.
  function automatic void free_bound_at_address(int id, int channel);
    logic [63:0] key;
    realtime start;
    int edges;
    int earlier;
    bit free;
    key = user_word(descs[id].page, CODEWORDS - 1, 0);
    if (!jihlava_nfc_tb.codec.decode_done.exists(key)) begin
      fail($sformatf("record address of %h issued before the codec returned the last codeword", descs[id].addr));
      return;
    end
    start = jihlava_nfc_tb.codec.decode_done[key];
    edges = int'(($realtime - start) / (2.0 * jihlava_nfc_tb.period_ns) + 0.49);
    free = jihlava_nfc_tb.memory.aw_valid_time <= start;
    for (int pos = list_start[channel]; pos < list[channel].size(); pos++) begin
      earlier = list[channel][pos];
      if (earlier == id) break;
      if (jihlava_nfc_tb.memory.last_response(earlier) > start) free = 1'b0;
    end
    if (!free) return;
    bound_checked++;
    if (edges - 1 > bound_worst) bound_worst = edges - 1;
    if (edges - 1 > 5)
      fail($sformatf("record address of %h issued %0d clk_h cycles after the codec's last beat, over 5, %s",
                     descs[id].addr, edges - 1, "with the write address channel free"));
  endfunction

  // A late record is one whose beat was already offered when rst_h_n took effect.
  function automatic void record_written(logic [63:0] addr, logic [127:0] data, int channel, bit late);
    int id;
    int code;
    int expected_pos;
    logic [15:0] seq;
    if (!desc_by_addr.exists(addr)) begin
      fail($sformatf("record at %h, which is no descriptor", addr));
      return;
    end
    id = desc_by_addr[addr];
    code = int'(data[7:4]);
    seq = data[31:16];
    if (descs[id].fetch_error) begin
      fail($sformatf("record (CODE %0d) for descriptor %h, whose fetch was answered with an error", code, addr));
      return;
    end
    if (late) begin
      if (descs[id].records != 0 || !data[15]) fail($sformatf("late record of %h is not its first", addr));
      descs[id].records = 1;
      descs[id].first_code = code;
      descs[id].record_time = $realtime;
      return;
    end
    if (descs[id].closed) begin
      fail($sformatf("record (CODE %0d) for descriptor %h after its list was reset or restarted", code, addr));
      return;
    end
    if (!data[15]) fail($sformatf("record of %h without DONE", addr));
    if (data[3:0] != 4'd0) fail($sformatf("record of %h has %h in bits 3:0, not zero", addr, data[3:0]));
    if (seq != 16'(seq_base[channel] + seq_count[channel]))
      fail($sformatf("record of %h has SEQ %0d, expected %0d", addr, seq, 16'(seq_base[channel] + seq_count[channel])));
    if (data[87:64] != descs[id].row) fail($sformatf("record of %h has ROW %h, expected %h", addr, data[87:64],
                                                     descs[id].row));
    if (data[127:96] != 32'd0) fail($sformatf("record of %h has %h at offset 0x1C", addr, data[127:96]));
    seq_count[channel]++;
    records[channel]++;

    // second record of a page read whose data write failed
    if (descs[id].records == 1) begin
      if (!descs[id].expect_second) fail($sformatf("second record for descriptor %h", addr));
      else if (code != CODE_WRITE_ERR) fail($sformatf("second record of %h has CODE %0d, expected 4", addr, code));
      descs[id].records++;
      int_expected[channel][1] = 1'b1;
      if (descs[id].irq) int_expected[channel][0] = 1'b1;
      halt(channel);
      return;
    end

    if (reset_rules && descs[id].window && code != CODE_ABORT)
      fail($sformatf("record of %h (opcode %0d) issued while rst_core_n or rst_q_n was in effect has CODE %0d, not 6",
                     addr, descs[id].opcode, code));
    expected_pos = record_pos[channel];
    if (expected_pos >= list[channel].size() || list[channel][expected_pos] != id) begin
      fail($sformatf("record of %h out of list order on channel %0d", addr, channel));
      return;
    end
    record_pos[channel]++;
    descs[id].records = 1;
    descs[id].first_code = code;
    descs[id].record_time = $realtime;
    // a data write error that arrives before the record is issued gives one record with CODE 4
    if (descs[id].expect_second && code == CODE_WRITE_ERR) begin
      descs[id].records = 2;
      int_expected[channel][1] = 1'b1;
      if (descs[id].irq) int_expected[channel][0] = 1'b1;
      halt(channel);
      return;
    end
    // under HOLD the record waits for every data response, so it carries the error itself
    if (descs[id].expect_second && descs[id].hold)
      fail($sformatf("record of %h under HOLD has CODE %0d although a data write of its page failed", addr, code));
    if (code != descs[id].code && code != descs[id].alt_code)
      fail($sformatf("record of %h (opcode %0d, row %h) has CODE %0d, expected %0d", addr, descs[id].opcode,
                     descs[id].row, code, descs[id].code));
    if (descs[id].opcode == OPCODE_READ && code == descs[id].code) begin
      if (data[39:32] != descs[id].crc_mask) fail($sformatf("record of %h has CRC_MASK %h, expected %h", addr,
                                                            data[39:32], descs[id].crc_mask));
      if (data[47:40] != descs[id].uncorr_mask) fail($sformatf("record of %h has UNCORR_MASK %h, expected %h", addr,
                                                               data[47:40], descs[id].uncorr_mask));
    end
    if (descs[id].irq) int_expected[channel][0] = 1'b1;
    if (code != CODE_OK) int_expected[channel][1] = 1'b1;
    check_effects(id, code);
    if (code != CODE_OK) halt(channel);
  endfunction

  function automatic void halt(int channel);
    halted[channel] = 1'b1;
    for (int pos = record_pos[channel]; pos < list[channel].size(); pos++) begin
      descs[list[channel][pos]].may_skip = 1'b1;
    end
  endfunction

  function automatic void check_effects(int id, int code);
    int channel;
    logic [63:0] expected;
    logic [63:0] actual;
    channel = descs[id].channel;
    if (code == descs[id].code && (code == CODE_OK || code == CODE_NAND_FAIL) && descs[id].opcode != 0 &&
        descs[id].opcode <= 3 && !descs[id].executed)
      fail($sformatf("record of %h with CODE %0d before its operation ended on the PHY", descs[id].addr, code));
    if (code == CODE_INVALID && descs[id].executed) fail($sformatf("descriptor %h with an invalid opcode ran",
                                                                 descs[id].addr));

    if (descs[id].opcode == OPCODE_READ && (code == CODE_OK || code == CODE_CRC || code == CODE_UNCORR)) begin
      if (jihlava_nfc_tb.memory.bytes_written(id) < PAGE_USER_BYTES)
        fail($sformatf("record of page read %h before all its data was written (%0d bytes)", descs[id].addr,
                       jihlava_nfc_tb.memory.bytes_written(id)));
      for (int index = 0; index < PAGE_USER_BYTES / 8; index++) begin
        expected = user_word(descs[id].page, index / USER_WORDS, index % USER_WORDS);
        if (descs[id].corrupt[index / USER_WORDS] && index % USER_WORDS == 5) expected[0] = ~expected[0];
        for (int lane = 0; lane < 8; lane++) actual[8*lane +: 8] = jihlava_nfc_tb.memory.peek_byte(descs[id].host +
                                                                                                  64'(index * 8 + lane));
        if (actual != expected) begin
          fail($sformatf("page read %h: host bytes %0d..%0d (codeword %0d) are %h, expected %h", descs[id].addr,
                         index * 8, index * 8 + 7, index / USER_WORDS, actual, expected));
          return;
        end
      end
    end

    if (descs[id].opcode == OPCODE_PROGRAM && code == CODE_OK) begin
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        codeword_image(descs[id].page, codeword);
        for (int index = 0; index < CW_WORDS; index++) begin
          expected = nand_word(descs[id].row, codeword, index);
          actual = nand_peek(channel, descs[id].ce, descs[id].row, codeword * CW_WORDS + index);
          if (actual != expected) begin
            fail($sformatf("page program %h: NAND word %0d of codeword %0d is %h, expected %h", descs[id].addr, index,
                           codeword, actual, expected));
            return;
          end
        end
      end
    end

    if (descs[id].opcode == OPCODE_ERASE && code == CODE_OK) begin
      if (nand_programmed(channel, descs[id].ce, descs[id].row))
        fail($sformatf("block erase %h left row %h programmed", descs[id].addr, descs[id].row));
    end
  endfunction

  // An operation ended on a PHY: it must be the next descriptor of the list that can run.
  function automatic void phy_op_done(int channel, int kind, int ce, logic [23:0] row, bit failed);
    int id;
    for (int pos = exec_pos[channel]; pos < list[channel].size(); pos++) begin
      id = list[channel][pos];
      if (descs[id].closed) continue;
      if (descs[id].opcode == kind && descs[id].ce == ce && descs[id].row == row && !descs[id].executed) begin
        if (descs[id].fetch_error)
          fail($sformatf("channel %0d ran descriptor %h, whose fetch was answered with an error", channel,
                         descs[id].addr));
        descs[id].executed = 1'b1;
        exec_pos[channel] = pos + 1;
        if (failed != (descs[id].code == CODE_NAND_FAIL) && !descs[id].may_run)
          fail($sformatf("operation of %h ended with FAIL %0d against the expectation", descs[id].addr, failed));
        return;
      end
      if (descs[id].opcode >= 1 && descs[id].opcode <= 3 && !descs[id].may_run && !descs[id].may_skip &&
          descs[id].alt_code < 0)
        break;
    end
    fail($sformatf("channel %0d ran opcode %0d on chip enable %0d row %h, which no descriptor asked for next", channel,
                   kind, ce, row));
  endfunction

  function automatic void phy_op_aborted(int channel, int kind, int ce, logic [23:0] row);
    if (!jihlava_nfc_tb.reset_recent()) fail($sformatf("PHY %0d dropped opcode %0d row %h without a reset", channel,
                                                       kind, row));
  endfunction

  // FINAL CHECK
  function automatic void final_check();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!channel_settled(channel)) fail($sformatf("channel %0d still owes records at the end", channel));
    end
  endfunction

endmodule
