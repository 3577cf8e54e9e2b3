// AXI4 master shared by descriptor fetches, host data and completion records.
module axi_master
  import nfc_pkg::*;
#(
  parameter int DATA_DEPTH = 8,         // data bursts between AW and B
  parameter int TRACK_DEPTH = 16,       // all write bursts between AW and B, power of two
  parameter int READ_AHEAD = 64         // host data read beats that the requester keeps open
) (
  input  logic                 clk,
  input  logic                 rst_h_port,
  input  logic                 rst_h,
  input  logic                 abort_h,
  input  logic                 reset_all_h,
  output logic                 drain_busy,
  output logic [3:0]           data_open,         // channel has a data burst waiting for its response

  // AXI4 MASTER
  output logic [2:0]           m_axi_awid,
  output logic [63:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [127:0]         m_axi_wdata,
  output logic [15:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [2:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  output logic [2:0]           m_axi_arid,
  output logic [63:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  input  logic [2:0]           m_axi_rid,
  input  logic [127:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,

  // DESCRIPTOR FETCHES, one beat per request
  input  logic [3:0]           fetch_valid,
  output logic [3:0]           fetch_ready,
  input  logic [3:0][63:4]     fetch_address,
  output logic                 descriptor_valid,  // never stalled
  output logic [1:0]           descriptor_channel,
  output logic [127:0]         descriptor_data,
  output logic                 descriptor_last,
  output logic                 descriptor_error,

  // COMPLETION RECORDS, one beat each
  input  logic                 record_aw_valid,
  output logic                 record_aw_ready,
  input  logic [63:4]          record_aw_address,
  input  logic [1:0]           record_aw_channel,
  input  logic                 record_w_valid,
  output logic                 record_w_ready,
  input  logic [127:0]         record_w_data,

  // HOST DATA READS
  input  logic                 data_ar_valid,
  output logic                 data_ar_ready,
  input  logic [63:4]          data_ar_address,
  input  logic [3:0]           data_ar_length,
  output logic                 data_r_valid,
  input  logic                 data_r_ready,
  output logic [127:0]         data_r_data,
  output logic                 data_r_error,

  // HOST DATA WRITES, W beats in the order of their bursts
  input  logic                 data_aw_valid,
  output logic                 data_aw_ready,
  input  logic [63:4]          data_aw_address,
  input  logic [3:0]           data_aw_length,
  input  logic [1:0]           data_aw_channel,
  input  logic [TAG_W-1:0]     data_aw_tag,
  input  logic                 data_aw_last,      // last burst of a page
  input  logic                 data_w_valid,
  output logic                 data_w_ready,
  input  logic [127:0]         data_w_data,
  input  logic [15:0]          data_w_strobe,

  // WRITE EVENTS, to the descriptor engine
  output logic                 page_issued,       // last burst of a page has its AW
  output logic [1:0]           page_issued_channel,
  output logic                 response_valid,
  output logic                 response_record,
  output logic [1:0]           response_channel,
  output logic [TAG_W-1:0]     response_tag,
  output logic                 response_last,
  output logic                 response_error
);

  localparam int TRACK_W = $clog2(TRACK_DEPTH);
  localparam int DATA_INDEX = 4;        // read index of ARID 0, descriptors use 0 to 3
  localparam int DATA_COUNT_W = $clog2(READ_AHEAD + 1);

  // Every write uses AWID 0, so B responses come back in AW order. SLVERR and
  // DECERR are taken alike.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{m_axi_bid, m_axi_bresp[0], m_axi_rresp[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  logic drain;
  logic quiet;

  // While draining, no new address is taken, and an address waiting in a skid
  // register is dropped because no beat of it has reached the port.
  assign drain = rst_h_port || rst_h;
  assign quiet = drain || abort_h;

  assign m_axi_awid = 3'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;

  // READ BURST COUNTS AND STALE READS
  // A read whose requester has dropped it on an abort is stale. Its R beats
  // are taken and dropped, and its ID gets no new address until it is empty.
  logic [4:0]       read_stale;
  logic [4:0]       read_blocked;
  logic [3:0][1:0]  descriptor_count;
  logic [DATA_COUNT_W-1:0] data_count;
  logic [3:0]       read_full;
  logic [4:0]       read_issue;
  logic [4:0]       read_finish;
  logic [4:0]       read_busy_next;
  logic             ar_port_stale;

  // AR ARBITRATION
  logic [4:0]   ar_request;
  logic [4:0]   ar_masked;
  logic [4:0]   ar_grant;
  logic [4:0]   ar_after;               // requesters after the last grant
  logic         ar_skid_free;
  logic         ar_in_fire;
  logic [2:0]   ar_in_id;
  logic [63:4]  ar_in_address;
  logic [3:0]   ar_in_length;
  logic [2:0]   ar_skid_id;
  logic [63:4]  ar_skid_address;
  logic [3:0]   ar_skid_length;
  logic         ar_port_free;

  for (genvar c = 0; c < 4; c++) begin : g_fetch_request
    assign read_full[c] = descriptor_count[c] == 2'd3;
    assign ar_request[c] = fetch_valid[c] && !quiet && !read_blocked[c] && !read_full[c];
  end

  // The requester keeps at most READ_AHEAD beats open, one read each at worst,
  // so the count has room for every open read and needs no full test.
  assign ar_request[DATA_INDEX] = data_ar_valid && !quiet && !read_blocked[DATA_INDEX];

  // Round robin, lowest index first after the last grant.
  assign ar_masked = ar_request & ar_after;

  always_comb begin
    if (ar_masked != '0) begin
      ar_grant = ar_masked & (~ar_masked + 5'd1);
    end else begin
      ar_grant = ar_request & (~ar_request + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      ar_after <= '0;
    end else if (ar_in_fire) begin
      ar_after <= ~((ar_grant << 1) - 5'd1);
    end
  end

  assign ar_in_fire = (ar_grant != '0) && ar_skid_free;
  assign fetch_ready = ar_grant[3:0] & {4{ar_skid_free}};
  assign data_ar_ready = ar_grant[DATA_INDEX] && ar_skid_free;

  always_comb begin
    ar_in_id = 3'd0;
    ar_in_address = data_ar_address;
    ar_in_length = data_ar_length;
    for (int c = 0; c < 4; c++) begin
      if (ar_grant[c]) begin
        ar_in_id = {1'b1, 2'(c)};
        ar_in_address = fetch_address[c];
        ar_in_length = 4'd0;
      end
    end
  end

  // AR PORT REGISTER AND SKID
  assign ar_port_free = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      m_axi_arvalid <= 1'b0;
      ar_skid_free <= 1'b1;
    end else if (ar_port_free) begin
      if (!ar_skid_free) begin
        m_axi_arvalid <= !quiet;
        ar_skid_free <= 1'b1;
      end else begin
        m_axi_arvalid <= ar_in_fire;
      end
    end else if (quiet) begin
      ar_skid_free <= 1'b1;
    end else if (ar_in_fire) begin
      ar_skid_free <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_port_free) begin
      if (!ar_skid_free) begin
        m_axi_arid <= ar_skid_id;
        m_axi_araddr <= {ar_skid_address, 4'd0};
        m_axi_arlen <= {4'd0, ar_skid_length};
      end else if (ar_in_fire) begin
        m_axi_arid <= ar_in_id;
        m_axi_araddr <= {ar_in_address, 4'd0};
        m_axi_arlen <= {4'd0, ar_in_length};
      end
    end else if (ar_in_fire) begin
      ar_skid_id <= ar_in_id;
      ar_skid_address <= ar_in_address;
      ar_skid_length <= ar_in_length;
    end
  end

  // An address on the port when an abort begins stays until it is taken, and
  // its burst is stale from then on.
  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      ar_port_stale <= 1'b0;
    end else if (ar_port_free) begin
      ar_port_stale <= 1'b0;
    end else if (quiet) begin
      ar_port_stale <= 1'b1;
    end
  end

  // R PORT REGISTER AND SKID
  logic         r_valid;
  logic [2:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         r_last;
  logic         r_skid_free;
  logic [2:0]   r_skid_id;
  logic [127:0] r_skid_data;
  logic         r_skid_error;
  logic         r_skid_last;
  logic         r_beat_in;
  logic         r_descriptor;
  logic         r_data_read;
  logic         r_drop;
  logic         r_take;
  logic [2:0]   r_index;

  assign m_axi_rready = r_skid_free;
  assign r_beat_in = m_axi_rvalid && r_skid_free;

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      r_valid <= 1'b0;
      r_skid_free <= 1'b1;
    end else if (!r_valid || r_take) begin
      if (!r_skid_free) begin
        r_skid_free <= 1'b1;
      end else begin
        r_valid <= r_beat_in;
      end
    end else if (r_beat_in) begin
      r_skid_free <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!r_valid || r_take) begin
      if (!r_skid_free) begin
        r_id <= r_skid_id;
        r_data <= r_skid_data;
        r_error <= r_skid_error;
        r_last <= r_skid_last;
      end else if (r_beat_in) begin
        r_id <= m_axi_rid;
        r_data <= m_axi_rdata;
        r_error <= m_axi_rresp[1];
        r_last <= m_axi_rlast;
      end
    end else if (r_beat_in) begin
      r_skid_id <= m_axi_rid;
      r_skid_data <= m_axi_rdata;
      r_skid_error <= m_axi_rresp[1];
      r_skid_last <= m_axi_rlast;
    end
  end

  // R ROUTING
  // IDs 1 to 3 are never issued, and their beats are dropped.
  assign r_descriptor = r_id[2];
  assign r_data_read = r_id == 3'd0;
  assign r_index = r_descriptor ? {1'b0, r_id[1:0]} : 3'(DATA_INDEX);
  assign r_drop = read_stale[r_index] || !(r_descriptor || r_data_read);
  assign r_take = r_valid && (r_drop || r_descriptor || data_r_ready);

  assign descriptor_valid = r_valid && r_descriptor && !r_drop;
  assign descriptor_channel = r_id[1:0];
  assign descriptor_data = r_data;
  assign descriptor_last = r_last;
  assign descriptor_error = r_error;
  assign data_r_valid = r_valid && r_data_read && !r_drop;
  assign data_r_data = r_data;
  assign data_r_error = r_error;

  // READ COUNTS
  for (genvar i = 0; i < 5; i++) begin : g_read_event
    logic [2:0] id;

    assign id = (i == DATA_INDEX) ? 3'd0 : {1'b1, 2'(i)};
    assign read_issue[i] = m_axi_arvalid && m_axi_arready && m_axi_arid == id;
    assign read_finish[i] = r_take && r_last && r_index == 3'(i) && (r_descriptor || r_data_read);
    assign read_blocked[i] = read_stale[i] || (m_axi_arvalid && ar_port_stale && m_axi_arid == id);
  end

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      descriptor_count <= '0;
      data_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        descriptor_count[c] <= descriptor_count[c] + 2'(read_issue[c]) - 2'(read_finish[c]);
      end
      data_count <= data_count + DATA_COUNT_W'(read_issue[DATA_INDEX]) - DATA_COUNT_W'(read_finish[DATA_INDEX]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_descriptor_busy
    assign read_busy_next[c] = (descriptor_count[c] + 2'(read_issue[c]) - 2'(read_finish[c])) != 2'd0;
  end
  assign read_busy_next[DATA_INDEX] = (data_count + DATA_COUNT_W'(read_issue[DATA_INDEX])
                                       - DATA_COUNT_W'(read_finish[DATA_INDEX])) != '0;

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      read_stale <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        read_stale[i] <= (read_stale[i] || quiet || (read_issue[i] && ar_port_stale)) && read_busy_next[i];
      end
    end
  end

  // WRITE TRACKING
  // One entry per write burst from its AW port register to its B response.
  // w_pointer gives the burst that the next W beat belongs to.
  logic [TRACK_DEPTH-1:0]               track_record;
  logic [TRACK_DEPTH-1:0]               track_stale;      // response dropped
  logic [TRACK_DEPTH-1:0]               track_fill;       // beats sent with WSTRB zero
  logic [TRACK_DEPTH-1:0][1:0]          track_channel;
  logic [TRACK_DEPTH-1:0][TAG_W-1:0]    track_tag;
  logic [TRACK_DEPTH-1:0]               track_last;
  logic [TRACK_DEPTH-1:0][3:0]          track_length;
  logic [TRACK_W:0]                     aw_pointer;
  logic [TRACK_W:0]                     w_pointer;
  logic [TRACK_W:0]                     b_pointer;
  logic                                 track_full;
  logic                                 track_push;
  logic                                 push_record;
  logic [1:0]                           push_channel;
  logic [TRACK_W:0]                     data_tracked;
  logic [3:0][TRACK_W:0]                channel_tracked;
  logic                                 b_valid;
  logic                                 b_error;
  logic [TRACK_W-1:0]                   b_index;

  // AW ARBITRATION
  // Records go first, so that a page read's record meets its bound.
  logic         record_request;
  logic         data_request;
  logic         aw_skid_free;
  logic         aw_in_fire;
  logic         aw_in_record;
  logic [63:4]  aw_in_address;
  logic [3:0]   aw_in_length;
  logic [1:0]   aw_in_channel;
  logic [TAG_W-1:0] aw_in_tag;
  logic         aw_in_last;
  logic         aw_skid_record;
  logic [63:4]  aw_skid_address;
  logic [3:0]   aw_skid_length;
  logic [1:0]   aw_skid_channel;
  logic [TAG_W-1:0] aw_skid_tag;
  logic         aw_skid_last;
  logic         aw_skid_drop;
  logic         aw_port_free;
  logic         aw_to_port;
  logic         aw_port_record;
  logic [1:0]   aw_port_channel;
  logic [TAG_W-1:0] aw_port_tag;
  logic         aw_port_last;

  // Data bursts take at most DATA_DEPTH entries. The rest cover the two
  // records that each channel can have open, so a record never waits for a
  // data response to get its address out.
  assign record_request = record_aw_valid && !drain;
  assign data_request = data_aw_valid && !quiet && data_tracked < (TRACK_W + 1)'(DATA_DEPTH);
  assign aw_in_fire = (record_request || data_request) && aw_skid_free;
  assign record_aw_ready = record_request && aw_skid_free;
  assign data_aw_ready = data_request && !record_request && aw_skid_free;

  assign aw_in_record = record_request;
  assign aw_in_address = record_request ? record_aw_address : data_aw_address;
  assign aw_in_length = record_request ? 4'd0 : data_aw_length;
  assign aw_in_channel = record_request ? record_aw_channel : data_aw_channel;
  assign aw_in_tag = data_aw_tag;
  assign aw_in_last = data_aw_last;

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      page_issued <= 1'b0;
    end else begin
      page_issued <= data_aw_ready && data_aw_valid && data_aw_last;
    end
    page_issued_channel <= data_aw_channel;
  end

  // AW PORT REGISTER AND SKID
  // The tracking entry is made when an address reaches the port register, so
  // W beats never lead their own address onto the port.
  assign aw_port_free = !m_axi_awvalid || m_axi_awready;
  assign aw_to_port = aw_port_free && !track_full;
  assign aw_skid_drop = !aw_skid_free && (drain || (abort_h && !aw_skid_record));
  assign track_push = aw_to_port && ((!aw_skid_free && !aw_skid_drop) || (aw_skid_free && aw_in_fire));
  assign push_record = aw_skid_free ? aw_in_record : aw_skid_record;
  assign push_channel = aw_skid_free ? aw_in_channel : aw_skid_channel;

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      m_axi_awvalid <= 1'b0;
      aw_skid_free <= 1'b1;
    end else begin
      if (aw_port_free) begin
        m_axi_awvalid <= track_push;
      end
      if (aw_skid_drop || (aw_to_port && !aw_skid_free)) begin
        aw_skid_free <= 1'b1;
      end else if (!aw_to_port && aw_in_fire) begin
        aw_skid_free <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_push) begin
      if (!aw_skid_free) begin
        m_axi_awaddr <= {aw_skid_address, 4'd0};
        m_axi_awlen <= {4'd0, aw_skid_length};
        aw_port_record <= aw_skid_record;
        aw_port_channel <= aw_skid_channel;
        aw_port_tag <= aw_skid_tag;
        aw_port_last <= aw_skid_last;
      end else begin
        m_axi_awaddr <= {aw_in_address, 4'd0};
        m_axi_awlen <= {4'd0, aw_in_length};
        aw_port_record <= aw_in_record;
        aw_port_channel <= aw_in_channel;
        aw_port_tag <= aw_in_tag;
        aw_port_last <= aw_in_last;
      end
    end
    if (!aw_to_port && aw_in_fire) begin
      aw_skid_record <= aw_in_record;
      aw_skid_address <= aw_in_address;
      aw_skid_length <= aw_in_length;
      aw_skid_channel <= aw_in_channel;
      aw_skid_tag <= aw_in_tag;
      aw_skid_last <= aw_in_last;
    end
  end

  // TRACKING ENTRIES
  // The entry is written one cycle after the push, from the port register,
  // which keeps the AW ready input off the entry data.
  logic              track_write;
  logic [TRACK_W-1:0] track_write_pointer;
  logic [TRACK_W:0]  filled_pointer;

  assign track_full = (aw_pointer - b_pointer) == (TRACK_W + 1)'(TRACK_DEPTH);

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      track_write <= 1'b0;
    end else begin
      track_write <= track_push;
    end
    track_write_pointer <= aw_pointer[TRACK_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      aw_pointer <= '0;
      filled_pointer <= '0;
    end else begin
      if (track_push) begin
        aw_pointer <= aw_pointer + 1'b1;
      end
      if (track_write) begin
        filled_pointer <= filled_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_write) begin
      track_record[track_write_pointer] <= aw_port_record;
      track_channel[track_write_pointer] <= aw_port_channel;
      track_tag[track_write_pointer] <= aw_port_tag;
      track_last[track_write_pointer] <= aw_port_last;
      track_length[track_write_pointer] <= m_axi_awlen[3:0];
    end
  end

  // On an abort the data sources drop their beats, so open data bursts are
  // finished with WSTRB zero. Their responses still count for the records of
  // their channel. A drain drops every response too.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      if (reset_all_h) begin
        track_stale[i] <= 1'b0;
        track_fill[i] <= 1'b0;
      end else if (track_write && track_write_pointer == TRACK_W'(i)) begin
        track_stale[i] <= drain;
        track_fill[i] <= drain || (abort_h && !aw_port_record);
      end else begin
        track_stale[i] <= track_stale[i] || drain;
        track_fill[i] <= track_fill[i] || drain || (abort_h && !track_record[i]);
      end
    end
  end

  // OPEN DATA BURSTS
  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      data_tracked <= '0;
      channel_tracked <= '0;
    end else begin
      data_tracked <= data_tracked + (TRACK_W + 1)'(track_push && !push_record)
                      - (TRACK_W + 1)'(b_valid && !track_record[b_index]);
      for (int c = 0; c < 4; c++) begin
        channel_tracked[c] <= channel_tracked[c] + (TRACK_W + 1)'(track_push && !push_record && push_channel == 2'(c))
                              - (TRACK_W + 1)'(b_valid && !track_record[b_index] && track_channel[b_index] == 2'(c));
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_data_open
    assign data_open[c] = channel_tracked[c] != '0;
  end

  // W SOURCE
  // A stale burst is finished here with WSTRB zero, beat by beat.
  logic [TRACK_W-1:0] w_index;
  logic               w_entry;
  logic               w_record;
  logic               w_stale;
  logic [3:0]         w_beat;
  logic               w_source_valid;
  logic               w_skid_free;
  logic               w_in_fire;
  logic [127:0]       w_in_data;
  logic [15:0]        w_in_strobe;
  logic               w_in_last;
  logic [127:0]       w_skid_data;
  logic [15:0]        w_skid_strobe;
  logic               w_skid_last;
  logic               w_skid_record;
  logic               w_port_free;

  assign w_index = w_pointer[TRACK_W-1:0];
  assign w_entry = w_pointer != filled_pointer;
  assign w_record = track_record[w_index];
  assign w_stale = track_fill[w_index];
  assign w_source_valid = w_entry && (w_stale || (w_record ? record_w_valid : data_w_valid));
  assign w_in_fire = w_source_valid && w_skid_free;
  assign record_w_ready = w_entry && !w_stale && w_record && w_skid_free;
  assign data_w_ready = w_entry && !w_stale && !w_record && w_skid_free;
  assign w_in_last = w_beat == track_length[w_index];

  always_comb begin
    if (w_stale) begin
      w_in_data = '0;
      w_in_strobe = '0;
    end else if (w_record) begin
      w_in_data = record_w_data;
      w_in_strobe = '1;
    end else begin
      w_in_data = data_w_data;
      w_in_strobe = data_w_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      w_beat <= '0;
      w_pointer <= '0;
    end else if (w_in_fire) begin
      if (w_in_last) begin
        w_beat <= '0;
        w_pointer <= w_pointer + 1'b1;
      end else begin
        w_beat <= w_beat + 1'b1;
      end
    end
  end

  // W PORT REGISTER AND SKID
  // A beat that waits in the skid when its burst turns stale loses its
  // strobes. The one on the port must stay as it is until it is taken.
  assign w_port_free = !m_axi_wvalid || m_axi_wready;

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      m_axi_wvalid <= 1'b0;
      w_skid_free <= 1'b1;
    end else if (w_port_free) begin
      if (!w_skid_free) begin
        w_skid_free <= 1'b1;
      end else begin
        m_axi_wvalid <= w_in_fire;
      end
    end else if (w_in_fire) begin
      w_skid_free <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      m_axi_wlast <= 1'b0;
    end else if (w_port_free) begin
      if (!w_skid_free) begin
        m_axi_wlast <= w_skid_last;
      end else if (w_in_fire) begin
        m_axi_wlast <= w_in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_port_free) begin
      if (!w_skid_free) begin
        m_axi_wdata <= w_skid_data;
        m_axi_wstrb <= w_skid_strobe;
      end else if (w_in_fire) begin
        m_axi_wdata <= w_in_data;
        m_axi_wstrb <= w_in_strobe;
      end
    end else if (w_in_fire) begin
      w_skid_data <= w_in_data;
      w_skid_strobe <= w_in_strobe;
      w_skid_last <= w_in_last;
      w_skid_record <= w_record;
    end else if (drain || (abort_h && !w_skid_record)) begin
      w_skid_strobe <= '0;
    end
  end

  // B PORT REGISTER AND ROUTING
  assign b_index = b_pointer[TRACK_W-1:0];

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      m_axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid <= m_axi_bvalid && m_axi_bready;
    end
    b_error <= m_axi_bresp[1];
  end

  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      b_pointer <= '0;
    end else if (b_valid) begin
      b_pointer <= b_pointer + 1'b1;
    end
  end

  assign response_valid = b_valid && !track_stale[b_index];
  assign response_record = track_record[b_index];
  assign response_channel = track_channel[b_index];
  assign response_tag = track_tag[b_index];
  assign response_last = track_last[b_index];
  assign response_error = b_error;

  // DRAIN
  always_ff @(posedge clk) begin
    if (reset_all_h) begin
      drain_busy <= 1'b1;
    end else begin
      drain_busy <= rst_h_port || m_axi_arvalid || (read_busy_next != '0) || (aw_pointer != b_pointer);
    end
  end

  // PROTOCOL CHECKS
  // Simulation may start from random state, so the checks wait for the first full reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= reset_seen || reset_all_h;

  data_count_bound: assert property (@(posedge clk) disable iff (!reset_seen) reset_all_h || data_count <= DATA_COUNT_W'(READ_AHEAD));
  record_never_waits: assert property (@(posedge clk) disable iff (!reset_seen) reset_all_h || !(track_full && record_aw_valid));
  b_in_order: assert property (@(posedge clk) disable iff (!reset_seen) reset_all_h || !b_valid || b_pointer != w_pointer);
  r_expected: assert property (@(posedge clk) disable iff (!reset_seen) reset_all_h || !(r_valid && r_descriptor) || descriptor_count[r_id[1:0]] != 2'd0);

endmodule
