# CLK_NAND
create_clock -name clk_nand -period $nand_period -waveform [list 0 [expr {$nand_period / 2.0}]] [get_ports clk_nand]
set_clock_uncertainty -setup $nand_setup_uncertainty [get_clocks clk_nand]
set_clock_uncertainty -hold 0.05 [get_clocks clk_nand]

# CONTROLLER
if {$sdc_mode eq "shift"} {
  # The functional term of the AND-OR is enabled through a latch, and the
  # timer passes no constant through a latch, so the case that cuts clk_nand
  # from the shift tree is set on the latch's output.
  set_case_analysis 0 [get_pins u_nand_clock.u_enable_latch.u_cell/Q]
} else {
  # Each copy of the AND-OR checks its latched enable against its functional
  # clock pin: set up before the rising edge and held past the falling one,
  # so that the enable changes only while the clock is low.
  # Synthesis reads these constraints before the wrappers are flattened,
  # where neither cell is found by name; once the latch is, so must the
  # AND-OR be.
  set selects [get_cells -quiet u_nand_clock.u_clock_select.u_cell*]
  if {[get_cells -quiet u_nand_clock.u_enable_latch.u_cell] ne "" && $selects eq ""} {
    error "no AND-OR copy of u_nand_clock found for its data checks"
  }
  foreach select $selects {
    set name [get_full_name $select]
    # The timer also infers a gating check on the enable, which the
    # multicycle paths below would move by a cycle; the data checks replace it.
    set_disable_inferred_clock_gating [get_pins $name/A2]
    set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/A2] -setup 0.0
    set_data_check -fall_from [get_pins $name/A1] -to [get_pins $name/A2] -hold 0.0
  }
  # A data check is timed on one edge by default, and its hold a cycle
  # early. The latch launches the enable on the falling edge, so its setup
  # goes to the next rising edge and its hold to that same falling edge.
  # The latch drives nothing but the copies' enables. The capture bench on
  # the routed netlist checks at every copy, with SDF at ss and ff, that the
  # enable changes only while the clock is low.
  set_multicycle_path 1 -setup -from [get_cells u_nand_clock.u_enable_latch.u_cell]
  set_multicycle_path -1 -hold -from [get_cells u_nand_clock.u_enable_latch.u_cell]
}
