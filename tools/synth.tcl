set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow cell library comes first and sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay as written, by name and polarity, so that sign-off's RTL
# checks and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
# The constraints may also source the sign-off helpers.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK CELLS
# The clock gate and clock mux wrappers place one kit cell each (u_cell).
# They are held as placed, also a gate whose enable turns out constant.
set_dont_touch [get_cells -hier *u_cell]

synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $::env(SYNTH_OUT)

# CELL SUMMARY
set counts [dict create logic 0 flops 0 clock_gates 0 macros 0]
set areas [dict create logic 0.0 flops 0.0 clock_gates 0.0 macros 0.0]
set usage [open $::env(SYNTH_REPORTS)/synth_cells.txt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  if {[regexp {sram} $cell]} {
    set kind macros
  } elseif {[regexp {__s?dl?clkp_} $cell]} {
    set kind clock_gates
  } elseif {[regexp {__s?e?df[a-z]+_} $cell]} {
    set kind flops
  } elseif {[regexp {__} $cell]} {
    set kind logic
  } else {
    continue
  }
  dict incr counts $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
close $usage
set summary [open $::env(SYNTH_REPORTS)/synth_summary.txt w]
foreach kind {logic flops clock_gates macros} {
  puts $summary [format "%-12s %7d cells %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary [format "%-12s %7d cells %12.1f um2" standard \
  [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts clock_gates]}] \
  [expr {[dict get $areas logic] + [dict get $areas flops] + [dict get $areas clock_gates]}]]
close $summary
