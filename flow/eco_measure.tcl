# LIBRARIES AND DATABASE
# One corner a session, so that no figure mixes two corners.
set corner $::env(ECO_CORNER)
set rc $::env(ECO_RC)
set out $::env(ECO_OUT)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(ECO_SRAM_LIB)
read_db $::env(ECO_DB)

# EXTRACTION
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $out/$corner.spef

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# Pins are taken as over their slew limit from 0.6 ns, a margin on the
# 0.75 ns limit for the wires that the round itself moves and for sign-off's
# extraction, which read up to 0.89 ns on long nets that this one put under
# 0.65 ns.
set_max_transition 0.6 [current_design]
set_propagated_clock [all_clocks]
read_spef $out/$corner.spef

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${corner}_hold.rpt
set setup [format %.3f [worst_slack -max]]
set hold [format %.3f [worst_slack -min]]

# The test pins are constant under the mode's case analysis, which hides
# the slew on their nets; sign-off judges those nets in every mode (0.89 ns
# on the test_mode net across the die in r14, unseen here).
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${corner}_electrical.rpt
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
set summary [open $out/${corner}_summary.txt w]
puts $summary "$corner slew $slew capacitance $capacitance fanout $fanout setup $setup hold $hold"
close $summary
puts "eco figures: $corner slew $slew capacitance $capacitance fanout $fanout setup $setup hold $hold"
