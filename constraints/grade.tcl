# SPEED GRADE
# Grade 2 runs the flash channels at the next NV-DDR2 timing mode and keeps
# every other clock. A configuration picks it by setting speed_grade ahead of
# the mode's constraints, and the layout flow by SPEED_GRADE in the
# environment of its sessions.
if {![info exists speed_grade]} {
  if {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
  } else {
    set speed_grade 1
  }
}

# The channel streams take 40% of the clk_nand period and its setup
# uncertainty is 3%. Crossings are bounded by the shorter of the clk_core and
# clk_nand periods.
switch -- $speed_grade {
  1 {
    set nand_period 10.0
    set nand_setup_uncertainty 0.3
    set channel_budget 4.0
    set crossing_bound 10.0
  }
  2 {
    set nand_period 7.5
    set nand_setup_uncertainty 0.225
    set channel_budget 3.0
    set crossing_bound 7.5
  }
  default {
    error "unknown speed grade $speed_grade"
  }
}
