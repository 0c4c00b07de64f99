# LIBRARIES AND DATABASE
# One corner a session, so that no figure mixes two corners.
set corner $::env(ECO_CORNER)
set rc $::env(ECO_RC)
set out $::env(ECO_OUT)
set mode func
if {[info exists ::env(ECO_MEASURE_MODE)]} {
  set mode $::env(ECO_MEASURE_MODE)
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(ECO_SRAM_LIB)
read_db $::env(ECO_DB)

# EXTRACTION
# The functional session extracts, and a session of another mode reads its
# SPEF. Where ECO_EXTRACTOR names the open extractor, the layout goes to it
# as DEF, as sign-off's does: the layout tool's own extraction read 22 %
# less wire capacitance than sign-off's on a long FIFO pointer net and up
# to 32 % less on others, which hid a load and a slew over their limits
# (r60).
if {$mode eq "func"} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  if {[info exists ::env(ECO_EXTRACTOR)] && $::env(ECO_EXTRACTOR) ne ""} {
    write_def $out/$corner.def
    set ::env(EXTRACT_DEF) $out/$corner.def
    set ::env(EXTRACT_RULES) $rules
    set ::env(EXTRACT_SPEF) $out/$corner.spef
    exec {*}$::env(ECO_EXTRACTOR) -exit [file join [file dirname [file normalize [info script]]] open_extract.tcl] \
      > $out/${corner}_extract.log 2>@1
    file delete $out/$corner.def
  } else {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$corner.spef
  }
}

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# Pins are taken as over their slew limit from 1.2 ns, 80 % of it, a margin
# for the wires that the round itself moves.
set_max_transition 1.2 [current_design]
set_propagated_clock [all_clocks]
read_spef $out/$corner.spef

# SHIFT MODE
# The layout tool gives no slew to the buffers of scan wires in the
# functional mode, even with the test pins freed, and sign-off read up to
# 1.21 ns on such a chain that the functional session had passed. The scan
# wires are judged in shift mode.
proc electrical_report {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $name
  return [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

if {$mode ne "func"} {
  set figures "$corner $mode [electrical_report $out/${corner}_${mode}_electrical.rpt]"
} else {
  # REPORTS
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${corner}_hold.rpt
  set setup [format %.3f [worst_slack -max]]
  set hold [format %.3f [worst_slack -min]]

  # The test pins are constant under the mode's case analysis, which hides
  # the slew on their nets; sign-off judges those nets in every mode (0.89 ns
  # on the test_mode net across the die in r14, unseen here).
  unset_case_analysis [get_ports {test_mode scan_en}]
  set figures "$corner [electrical_report $out/${corner}_electrical.rpt] setup $setup hold $hold"
}
set summary [open $out/${corner}_[expr {$mode eq "func" ? "" : "${mode}_"}]summary.txt w]
puts $summary $figures
close $summary
puts "eco figures: $figures"
