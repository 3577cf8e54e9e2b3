`timescale 1ns/1ps

module host_memory
  import jihlava_tb_pkg::*;
(
  input  logic         clk,
  input  logic         fabric_reset,      // the fabric side is reset with all three block resets
  input  logic         rst_h_n,

  input  logic [2:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [2:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [2:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // SETTINGS
  int latency_cycles = 50;              // clk_h cycles from address to first R beat or to B
  int read_latency = -1;                // clk_h cycles from AR to the first R beat, latency_cycles if negative
  int read_spread = 0;                  // up to this many clk_h cycles more on each read, at random
  int write_latency = -1;               // clk_h cycles from the last W beat to B, latency_cycles if negative
  bit reorder = 1'b1;                   // serve the IDs in random order
  bit interleave = 1'b0;                // interleave R beats of different IDs
  int stall_percent = 0;                // random low cycles of awready, wready and arready
  bit hold_w = 1'b0;                    // wready low
  bit hold_aw = 1'b0;                   // awready low
  bit hold_w_on_record = 1'b0;          // set hold_w when the next record address is taken
  bit hold_b = 1'b0;                    // no B response
  bit hold_b_armed = 1'b0;              // set hold_b when the response of the burst holding hold_b_at is next
  logic [63:0] hold_b_at = '0;

  // STORAGE
  logic [127:0] lines [logic [59:0]];

  typedef struct {
    logic [63:0] base;
    logic [63:0] size;
    int kind;
    int channel;
    int owner;
    int bursts;
    int responses;
    int bytes_written;
    int fetches;
    int errors;                         // error responses given
    realtime last_response;
  } region_t;
  region_t regions [$];

  typedef struct {
    logic [63:0] addr;
    int length;
    logic [2:0] id;
    longint ready_cycle;
    int sent;
    logic [1:0] resp;
    int serial;
    bit stale;
  } read_burst_t;
  read_burst_t reads [$];
  logic [127:0] snapshot [int];

  typedef struct {
    logic [63:0] addr;
    int length;
    int received;
    logic [1:0] resp;
    bit flushed;
    longint flushed_from;               // beats from this serial on must carry no strobe
    bit record;
    int region;
  } write_burst_t;
  write_burst_t writes [$];

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
    bit last;
    longint serial;
  } beat_t;
  beat_t early_beats [$];
  longint beats_taken = 0;
  longint presented_serial = -1;        // the beat on the W channel when the reset took effect

  typedef struct {
    logic [2:0] id;
    logic [1:0] resp;
    longint ready_cycle;
    int region;
    logic [63:0] first;
    logic [63:0] after;
  } response_t;
  response_t responses [$];

  typedef struct {
    logic [63:0] base;
    logic [63:0] size;
    bit write;
    logic [1:0] resp;
    int count;
  } injection_t;
  injection_t injections [$];

  longint cycle = 0;
  int serial_count = 0;
  int current_serial = -1;
  int fetch_count [CHANNELS] = '{default: 0};
  logic [63:0] last_fetch_addr [CHANNELS];
  int read_bursts = 0;
  int write_bursts = 0;
  int error_responses = 0;
  realtime error_response_time = 0.0;   // last B handshake with an error
  int data_beats = 0;
  realtime aw_valid_time = -1.0;        // last edge with AWVALID high, set after the record checks of the edge

  // reset state of the clk_h domain as seen at the port
  int reset_edges = 0;
  bit reset_effect = 1'b0;
  int flushed_open = 0;
  int stale_reads = 0;
  int zero_strobe_beats = 0;

  // payload of the previous edge, for the stability rules
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  bit ar_held = 1'b0;
  logic [79:0] aw_last;
  logic [144:0] w_last;
  logic [79:0] ar_last;

  // OUTPUT DRIVE
  // Outputs change a quarter of a clk_core period after the edge, so that no flop of the block, however deep its
  // clock tree, samples them at the edge where they change.
  logic awready_drive;
  logic wready_drive;
  logic arready_drive;
  logic bvalid_drive;
  logic [2:0] bid_drive;
  logic [1:0] bresp_drive;
  logic rvalid_drive;
  logic [2:0] rid_drive;
  logic [127:0] rdata_drive;
  logic [1:0] rresp_drive;
  logic rlast_drive;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) last_fetch_addr[channel] = '0;
    aw_last = '0;
    w_last = '0;
    ar_last = '0;
    awready_drive = awready;
    wready_drive = wready;
    arready_drive = arready;
    bvalid_drive = bvalid;
    bid_drive = bid;
    bresp_drive = bresp;
    rvalid_drive = rvalid;
    rid_drive = rid;
    rdata_drive = rdata;
    rresp_drive = rresp;
    rlast_drive = rlast;
  end

  function automatic void fail(string text);
    jihlava_nfc_tb.fail({"host memory: ", text});
  endfunction

  // BACKDOOR
  function automatic logic [127:0] peek_line(logic [63:0] addr);
    if (lines.exists(addr[63:4])) return lines[addr[63:4]];
    return {4{32'hA5C3_0F96}};
  endfunction

  function automatic void poke_line(logic [63:0] addr, logic [127:0] data);
    lines[addr[63:4]] = data;
  endfunction

  function automatic logic [7:0] peek_byte(logic [63:0] addr);
    logic [127:0] line;
    line = peek_line(addr);
    return line[8*addr[3:0] +: 8];
  endfunction

  function automatic void poke_byte(logic [63:0] addr, logic [7:0] data);
    logic [127:0] line;
    line = peek_line(addr);
    line[8*addr[3:0] +: 8] = data;
    lines[addr[63:4]] = line;
  endfunction

  function automatic logic [63:0] peek_word(logic [63:0] addr);
    logic [127:0] line;
    line = peek_line(addr);
    return addr[3] ? line[127:64] : line[63:0];
  endfunction

  function automatic void poke_word(logic [63:0] addr, logic [63:0] data);
    logic [127:0] line;
    line = peek_line(addr);
    if (addr[3]) line[127:64] = data;
    else line[63:0] = data;
    lines[addr[63:4]] = line;
  endfunction

  // REGIONS AND INJECTIONS
  function automatic int add_region(logic [63:0] base, logic [63:0] size, int kind, int channel, int owner);
    region_t region;
    region.base = base;
    region.size = size;
    region.kind = kind;
    region.channel = channel;
    region.owner = owner;
    region.bursts = 0;
    region.responses = 0;
    region.bytes_written = 0;
    region.fetches = 0;
    region.errors = 0;
    region.last_response = 0.0;
    regions.push_back(region);
    return regions.size() - 1;
  endfunction

  // Data regions are widened to whole lines, because read beats are whole.
  function automatic int find_region(logic [63:0] addr);
    logic [63:0] first;
    logic [63:0] after;
    for (int index = regions.size() - 1; index >= 0; index--) begin
      first = regions[index].base;
      after = regions[index].base + regions[index].size;
      if (regions[index].kind != REGION_DESC) begin
        first = {first[63:4], 4'd0};
        after = {after[63:4], 4'd0} + ((after[3:0] != 0) ? 64'd16 : 64'd0);
      end
      if (addr >= first && addr < after) return index;
    end
    return -1;
  endfunction

  function automatic int find_owner_region(int owner, int kind);
    for (int index = 0; index < regions.size(); index++) begin
      if (regions[index].owner == owner && regions[index].kind == kind) return index;
    end
    return -1;
  endfunction

  function automatic int writes_unanswered(int owner);
    int index;
    index = find_owner_region(owner, REGION_DEST);
    if (index < 0) return 0;
    return regions[index].bursts - regions[index].responses;
  endfunction

  function automatic int data_bursts(int owner);
    int index;
    index = find_owner_region(owner, REGION_DEST);
    if (index < 0) return 0;
    return regions[index].bursts;
  endfunction

  function automatic int bytes_written(int owner);
    int index;
    index = find_owner_region(owner, REGION_DEST);
    if (index < 0) return 0;
    return regions[index].bytes_written;
  endfunction

  function automatic int write_errors(int owner);
    int index;
    index = find_owner_region(owner, REGION_DEST);
    if (index < 0) return 0;
    return regions[index].errors;
  endfunction

  function automatic realtime last_response(int owner);
    int index;
    index = find_owner_region(owner, REGION_DEST);
    if (index < 0) return 0.0;
    return regions[index].last_response;
  endfunction

  function automatic int descriptor_fetches(int owner);
    int index;
    index = find_owner_region(owner, REGION_DESC);
    if (index < 0) return 0;
    return regions[index].fetches;
  endfunction

  // Error responses that wait in the B queue, given or not.
  function automatic int queued_errors();
    int count;
    count = 0;
    for (int index = 0; index < responses.size(); index++) begin
      if (responses[index].resp != 2'b00) count++;
    end
    return count;
  endfunction

  function automatic int open_reads(logic [2:0] id);
    int count;
    count = 0;
    for (int index = 0; index < reads.size(); index++) begin
      if (reads[index].id == id) count++;
    end
    return count;
  endfunction

  function automatic void add_injection(logic [63:0] base, logic [63:0] size, bit write, logic [1:0] resp, int count);
    injection_t injection;
    injection.base = base;
    injection.size = size;
    injection.write = write;
    injection.resp = resp;
    injection.count = count;
    injections.push_back(injection);
  endfunction

  function automatic logic [1:0] take_injection(logic [63:0] addr, int bytes, bit write);
    logic [1:0] resp;
    for (int index = 0; index < injections.size(); index++) begin
      if (injections[index].write == write && addr < injections[index].base + injections[index].size &&
          addr + 64'(bytes) > injections[index].base) begin
        resp = injections[index].resp;
        injections[index].count--;
        if (injections[index].count == 0) injections.delete(index);
        error_responses++;
        return resp;
      end
    end
    return 2'b00;
  endfunction

  function automatic int outstanding();
    return reads.size() + writes.size() + responses.size() + early_beats.size() + (rvalid ? 1 : 0) + (bvalid ? 1 : 0);
  endfunction

  function automatic void clear_channels();
    reads.delete();
    writes.delete();
    early_beats.delete();
    responses.delete();
    snapshot.delete();
    current_serial = -1;
    flushed_open = 0;
    stale_reads = 0;
  endfunction

  // BURST RULES
  function automatic void check_burst(string channel_name, logic [63:0] addr, logic [7:0] length, logic [2:0] size,
                                      logic [1:0] burst);
    if (size != 3'd4) fail($sformatf("%s size %0d, not 4", channel_name, size));
    if (burst != 2'd1) fail($sformatf("%s burst type %0d, not INCR", channel_name, burst));
    if (length > 8'd15) fail($sformatf("%s length %0d beats, over 16", channel_name, length + 1));
    if (addr[3:0] != 4'd0) fail($sformatf("%s address %h not 16-byte aligned", channel_name, addr));
    if (({52'd0, addr[11:0]} + 64'(length + 1) * 64'd16) > 64'h1000)
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KiB", channel_name, addr, length + 1));
  endfunction

  function automatic void accept_read();
    read_burst_t burst;
    int region;
    logic [63:0] last_addr;
    check_burst("AR", araddr, arlen, arsize, arburst);
    region = find_region(araddr);
    last_addr = araddr + 64'(arlen) * 64'd16;
    if (region < 0) begin
      fail($sformatf("read of %h (ARID %0d) outside every region that firmware handed over", araddr, arid));
    end else if (find_region(last_addr) != region) begin
      fail($sformatf("read burst %h..%h leaves its region", araddr, last_addr + 15));
    end else if (regions[region].kind == REGION_DESC) begin
      if (arid != 3'(4 + regions[region].channel))
        fail($sformatf("descriptor fetch at %h of channel %0d with ARID %0d", araddr, regions[region].channel, arid));
      fetch_count[regions[region].channel]++;
      regions[region].fetches++;
      last_fetch_addr[regions[region].channel] = araddr;
    end else if (regions[region].kind == REGION_SOURCE) begin
      if (arid != 3'd0) fail($sformatf("host data read at %h with ARID %0d", araddr, arid));
    end else begin
      fail($sformatf("read of %h inside a page read's destination", araddr));
    end
    burst.addr = araddr;
    burst.length = int'(arlen);
    burst.id = arid;
    burst.ready_cycle = cycle + longint'(read_latency < 0 ? latency_cycles : read_latency);
    if (read_spread > 0) burst.ready_cycle += longint'($urandom_range(0, read_spread));
    burst.sent = 0;
    burst.resp = take_injection(araddr, (int'(arlen) + 1) * 16, 1'b0);
    burst.serial = serial_count++;
    burst.stale = 1'b0;
    for (int beat = 0; beat <= int'(arlen); beat++) begin
      snapshot[burst.serial * 16 + beat] = peek_line(araddr + 64'(beat) * 64'd16);
    end
    reads.push_back(burst);
    read_bursts++;
  endfunction

  function automatic void accept_write();
    write_burst_t burst;
    int region;
    logic [63:0] last_addr;
    check_burst("AW", awaddr, awlen, awsize, awburst);
    if (awid != 3'd0) fail($sformatf("AWID %0d, not 0", awid));
    region = find_region(awaddr);
    last_addr = awaddr + 64'(awlen) * 64'd16;
    burst.record = 1'b0;
    if (region < 0) begin
      fail($sformatf("write of %h outside every region that firmware handed over", awaddr));
    end else if (regions[region].kind == REGION_DESC) begin
      if (awaddr != regions[region].base + 64'h10 || awlen != 8'd0)
        fail($sformatf("write to descriptor %h at %h of %0d beats, not its record", regions[region].base, awaddr,
                       awlen + 1));
      burst.record = 1'b1;
    end else if (regions[region].kind != REGION_DEST) begin
      fail($sformatf("write of %h inside a page program's source", awaddr));
    end else if (find_region(last_addr) != region) begin
      fail($sformatf("write burst %h..%h leaves its page", awaddr, last_addr + 15));
    end else begin
      regions[region].bursts++;
    end
    if (burst.record && hold_w_on_record) begin
      hold_w = 1'b1;
      hold_w_on_record = 1'b0;
    end
    burst.addr = awaddr;
    burst.length = int'(awlen);
    burst.received = 0;
    burst.resp = burst.record ? 2'b00 : take_injection(awaddr, (int'(awlen) + 1) * 16, 1'b1);
    burst.flushed = reset_effect;
    burst.flushed_from = reset_effect ? beats_taken + (presented_serial == beats_taken ? 1 : 0) :
                                        64'h7FFF_FFFF_FFFF_FFFF;
    burst.region = region;
    if (burst.flushed) flushed_open++;
    writes.push_back(burst);
    write_bursts++;
  endfunction

  // W beats may come before their address, as AXI4 allows; they wait here for it.
  function automatic void accept_beat();
    beat_t beat;
    beat.data = wdata;
    beat.strobe = wstrb;
    beat.last = wlast;
    beat.serial = beats_taken++;
    if (reset_effect && wstrb != 16'd0 && beat.serial != presented_serial)
      fail($sformatf("W beat with strobes %h while the clk_h domain is in reset", wstrb));
    early_beats.push_back(beat);
  endfunction

  function automatic void match_beats();
    while (early_beats.size() > 0 && writes.size() > 0) begin
      apply_beat(early_beats[0]);
      void'(early_beats.pop_front());
    end
  endfunction

  function automatic void apply_beat(beat_t entry);
    logic [63:0] addr;
    logic [127:0] line;
    logic [63:0] byte_addr;
    int beat;
    int region;
    response_t response;
    beat = writes[0].received;
    addr = writes[0].addr + 64'(beat) * 64'd16;
    region = writes[0].region;
    if (entry.last != (beat == writes[0].length))
      fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", entry.last, beat, writes[0].length + 1,
                     writes[0].addr));
    if (entry.serial >= writes[0].flushed_from && entry.strobe != 16'd0)
      fail($sformatf("W beat at %h with strobes %h in a burst open across the reset of the clk_h domain", addr,
                     entry.strobe));
    if (entry.strobe == 16'd0) zero_strobe_beats++;
    if (entry.strobe != 16'd0 && region >= 0) begin
      if (writes[0].record) begin
        if (entry.strobe != 16'hFFFF) fail($sformatf("completion record at %h with strobes %h", addr, entry.strobe));
        jihlava_nfc_tb.sb.record_written(regions[region].base, entry.data, regions[region].channel,
                                         writes[0].flushed);
      end else begin
        for (int lane = 0; lane < 16; lane++) begin
          byte_addr = addr + 64'(lane);
          if (entry.strobe[lane] && (byte_addr < regions[region].base || byte_addr >= regions[region].base +
                                                                                      regions[region].size))
            fail($sformatf("strobe on byte %h outside the page at %h", byte_addr, regions[region].base));
          if (entry.strobe[lane]) regions[region].bytes_written++;
        end
        data_beats++;
      end
    end
    line = peek_line(addr);
    for (int lane = 0; lane < 16; lane++) begin
      if (entry.strobe[lane]) line[8*lane +: 8] = entry.data[8*lane +: 8];
    end
    if (entry.strobe != 16'd0) lines[addr[63:4]] = line;
    writes[0].received++;
    if (beat == writes[0].length) begin
      response.id = 3'd0;
      response.resp = writes[0].resp;
      response.ready_cycle = cycle + longint'(write_latency < 0 ? latency_cycles : write_latency);
      response.region = writes[0].record ? -1 : region;
      response.first = writes[0].addr;
      response.after = writes[0].addr + 64'(writes[0].length + 1) * 64'd16;
      responses.push_back(response);
      if (writes[0].flushed) flushed_open--;
      writes.pop_front();
    end
  endfunction

  // R SELECTION
  function automatic int find_serial(int serial);
    for (int index = 0; index < reads.size(); index++) begin
      if (reads[index].serial == serial) return index;
    end
    return -1;
  endfunction

  function automatic int pick_read();
    int heads [$];
    bit [7:0] seen;
    int current;
    current = find_serial(current_serial);
    if (current >= 0 && !interleave) return current;
    seen = '0;
    for (int index = 0; index < reads.size(); index++) begin
      if (!seen[reads[index].id]) begin
        seen[reads[index].id] = 1'b1;
        if (reads[index].ready_cycle <= cycle) heads.push_back(index);
      end
    end
    if (heads.size() == 0) return -1;
    if (!reorder) return heads[0];
    return heads[$urandom_range(0, heads.size() - 1)];
  endfunction

  function automatic bit ready_draw();
    if (stall_percent == 0) return 1'b1;
    return $urandom_range(0, 99) >= stall_percent;
  endfunction

  // CLOCKED BEHAVIOR
  always @(posedge clk) begin
    int index;
    bit aw_new;
    bit ar_new;
    cycle <= cycle + 1;

    if (fabric_reset) begin
      clear_channels();
      awready_drive <= 1'b0;
      wready_drive <= 1'b0;
      arready_drive <= 1'b0;
      bvalid_drive <= 1'b0;
      rvalid_drive <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      reset_edges <= 0;
      reset_effect <= 1'b0;
    end else begin
      // Reset of the clk_h domain as the port must show it: from the fifth edge that samples rst_h_n low, after
      // three synchronizer cycles, the domain register and the port register.
      if (!rst_h_n) begin
        reset_edges <= reset_edges + 1;
        if (reset_edges + 1 >= 5 && !reset_effect) begin
          // A beat already offered keeps its payload, as AXI requires, so only the beats after it must be empty.
          reset_effect <= 1'b1;
          presented_serial = wvalid ? beats_taken : -1;
          for (int burst = 0; burst < writes.size(); burst++) begin
            if (!writes[burst].flushed) begin
              writes[burst].flushed = 1'b1;
              writes[burst].flushed_from = beats_taken + (wvalid ? 1 : 0);
              flushed_open++;
            end
          end
          for (int burst = 0; burst < reads.size(); burst++) begin
            if (!reads[burst].stale) begin
              reads[burst].stale = 1'b1;
              stale_reads++;
            end
          end
        end
      end else begin
        reset_edges <= 0;
        reset_effect <= 1'b0;
      end

      // stability of the master's channels
      if (aw_held && (!awvalid || aw_last != {awid, awaddr, awlen, awsize, awburst}))
        fail("AW payload or AWVALID changed before AWREADY");
      if (w_held && (!wvalid || w_last != {wdata, wstrb, wlast}))
        fail("W payload or WVALID changed before WREADY");
      if (ar_held && (!arvalid || ar_last != {arid, araddr, arlen, arsize, arburst}))
        fail("AR payload or ARVALID changed before ARREADY");
      aw_new = awvalid && !aw_held;
      ar_new = arvalid && !ar_held;
      aw_held <= awvalid && !awready;
      w_held <= wvalid && !wready;
      ar_held <= arvalid && !arready;
      aw_last <= {awid, awaddr, awlen, awsize, awburst};
      w_last <= {wdata, wstrb, wlast};
      ar_last <= {arid, araddr, arlen, arsize, arburst};

      if (reset_effect && aw_new) fail($sformatf("new write address %h while the clk_h domain is in reset", awaddr));
      if (reset_effect && ar_new) fail($sformatf("new read address %h while the clk_h domain is in reset", araddr));
      if (!reset_effect && (flushed_open > 0 || stale_reads > 0) && (aw_new || ar_new))
        fail("new address before every burst accepted before the reset had ended");

      // Under rst_core_n or rst_q_n alone every job is dropped, so once the port must show the reset only the
      // records of CODE 6 may still start.
      if (jihlava_nfc_tb.abort_deep() && ar_new)
        fail($sformatf("new read address %h (ARID %0d) while rst_core_n or rst_q_n is in effect", araddr, arid));
      if (jihlava_nfc_tb.abort_deep() && aw_new) begin
        index = find_region(awaddr);
        if (index < 0 || regions[index].kind != REGION_DESC)
          fail($sformatf("new data write address %h while rst_core_n or rst_q_n is in effect", awaddr));
      end

      if (aw_new) begin
        index = find_region(awaddr);
        if (index >= 0 && regions[index].kind == REGION_DESC && awaddr == regions[index].base + 64'h10)
          jihlava_nfc_tb.sb.record_address_seen(regions[index].base, regions[index].channel);
      end
      if (awvalid) aw_valid_time = $realtime;

      // address and data channels
      if (awvalid && awready) accept_write();
      if (wvalid && wready) accept_beat();
      match_beats();
      if (arvalid && arready) accept_read();
      awready_drive <= !hold_aw && ready_draw();
      wready_drive <= !hold_w && ready_draw();
      arready_drive <= ready_draw();

      // R channel
      if (rvalid && rready) begin
        index = find_serial(current_serial);
        reads[index].sent++;
        snapshot.delete(current_serial * 16 + reads[index].sent - 1);
        if (reads[index].sent > reads[index].length) begin
          if (reads[index].stale) stale_reads--;
          reads.delete(index);
          current_serial = -1;
        end
      end
      if (!rvalid || rready) begin
        index = pick_read();
        if (index >= 0) begin
          current_serial = reads[index].serial;
          rvalid_drive <= 1'b1;
          rid_drive <= reads[index].id;
          rdata_drive <= snapshot[reads[index].serial * 16 + reads[index].sent];
          rresp_drive <= reads[index].resp;
          rlast_drive <= reads[index].sent == reads[index].length;
        end else begin
          rvalid_drive <= 1'b0;
        end
      end

      // B channel, in order
      if (bvalid && bready) begin
        if (responses[0].region >= 0) begin
          regions[responses[0].region].responses++;
          regions[responses[0].region].last_response = $realtime;
          if (bresp != 2'b00) regions[responses[0].region].errors++;
        end
        if (bresp != 2'b00) error_response_time = $realtime;
        responses.pop_front();
      end
      if (!bvalid || bready) begin
        if (hold_b_armed && responses.size() > 0 && hold_b_at >= responses[0].first && hold_b_at < responses[0].after)
        begin
          hold_b = 1'b1;
          hold_b_armed = 1'b0;
        end
        if (responses.size() > 0 && responses[0].ready_cycle <= cycle && !hold_b) begin
          bvalid_drive <= 1'b1;
          bid_drive <= responses[0].id;
          bresp_drive <= responses[0].resp;
        end else begin
          bvalid_drive <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    #(jihlava_nfc_tb.drive_delay);
    awready = awready_drive;
    wready = wready_drive;
    arready = arready_drive;
    bvalid = bvalid_drive;
    bid = bid_drive;
    bresp = bresp_drive;
    rvalid = rvalid_drive;
    rid = rid_drive;
    rdata = rdata_drive;
    rresp = rresp_drive;
    rlast = rlast_drive;
  end

endmodule
