`timescale 1ns/1ps

module ahb_firmware
  import jihlava_tb_pkg::*;
(
  input  logic        clk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic [3:0]  irq
);

  bit check_waits = 1'b1;               // OKAY answers with the stated wait states
  logic [1:0] int_enable [CHANNELS] = '{default: 2'b00};
  bit hold [CHANNELS] = '{default: 1'b0};
  int transfers = 0;
  int error_answers = 0;

  // OUTPUT DRIVE
  // Outputs change a quarter of a clk_core period after the edge, so that no flop of the block, however deep its
  // clock tree, samples them at the edge where they change.
  logic hsel_drive;
  logic [31:0] haddr_drive;
  logic [1:0] htrans_drive;
  logic hwrite_drive;
  logic [2:0] hsize_drive;
  logic [2:0] hburst_drive;
  logic [3:0] hprot_drive;
  logic [31:0] hwdata_drive;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    hsel_drive = hsel;
    haddr_drive = haddr;
    htrans_drive = htrans;
    hwrite_drive = hwrite;
    hsize_drive = hsize;
    hburst_drive = hburst;
    hprot_drive = hprot;
    hwdata_drive = hwdata;
  end

  function automatic void fail(string text);
    jihlava_nfc_tb.fail({"firmware: ", text});
  endfunction

  // AHB-LITE TRANSFERS
  // Callers queue a request and wait for its answer. One process runs the bus, so the many call sites stay small
  // after Verilator inlines tasks that wait on time.
  typedef struct {
    bit write;
    bit raw;
    logic [31:0] addr;
    logic [31:0] wdata;
  } request_t;
  request_t requests [$];
  int requested = 0;
  int answered = 0;
  logic [31:0] answer_data [int];
  bit answer_error [int];

  task automatic transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int ticket;
    request_t request;
    request.write = write;
    request.raw = 1'b0;
    request.addr = addr;
    request.wdata = wdata;
    ticket = requested++;
    requests.push_back(request);
    wait (answered > ticket);
    rdata = answer_data[ticket];
    error = answer_error[ticket];
    answer_data.delete(ticket);
    answer_error.delete(ticket);
  endtask

  // A request is driven after the next rising edge and its address phase is sampled at the edge after that.
  initial begin
    request_t request;
    int waits;
    bit error_first;
    forever begin
      wait (requests.size() != 0);
      @(posedge clk);
      request = requests.pop_front();
      hsel_drive = 1'b1;
      htrans_drive = 2'b10;
      haddr_drive = request.addr;
      hwrite_drive = request.write;
      hsize_drive = 3'd2;
      hburst_drive = 3'd0;
      hprot_drive = 4'b0011;
      @(posedge clk);
      if (request.raw) begin
        hsel_drive = 1'b0;
        htrans_drive = 2'b00;
        repeat (8) @(posedge clk);
        answer_data[answered] = '0;
        answer_error[answered] = 1'b0;
        answered++;
        continue;
      end
      while (!hreadyout) @(posedge clk);
      hsel_drive = 1'b0;
      htrans_drive = 2'b00;
      hwrite_drive = 1'b0;
      hwdata_drive = request.write ? request.wdata : 32'd0;
      waits = 0;
      error_first = 1'b0;
      @(posedge clk);
      while (!hreadyout) begin
        if (hresp) error_first = 1'b1;
        else if (error_first) fail("HRESP fell inside an ERROR response");
        waits++;
        if (waits > 64) fail($sformatf("transfer at %h waited over 64 cycles", request.addr));
        @(posedge clk);
      end
      transfers++;
      if (hresp) begin
        error_answers++;
        if (!error_first || waits != 1) fail($sformatf("ERROR response at %h is not the two-cycle response",
                                                       request.addr));
      end else begin
        if (error_first) fail($sformatf("OKAY at %h after an ERROR cycle", request.addr));
        if (check_waits && request.write && waits != 0)
          fail($sformatf("write at %h with %0d wait states", request.addr, waits));
        if (check_waits && !request.write && waits != 1)
          fail($sformatf("read at %h with %0d wait states, not 1", request.addr, waits));
      end
      answer_data[answered] = hrdata;
      answer_error[answered] = hresp;
      answered++;
    end
  end

  // One NONSEQ read held for a single cycle, whatever the answer; used while the dividers are apart.
  task automatic raw_read(input logic [31:0] addr);
    int ticket;
    request_t request;
    request.write = 1'b0;
    request.raw = 1'b1;
    request.addr = addr;
    request.wdata = '0;
    ticket = requested++;
    requests.push_back(request);
    wait (answered > ticket);
  endtask

  task automatic write_reg(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, addr, data, unused, error);
    if (error) fail($sformatf("write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic read_reg(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    transfer(1'b0, addr, 32'd0, data, error);
    if (error) fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, addr,
                                                        data, value, mask));
  endtask

  // The first OKAY after a reset of the clk_h domain.
  task automatic wait_ready(input int limit);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < limit; attempt++) begin
      transfer(1'b0, REG_ID, 32'd0, data, error);
      if (!error) begin
        if (data != 32'h4A4E_4643) fail($sformatf("ID reads %h", data));
        return;
      end
      repeat (4) @(posedge clk);
    end
    fail($sformatf("AHB slave still answers ERROR after %0d attempts", limit));
  endtask

  // CHANNEL CONTROL
  // Channel commands are served one at a time by a single process, like the bus transfers.
  localparam int OP_TIMING = 0;
  localparam int OP_STOP = 1;
  localparam int OP_START = 2;
  localparam int OP_RING = 3;
  localparam int OP_QUIET = 4;
  localparam int OP_CLEAR = 5;

  typedef struct {
    int op;
    int channel;
    logic [31:0] value;
    bit option;
  } command_t;
  command_t commands [$];
  int commands_asked = 0;
  int commands_done = 0;

  task automatic command(input int op, input int channel, input logic [31:0] value, input bit option);
    command_t entry;
    int ticket;
    entry.op = op;
    entry.channel = channel;
    entry.value = value;
    entry.option = option;
    ticket = commands_asked++;
    commands.push_back(entry);
    wait (commands_done > ticket);
  endtask

  task automatic set_timing(input int channel, input logic [31:0] value);
    command(OP_TIMING, channel, value, 1'b0);
  endtask

  task automatic stop_channel(input int channel);
    command(OP_STOP, channel, 32'd0, 1'b0);
  endtask

  task automatic start_channel(input int channel, input logic [1:0] interrupts, input bit hold_option);
    command(OP_START, channel, {30'd0, interrupts}, hold_option);
  endtask

  task automatic ring(input int channel);
    command(OP_RING, channel, 32'd0, 1'b0);
  endtask

  task automatic check_quiet(input int channel);
    command(OP_QUIET, channel, 32'd0, 1'b0);
  endtask

  task automatic clear_interrupts(input int channel);
    command(OP_CLEAR, channel, 32'd0, 1'b0);
  endtask

  initial begin
    command_t entry;
    forever begin
      wait (commands.size() != 0);
      entry = commands.pop_front();
      case (entry.op)
        OP_TIMING: do_set_timing(entry.channel, entry.value);
        OP_STOP: do_stop_channel(entry.channel);
        OP_START: do_start_channel(entry.channel, entry.value[1:0], entry.option);
        OP_RING: do_ring(entry.channel);
        OP_QUIET: do_check_quiet(entry.channel);
        default: do_clear_interrupts(entry.channel);
      endcase
      commands_done++;
    end
  end

  task automatic do_set_timing(input int channel, input logic [31:0] value);
    write_reg(channel_register(channel, CH_TIMING), value);
    jihlava_nfc_tb.set_phy_timing(channel, value);
  endtask

  task automatic do_stop_channel(input int channel);
    logic [31:0] status;
    write_reg(channel_register(channel, CH_CONTROL), 32'd0);
    for (int attempt = 0; attempt < 1500; attempt++) begin
      read_reg(channel_register(channel, CH_STATUS), status);
      if (!status[0]) return;
      repeat (8) @(posedge clk);
    end
    fail($sformatf("channel %0d stays ACTIVE after ENABLE was cleared", channel));
  endtask

  task automatic do_start_channel(input int channel, input logic [1:0] interrupts, input bit hold_option);
    logic [63:0] head;
    logic [31:0] counts;
    do_stop_channel(channel);
    head = jihlava_nfc_tb.sb.head(channel);
    write_reg(channel_register(channel, CH_HEAD_LO), head[31:0]);
    write_reg(channel_register(channel, CH_HEAD_HI), head[63:32]);
    write_reg(channel_register(channel, CH_INT_ENABLE), {30'd0, interrupts});
    int_enable[channel] = interrupts;
    write_reg(channel_register(channel, CH_CONTROL), {30'd0, hold_option, 1'b1});
    hold[channel] = hold_option;
    read_reg(channel_register(channel, CH_COUNTS), counts);
    if (counts[15:0] != 16'd0) fail($sformatf("channel %0d AVAIL %0d after ENABLE", channel, counts[15:0]));
    jihlava_nfc_tb.sb.start_list(channel, int'(counts[31:16]));
  endtask

  // Hands the pending descriptors over and rings the doorbell with their number.
  task automatic do_ring(input int channel);
    int count;
    count = jihlava_nfc_tb.sb.hand_over(channel);
    for (int index = 0; index < jihlava_nfc_tb.sb.list[channel].size(); index++) begin
      if (index >= jihlava_nfc_tb.sb.list[channel].size() - count)
        jihlava_nfc_tb.sb.descs[jihlava_nfc_tb.sb.list[channel][index]].hold = hold[channel];
    end
    write_reg(channel_register(channel, CH_DOORBELL), 32'(count));
  endtask

  // Once a channel is quiet: counts, interrupt status and the irq line.
  task automatic do_check_quiet(input int channel);
    logic [31:0] counts;
    logic [31:0] status;
    logic [1:0] expected;
    repeat (jihlava_nfc_tb.memory.latency_cycles + 40) @(posedge clk);
    read_reg(channel_register(channel, CH_COUNTS), counts);
    if (counts[31:16] != 16'(jihlava_nfc_tb.sb.seq_base[channel] + jihlava_nfc_tb.sb.seq_count[channel]))
      fail($sformatf("channel %0d COUNTS shows %0d records, expected %0d", channel, counts[31:16],
                     16'(jihlava_nfc_tb.sb.seq_base[channel] + jihlava_nfc_tb.sb.seq_count[channel])));
    expected = jihlava_nfc_tb.sb.int_expected[channel];
    read_reg(channel_register(channel, CH_INT_STATUS), status);
    if (status[1:0] != expected) fail($sformatf("channel %0d INT_STATUS %b, expected %b", channel, status[1:0],
                                                expected));
    if (irq[channel] != |(status[1:0] & int_enable[channel]))
      fail($sformatf("irq[%0d] is %0d with INT_STATUS %b and INT_ENABLE %b", channel, irq[channel], status[1:0],
                     int_enable[channel]));
    read_reg(channel_register(channel, CH_STATUS), status);
    if (status[1] != jihlava_nfc_tb.sb.halted[channel])
      fail($sformatf("channel %0d STATUS.HALTED %0d, expected %0d", channel, status[1], jihlava_nfc_tb.sb.halted[channel]));
  endtask

  task automatic do_clear_interrupts(input int channel);
    write_reg(channel_register(channel, CH_INT_STATUS), 32'h3);
    jihlava_nfc_tb.sb.int_expected[channel] = 2'b00;
    repeat (4) @(posedge clk);
    if (irq[channel]) fail($sformatf("irq[%0d] still high after INT_STATUS was cleared", channel));
  endtask

  task automatic wait_settled(input int channel, input real limit_ns);
    realtime start;
    start = $realtime;
    while (!jihlava_nfc_tb.sb.channel_settled(channel)) begin
      if ($realtime - start > limit_ns) fail($sformatf("channel %0d made no progress for %0.0f ns", channel, limit_ns));
      @(posedge clk);
    end
  endtask

  // Waits for a record of a descriptor, to bound forward progress.
  task automatic wait_record(input int id, input real limit_ns);
    realtime start;
    start = $realtime;
    while (jihlava_nfc_tb.sb.descs[id].records == 0) begin
      if ($realtime - start > limit_ns) fail($sformatf("no record of descriptor %h within %0.0f ns",
                                                       jihlava_nfc_tb.sb.descs[id].addr, limit_ns));
      @(posedge clk);
    end
  endtask

  task automatic wait_irq(input int channel, input real limit_ns);
    realtime start;
    start = $realtime;
    while (!irq[channel]) begin
      if ($realtime - start > limit_ns) fail($sformatf("irq[%0d] did not rise within %0.0f ns", channel, limit_ns));
      @(posedge clk);
    end
  endtask

  always @(posedge clk) begin
    #(jihlava_nfc_tb.drive_delay);
    hsel = hsel_drive;
    haddr = haddr_drive;
    htrans = htrans_drive;
    hwrite = hwrite_drive;
    hsize = hsize_drive;
    hburst = hburst_drive;
    hprot = hprot_drive;
    hwdata = hwdata_drive;
  end

endmodule
