# Every warning the constraint reader gives (an object that matches nothing,
# an exception that does nothing, a delay on the wrong kind of port) stops
# the stage, so that a stale constraint never drops out silently.
if {[info commands read_sdc_unchecked] eq ""} {
  rename read_sdc read_sdc_unchecked
  proc read_sdc {args} {
    utl::teeStringBegin
    set failed [catch {read_sdc_unchecked {*}$args} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      error $message
    }
    # A negative hold multiplier is warned of, and it is what puts the enable
    # latch's hold check on its launching edge (clocks_core.tcl).
    set warnings [lsearch -all -inline -not [regexp -all -inline -line {^\[WARNING [^\n]*} $text] {*STA-9740*}]
    if {$warnings ne ""} {
      utl::error FLW 941 "[llength $warnings] warnings while reading [lindex $args end]"
    }
  }
}
