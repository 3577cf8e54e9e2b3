// Width-converting FIFO between the host side on clk_h and the framer on clk_core.
module host_fifo #(
  parameter int WR_W = 128,
  parameter int RD_W = 64,
  parameter int DEPTH = 2               // entries of the wider side, power of two
) (
  input  logic            wr_clk,
  input  logic            wr_abort,
  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [WR_W-1:0] wr_data,

  input  logic            rd_clk,
  input  logic            rd_abort,
  output logic            rd_valid,
  input  logic            rd_ready,
  output logic [RD_W-1:0] rd_data
);

  localparam int WIDE = WR_W > RD_W ? WR_W : RD_W;
  localparam int NARROW = WR_W > RD_W ? RD_W : WR_W;
  localparam int PARTS = WIDE / NARROW;   // power of two
  localparam int PART_W = $clog2(PARTS);
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PTR_W = INDEX_W + 1;

  logic [PARTS-1:0][NARROW-1:0] store [DEPTH];   // part 0 is the earlier beat
  logic                         clear;

  // Both sides hold their pointers at zero while either abort is high, as in
  // the crossing FIFO. The narrow side counts parts and frees or fills a wide
  // entry only with its last part.
  assign clear = wr_abort | rd_abort;

  if (WR_W > RD_W) begin : g_narrow_read

    logic [PTR_W-1:0]        wr_ptr;
    logic [PTR_W+PART_W-1:0] rd_ptr;
    logic [PTR_W-1:0]        rd_word;
    logic [PART_W-1:0]       rd_part;

    assign {rd_word, rd_part} = rd_ptr;

    // WRITE SIDE
    assign wr_ready = !clear && (wr_ptr - rd_word) != PTR_W'(DEPTH);

    always_ff @(posedge wr_clk) begin
      if (clear) begin
        wr_ptr <= '0;
      end else if (wr_valid && wr_ready) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end

    always_ff @(posedge wr_clk) begin
      if (wr_valid && wr_ready) begin
        store[wr_ptr[INDEX_W-1:0]] <= wr_data;
      end
    end

    // READ SIDE
    assign rd_valid = !clear && wr_ptr != rd_word;
    assign rd_data = store[rd_word[INDEX_W-1:0]][rd_part];

    always_ff @(posedge rd_clk) begin
      if (clear) begin
        rd_ptr <= '0;
      end else if (rd_valid && rd_ready) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
    end

  end else begin : g_narrow_write

    logic [PTR_W+PART_W-1:0] wr_ptr;
    logic [PTR_W-1:0]        wr_word;
    logic [PART_W-1:0]       wr_part;
    logic [PTR_W-1:0]        rd_ptr;

    assign {wr_word, wr_part} = wr_ptr;

    // WRITE SIDE
    assign wr_ready = !clear && (wr_word - rd_ptr) != PTR_W'(DEPTH);

    always_ff @(posedge wr_clk) begin
      if (clear) begin
        wr_ptr <= '0;
      end else if (wr_valid && wr_ready) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end

    always_ff @(posedge wr_clk) begin
      if (wr_valid && wr_ready) begin
        store[wr_word[INDEX_W-1:0]][wr_part] <= wr_data;
      end
    end

    // READ SIDE
    assign rd_valid = !clear && wr_word != rd_ptr;
    assign rd_data = store[rd_ptr[INDEX_W-1:0]];

    always_ff @(posedge rd_clk) begin
      if (clear) begin
        rd_ptr <= '0;
      end else if (rd_valid && rd_ready) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
    end

  end

endmodule
