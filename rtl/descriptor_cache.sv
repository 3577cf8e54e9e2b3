// Descriptor cache of one channel, 64 slots of one descriptor each.
module descriptor_cache (
  input  logic         clk,

  // FILL FROM THE AXI READ BEATS
  // A descriptor is fetched as its bytes 0x10 to 0x1F, then bytes 0x00 to 0x0F.
  input  logic         fill_control,    // beat of bytes 0x10 to 0x1F
  input  logic         fill_write,      // beat of bytes 0x00 to 0x0F, written with the first
  input  logic [127:0] fill_data,
  input  logic [5:0]   fill_slot,
  input  logic [63:5]  fill_address,    // the descriptor's own address

  // READ, data valid in the next cycle only
  input  logic         read,
  input  logic [5:0]   read_slot,
  output logic [255:0] read_data
);

  // Bits 31:9 of offset 0x10 are zero and bits 31:24 of offset 0x14 are above
  // ROW, so neither is stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fill;
  assign unused_fill = ^{fill_data[63:56], fill_data[31:9]};
  /* verilator lint_on UNUSEDSIGNAL */

  logic [8:0]   control;
  logic [23:0]  row;
  logic [255:0] word;

  always_ff @(posedge clk) begin
    if (fill_control) begin
      control <= fill_data[8:0];
      row <= fill_data[55:32];
    end
  end

  // NEXT is followed from the read beat itself and is not kept. Bytes 0x18 to
  // 0x1F take the descriptor's address for its record.
  assign word = {fill_address, 5'd0, 8'd0, row, 23'd0, control, fill_data[127:64], 64'd0};

  // A fill beat has no stall, so it takes the macro and the engine must not
  // read in that cycle.
  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (read || fill_write),
    .write      (fill_write),
    .address    (fill_write ? fill_slot : read_slot),
    .write_data (word),
    .read_data  (read_data)
  );

  read_collision: assert property (@(posedge clk) !(read && fill_write));

endmodule
