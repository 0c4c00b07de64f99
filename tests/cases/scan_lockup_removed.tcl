# Takes every lockup latch out of its chain, so that the launching register
# drives the next domain's first scan input straight, and lists the chains
# without the latches. The floorplan and scan check must refuse both.
set block [ord::get_db_block]
set edited [file join [file dirname $::env(CHECK_REPORT)] scan_chains_without_lockup.txt]
set input [open $::env(CHECK_CHAINS)]
set output [open $edited w]
set removed 0
foreach line [split [string trimright [read $input] \n] \n] {
  if {[regexp {^\s+lockup (\S+)$} $line -> name]} {
    set latch [$block findInst $name]
    set launched [[$latch findITerm D] getNet]
    set held [[$latch findITerm Q] getNet]
    foreach iterm [$held getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $launched
      }
    }
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $held
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output
if {$removed == 0} {
  error "no lockup latch in $::env(CHECK_CHAINS): the case needs a placement with a chain across domains"
}
puts "lockup latches taken out: $removed"
set ::env(CHECK_CHAINS) $edited
