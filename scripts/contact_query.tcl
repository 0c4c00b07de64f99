set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/contact_query.tcl

read_db $::env(CONTACT_DB)
set block [ord::get_db_block]
set out $::env(CONTACT_OUT)

set start [clock seconds]
set table [cell_contact_table $block $::env(CONTACT_CELL_GDS) $out]
set faults [contact_faults $block $table]
set report [open $out/contact_faults.txt w]
foreach fault $faults {
  puts [contact_fault_line $fault]
  puts $report [contact_fault_line $fault]
}
close $report
puts "contact query: [expr {[clock seconds] - $start}] s on $::env(CONTACT_DB)"

if {[llength $faults] > 0} {
  utl::error FLW 968 "router contacts that break the deck's contact rules against a cell's own contact: [llength $faults]"
}
