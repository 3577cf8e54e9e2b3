# For one instance of the block's timing models in a chip-level session. Set
# nfc_instance to the instance's name first. The chip's clocks are taken to
# be named as in the block: clk_core at the block's clk_core pin, and clk_h
# and clk_q from the chip's own dividers, edge-aligned with the block's.

# DIVIDED-CLOCK PORTS
# The models time every port against the clk_core pin, at the clk_core edge on
# which the block's divided clock rises. A port on clk_h or clk_q is therefore
# a multicycle of clk_core, 2 or 4 cycles for setup, with hold at the launch
# edge. The block launches and captures only on those edges, which the
# divider alignment holds to the chip's clk_h and clk_q. Inputs that the
# block does not use have no arcs and are left out.
set nfc_clock_pin [get_pins $nfc_instance/clk_core]
set nfc_divided_inputs {}
foreach pin [get_pins -filter "direction == input" \
    [list $nfc_instance/m_axi_* $nfc_instance/ahb_* $nfc_instance/phy*]] {
  if {[llength [get_timing_edges -from $nfc_clock_pin -to $pin]]} { lappend nfc_divided_inputs $pin }
}
foreach {clock cycles} {clk_h 2 clk_q 4} {
  set_multicycle_path -setup -end $cycles -from [get_clocks $clock] -to $nfc_divided_inputs
  set_multicycle_path -hold -end [expr {$cycles - 1}] -from [get_clocks $clock] -to $nfc_divided_inputs
  set_multicycle_path -setup -start $cycles -from $nfc_clock_pin -to [get_clocks $clock]
  set_multicycle_path -hold -start [expr {$cycles - 1}] -from $nfc_clock_pin -to [get_clocks $clock]
}

# DERATES
# The models' arcs already hold the block's 5% OCV, at each check's worst
# side and in a max and a min model, so the chip's own derates must not
# touch the instance.
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0 [get_cells $nfc_instance]
  set_timing_derate $side -cell_check 1.0 [get_cells $nfc_instance]
}
