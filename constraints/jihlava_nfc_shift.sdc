set_units -time ps -capacitance fF

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# clk_core still clocks the two divider flops, which the scan muxes leave out
# of every tree in this mode.
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode runs every tree from scan_clk through the clock muxes.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode holds the scan enable high, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN AND FUNCTIONAL PORTS (scan_clk)
set clock_scan [at_mean_arrival scan_clk]
set data_ports {scan_mode scan_en scan_in* clk_div_sync m_axi_* ahb_* codec_* phy*}
set scan_inputs [get_ports -filter "direction == input" $data_ports]
set_input_delay {*}$clock_scan -max 4000 $scan_inputs
set_input_delay {*}$clock_scan -min 0 $scan_inputs
set_output_delay {*}$clock_scan -max 4000 [all_outputs]
set_output_delay {*}$clock_scan -min 0 [all_outputs]

# RESETS
# The resets are given scan_clk at zero delay, which names a launch clock for
# the checks of the constraints.
set_input_delay -clock scan_clk 0 [get_ports {rst_core_n rst_h_n rst_q_n}]

# The resets are asynchronous at the port and reach only the reset
# synchronizers. The bound keeps each within one clk_core period of its pin,
# and there is no hold relation to any clock.
set resets [get_ports {rst_core_n rst_h_n rst_q_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets
