module jihlava_nfc (clk_core,
    codec_rx_data,
    codec_tx_data,
    codec_flush);
 input clk_core;
 input [1:0] codec_rx_data;
 output [1:0] codec_tx_data;
 output codec_flush;

 wire clk_buffered;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk_core),
    .Y(clk_buffered));
 DFFHQNx1_ASAP7_75t_R data_flop_0 (.CLK(clk_buffered),
    .D(codec_rx_data[0]),
    .QN(codec_tx_data[0]));
 DFFHQNx1_ASAP7_75t_R data_flop_1 (.CLK(clk_buffered),
    .D(codec_rx_data[1]),
    .QN(codec_tx_data[1]));
 BUFx2_ASAP7_75t_R flush_buffer (.A(codec_rx_data[0]),
    .Y(codec_flush));
endmodule
