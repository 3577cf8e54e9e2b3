// AHB-Lite slave and register file of the four channels.
module ahb_regs #(
  parameter int OPQ_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // AHB-LITE SLAVE
  input  logic             ahb_hsel,
  input  logic [31:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,   // taken as a word access
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic [3:0]       irq,

  // CHANNEL CONTROL, to the descriptor engine
  output logic [3:0]       enable,
  output logic [3:0]       hold,
  output logic [3:0][63:5] head,
  output logic [3:0]       doorbell,    // one pulse per accepted DOORBELL write
  output logic [15:0]      doorbell_count,

  // CHANNEL STATE, from the descriptor engine
  input  logic [3:0]       active,
  input  logic [3:0]       halted,
  input  logic [3:0][3:0]  halt_code,
  input  logic [3:0][15:0] avail,
  input  logic [3:0][15:0] records,
  input  logic [3:0]       record_done,
  input  logic [3:0]       record_error,

  // NV-DDR3 WAITS, to the cycle generators
  output logic [3:0][31:0] timing
);

  localparam logic [31:0] ID_VALUE = 32'h4A4E_4643;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] TIMING_RESET = 32'h0404_0404;

  // channel register offsets, address bits 5:2
  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_HEAD_LO = 4'h2;
  localparam logic [3:0] REG_HEAD_HI = 4'h3;
  localparam logic [3:0] REG_DOORBELL = 4'h4;
  localparam logic [3:0] REG_COUNTS = 4'h5;
  localparam logic [3:0] REG_INT_STATUS = 4'h6;
  localparam logic [3:0] REG_INT_ENABLE = 4'h7;
  localparam logic [3:0] REG_TIMING = 4'h8;

  // NONSEQ and SEQ are served alike, and these inputs carry nothing that the
  // register file decodes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bus;
  assign unused_bus = ^{ahb_haddr[31:12], ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hburst, ahb_hprot};
  /* verilator lint_on UNUSEDSIGNAL */

  logic             transfer;
  logic             error_first;
  logic             read_wait;
  logic             write_phase;
  logic [11:2]      address;
  logic             channel_space;
  logic [1:0]       channel;
  logic [3:0]       offset;
  logic [3:0][1:0]  int_status;
  logic [3:0][1:0]  int_enable;
  logic [31:0]      read_value;

  // RESPONDER
  // The responder has no reset of its own. It follows only the bus and rst,
  // so it gives the two-cycle ERROR response during the whole reset.
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    error_first <= transfer && rst;
    read_wait <= transfer && !rst && !ahb_hwrite;
    write_phase <= transfer && !rst && ahb_hwrite;
    ahb_hreadyout <= !(transfer && (rst || !ahb_hwrite));
    ahb_hresp <= (transfer && rst) || error_first;
    if (transfer) begin
      address <= ahb_haddr[11:2];
    end
  end

  // ADDRESS DECODE
  assign channel_space = address[11:8] == 4'h1;
  assign channel = address[7:6];
  assign offset = address[5:2];

  // CHANNEL REGISTERS
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic write_here;

    assign write_here = write_phase && channel_space && channel == 2'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        enable[c] <= 1'b0;
        hold[c] <= 1'b0;
        head[c] <= '0;
        int_enable[c] <= '0;
        timing[c] <= TIMING_RESET;
      end else if (write_here) begin
        case (offset)
          REG_CONTROL: begin
            enable[c] <= ahb_hwdata[0];
            hold[c] <= ahb_hwdata[1];
          end
          REG_HEAD_LO: begin
            if (!enable[c]) begin
              head[c][31:5] <= ahb_hwdata[31:5];
            end
          end
          REG_HEAD_HI: begin
            if (!enable[c]) begin
              head[c][63:32] <= ahb_hwdata;
            end
          end
          REG_INT_ENABLE: int_enable[c] <= ahb_hwdata[1:0];
          REG_TIMING: timing[c] <= ahb_hwdata;
          default: ;
        endcase
      end
    end

    // A record event in the same cycle as a clearing write still sets its bit.
    always_ff @(posedge clk) begin
      if (rst) begin
        int_status[c] <= '0;
      end else if (write_here && offset == REG_INT_STATUS) begin
        int_status[c] <= (int_status[c] & ~ahb_hwdata[1:0]) | {record_error[c], record_done[c]};
      end else begin
        int_status[c] <= int_status[c] | {record_error[c], record_done[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        doorbell[c] <= 1'b0;
        irq[c] <= 1'b0;
      end else begin
        doorbell[c] <= write_here && offset == REG_DOORBELL && enable[c];
        irq[c] <= |(int_status[c] & int_enable[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      doorbell_count <= ahb_hwdata[15:0];
    end
  end

  // READ DATA
  logic [63:5] head_read;
  logic [31:0] timing_read;

  assign head_read = head[channel];
  assign timing_read = timing[channel];

  always_comb begin
    read_value = '0;
    if (channel_space) begin
      case (offset)
        REG_CONTROL: read_value = {30'd0, hold[channel], enable[channel]};
        REG_STATUS: read_value = {24'd0, halt_code[channel], 2'd0, halted[channel], active[channel]};
        REG_HEAD_LO: read_value = {head_read[31:5], 5'd0};
        REG_HEAD_HI: read_value = head_read[63:32];
        REG_COUNTS: read_value = {records[channel], avail[channel]};
        REG_INT_STATUS: read_value = {30'd0, int_status[channel]};
        REG_INT_ENABLE: read_value = {30'd0, int_enable[channel]};
        REG_TIMING: read_value = timing_read;
        default: read_value = '0;
      endcase
    end else if (address[11:8] == 4'h0) begin
      case (address[7:2])
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = VERSION_VALUE;
        6'h02: read_value = {16'd0, 8'd4, 8'(OPQ_DEPTH)};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
