source [file join [file dirname [info script]] density.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]

# PLACEMENT
# Legal placement of cells and macros alike.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_faults.rpt

# SUPPLY
# Every supply pin on its net, and each net one connected grid.
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINTS
# Again after scan stitching, which adds the scan outputs as endpoints.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  utl::error FLW 962 "check_setup finds untimed endpoints, unclocked registers, loops or stray generated clocks"
}

# DENSITY PER REGION
report_region_densities $::env(REPORTS_DIR)/3_density.rpt
set density [open $::env(REPORTS_DIR)/3_density.rpt]
puts [read $density]
close $density

# SETUP AT THE SLOW CORNER
# The worst endpoint of each clock, then the worst paths in full.
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $::env(REPORTS_DIR)/3_timing_clocks.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_timing_paths.rpt
