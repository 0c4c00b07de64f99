# WIRE ESTIMATES
# Estimates follow the sign-off extraction rules of the slow corner; with
# the platform's layer values alone the routed tree came out 30 % slower
# than its estimate, and the taps were balanced on the wrong figures.
source $::env(WIRE_ESTIMATES)

# BALANCE
# The tree as built is kept for its stage table before any padding.
write_db $::env(RESULTS_DIR)/4_1_unbalanced.odb
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# The runs' repeaters were held on their spots while the cells around them
# were legalized. Released now, they move only off the taps they sit on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match clk_*_repeater_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port delays that count from the mean clock arrival take a reference pin
# once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RUN_SDC)
# The scan data paths are timed on the functional clocks as well, so that
# hold is repaired on them; below the clock controllers the shift clock uses
# the same trees.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# SCAN ORDER ON THE TREE
source [file join [file dirname [info script]] scan_reorder.tcl]

# FAR LOADS OF THE DFI OUTPUT REGISTERS
source [file join [file dirname [info script]] dfi_outputs.tcl]
isolate_dfi_output_loads

# SLEW AND LOAD ON THE BUILT TREE
# The gate copies hang on their originals' enable nets, up to a millimetre
# apart, which no repair has seen yet: one o31ai_1 drove four copies with
# 6.6 ns of slew, and setup repair then resized 9,700 cells over the whole
# block. Only the limits themselves are kept here, since the repair at
# global route applies the measured margins on better estimates: at the
# placement margins this step added 2,425 buffers.
estimate_parasitics -placement
set ::repair_classes {{inf 0 0}}
source [file join [file dirname [info script]] repair_classes.tcl]
repair_design_helper

# REPAIR
source $::env(SETUP_REPAIR)
repair_timing_helper {*}$::setup_repair_args
detailed_placement
check_placement -verbose

# REPORTS
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
