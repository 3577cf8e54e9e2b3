set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The divided clocks are defined on the scan mux output behind each divider
# flop, since the tree builder crashes on a generated clock at the flop output.
# The pins are found by the wrapper instance names of clock_reset.
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 2 \
  [get_pins *u_mux_h.u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]

create_generated_clock -name clk_q -source [get_ports clk_core] -divide_by 4 \
  [get_pins *u_mux_q.u_cell/Y]
set_clock_uncertainty -setup 120 [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks clk_q]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode selects clk_core and the divider outputs at every clock mux.
set_case_analysis 0 [get_ports scan_mode]

# The scan enable is held low in functional use. The flow leaves it free so
# that the shift paths get their hold repair in the same run.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
  # A free enable would have its setup to every scan flop timed at the core
  # period. It changes only in test, where the shift mode times it at scan_clk.
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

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

# CODEC STREAMS (clk_core)
set clock_core [at_mean_arrival clk_core]
set codec_inputs [get_ports -filter "direction == input" codec_*]
set codec_outputs [get_ports -filter "direction == output" codec_*]
set_input_delay {*}$clock_core -max 400 $codec_inputs
set_input_delay {*}$clock_core -min 0 $codec_inputs
set_output_delay {*}$clock_core -max 400 $codec_outputs
set_output_delay {*}$clock_core -min 0 $codec_outputs

# DIVIDER ALIGNMENT (clk_core)
set_input_delay {*}$clock_core -max 400 [get_ports clk_div_sync]
set_input_delay {*}$clock_core -min 0 [get_ports clk_div_sync]

# AXI4 MASTER, AHB-LITE SLAVE AND INTERRUPTS (clk_h)
set clock_half [at_mean_arrival clk_h]
set fabric_inputs [get_ports -filter "direction == input" {m_axi_* ahb_*}]
set fabric_outputs [get_ports -filter "direction == output" {m_axi_* ahb_* irq*}]
set_input_delay {*}$clock_half -max 1000 $fabric_inputs
set_input_delay {*}$clock_half -min 0 $fabric_inputs
set_output_delay {*}$clock_half -max 1000 $fabric_outputs
set_output_delay {*}$clock_half -min 0 $fabric_outputs

# PHY WORD PORTS (clk_q)
set clock_quarter [at_mean_arrival clk_q]
set phy_inputs [get_ports -filter "direction == input" phy*]
set phy_outputs [get_ports -filter "direction == output" phy*]
set_input_delay {*}$clock_quarter -max 1600 $phy_inputs
set_input_delay {*}$clock_quarter -min 0 $phy_inputs
set_output_delay {*}$clock_quarter -max 1600 $phy_outputs
set_output_delay {*}$clock_quarter -min 0 $phy_outputs

# TEST PORTS
# They are idle in functional use and are timed against clk_core at 40% of
# its period, so that every port keeps a bound. scan_clk ends at the clock
# muxes, which case analysis closes.
set test_inputs [get_ports {scan_clk scan_mode scan_en scan_in*}]
set_input_delay {*}$clock_core -max 400 $test_inputs
set_input_delay {*}$clock_core -min 0 $test_inputs
set_output_delay {*}$clock_core -max 400 [get_ports scan_out*]
set_output_delay {*}$clock_core -min 0 [get_ports scan_out*]

# RESETS
# Each reset is given the clock of its domain at zero delay, which names a
# launch clock for the checks of the constraints.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_h 0 [get_ports rst_h_n]
set_input_delay -clock clk_q 0 [get_ports rst_q_n]

# The resets are asynchronous at the port and reach only the reset
# synchronizers. The bound keeps each within one clk_core period of its pin,
# and there is no hold relation to any clock.
set resets [get_ports {rst_core_n rst_h_n rst_q_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets
