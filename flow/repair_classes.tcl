source [file join [file dirname [info script]] net_span.tcl]

# REPAIR BY NET CLASS
# The estimates miss the extracted slew and load by more on longer nets, and
# the repair takes one margin for the whole design, since
# set_max_transition accepts no nets. The flow's repair_design step is
# therefore replaced by one pass per class, longest nets first with the
# shorter ones held, each at its own margin. ::repair_classes holds
# {longest_um slew_margin cap_margin} per class, shortest first; the last
# class has no upper bound.
proc ::repair_design_helper {} {
  set block [ord::get_db_block]
  set classes $::repair_classes
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set span [net_span $net]
    for {set class 0} {$class < [llength $classes] - 1} {incr class} {
      if {$span < [lindex $classes $class 0]} {
        dict lappend held $class $net
        break
      }
    }
  }

  for {set class [expr {[llength $classes] - 1}]} {$class >= 0} {incr class -1} {
    set shorter {}
    for {set other 0} {$other < $class} {incr other} {
      if {[dict exists $held $other]} {
        lappend shorter {*}[dict get $held $other]
      }
    }
    lassign [lindex $classes $class] longest slew_margin cap_margin
    puts "repair of nets up to $longest um: slew margin $slew_margin %, load margin $cap_margin %, [llength $shorter] shorter nets held"
    foreach net $shorter {
      $net setDoNotTouch 1
    }
    repair_design -verbose -slew_margin $slew_margin -cap_margin $cap_margin
    foreach net $shorter {
      $net setDoNotTouch 0
    }
  }
}
