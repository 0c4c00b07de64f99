set corner $::env(SDF_CORNER)

# LIBRARIES AND DATABASE
# One corner a session. The SRAM has a typical view only, which serves every corner.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SDF_SRAM_LIB)
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# DELAYS
# No constraints are read, so that no case analysis drops the arcs that shift
# or capture use; the ports see ideal transitions. The reset arcs, which the
# timer leaves out without constraints, are filled in for the file.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)

# ASYNCHRONOUS FIRST STAGES
# The first flop of every synchronizer samples a signal that has no timing
# relation to its clock. Its check on that input gets a zero limit, which
# never reports: setup and hold on D in a data synchronizer, recovery and
# removal on RESET_B in a reset synchronizer, whose D is tied high. Only the
# two synchronizer wrappers have a register named stage1, and every other
# check stays as written above.
set data_stages {}
set reset_stages {}
foreach cell [get_cells -quiet *.stage1$*] {
  set data_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {$data_pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict set reset_stages [get_full_name $cell] 1
  } else {
    dict set data_stages [get_full_name $cell] 1
  }
}

set sdf [open $::env(SDF_OUT)]
set lines [split [read $sdf] \n]
close $sdf
set instance ""
set zeroed 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*\(INSTANCE ([^)]*)\)} $line -> escaped_name]} {
    set instance [string map {\\ {}} $escaped_name]
  } elseif {([dict exists $data_stages $instance] && [regexp {^\s*\((SETUP|HOLD) \((pos|neg)edge D\)} $line])
      || ([dict exists $reset_stages $instance] && [regexp {^\s*\((RECOVERY|REMOVAL) \(posedge RESET_B\)} $line])} {
    regsub {\([^()]*\)\)\s*$} $line {(0::0))} line
    incr zeroed
  }
  lappend edited $line
}
set sdf [open $::env(SDF_OUT) w]
puts -nonewline $sdf [join $edited \n]
close $sdf
puts "synchronizer first stages: [dict size $data_stages] data, [dict size $reset_stages] reset, $zeroed checks at zero"
