// Types shared by the Jihlava-NFC units.
package nfc_pkg;

  localparam int CHANNELS = 4;
  localparam int TAG_W = 6;
  localparam int CW_BEATS = 256;        // NAND side, 64-bit beats
  localparam int USER_BEATS = 224;      // 1,792 bytes of user data
  localparam int USER_BYTES = 1792;
  localparam int PAGE_CODEWORDS = 8;

  // operation kinds, as the descriptor OPCODE
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_PROGRAM = 2'd2;
  localparam logic [1:0] OP_ERASE = 2'd3;

  // completion codes
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_NAND_FAIL = 4'd1;
  localparam logic [3:0] CODE_CRC = 4'd2;
  localparam logic [3:0] CODE_UNCORR = 4'd3;
  localparam logic [3:0] CODE_WRITE_ERR = 4'd4;
  localparam logic [3:0] CODE_READ_ERR = 4'd5;
  localparam logic [3:0] CODE_ABORT = 4'd6;
  localparam logic [3:0] CODE_INVALID = 4'd7;

  // PHY word kinds
  localparam logic [2:0] KIND_CMD = 3'd0;
  localparam logic [2:0] KIND_ADDR = 3'd1;
  localparam logic [2:0] KIND_DIN = 3'd2;
  localparam logic [2:0] KIND_DOUT = 3'd3;

  // one descriptor, decoded: descriptor engine to cycle generator
  typedef struct packed {
    logic [63:0] host;                  // page user data address
    logic [23:0] row;
    logic [1:0] ce;
    logic [1:0] kind;
    logic [TAG_W-1:0] tag;              // descriptor cache slot
  } op_t;

  // one codeword of an operation: cycle generator to page buffer and framer
  typedef struct packed {
    logic [63:0] host;                  // user data address of this codeword
    logic [23:0] row;
    logic [2:0] cw;
    logic to_nand;                      // 1 page program (host to NAND), 0 page read
    logic [TAG_W-1:0] tag;
  } cw_job_t;

  // host transfer of one codeword: framer to scatter-gather
  typedef struct packed {
    logic [63:0] host;                  // first user byte
    logic to_host;                      // 1 AXI writes (page read), 0 AXI reads (program)
    logic [1:0] channel;
    logic [TAG_W-1:0] tag;
    logic last;                         // last codeword of the page
  } host_job_t;

  // end of an operation: cycle generator or framer to descriptor engine
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [3:0] code;
    logic [7:0] crc_mask;
    logic [7:0] uncorr_mask;
  } done_t;

endpackage
