set_units -time ps -capacitance fF
create_clock -name clk_core -period 1000 [get_ports {clk_core}]
set_input_delay 400 -clock [get_clocks {clk_core}] -reference_pin [get_pins {data_flop_0/CLK}] [get_ports {codec_rx_data[0]}]
set_input_delay 400 -clock [get_clocks {clk_core}] [get_ports {codec_rx_data[1]}]
set_output_delay 400 -clock [get_clocks {clk_core}] [get_ports {codec_tx_data[*] codec_flush}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {codec_rx_data[0]}]
