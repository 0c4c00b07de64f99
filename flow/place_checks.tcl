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
if {![check_setup -verbose -unconstrained_endpoints -loops -generated_clocks]} {
  utl::error FLW 962 "check_setup finds untimed endpoints, loops or stray generated clocks"
}

# The spare flops' clock pins are tied low, so they are the only unclocked
# registers allowed. Every line of the listing must be read.
sta::with_output_to_variable unclocked {
  check_setup -verbose -no_clock
}
set listed 0
set stray {}
foreach line [split $unclocked \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> listed]} {
    continue
  }
  if {[regexp {^\s+(spare_g\d+_\w+/CLK)$} $line -> pin]} {
    incr listed -1
    continue
  }
  if {[string trim $line] ne ""} {
    lappend stray [string trim $line]
  }
}
if {$listed != 0 || [llength $stray] > 0} {
  utl::error FLW 963 "unclocked registers other than the spare flops: [lrange $stray 0 4]"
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
