source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives nothing"
}

# SWAP REGISTERS FOR SCAN REGISTERS
# Every register behind a clock mux takes its scan twin under the same name.
# The twin has two pins more, so the instance is made anew, joined pin by
# pin and put back into its placement group. Until the chains are stitched
# after global placement, the scan data pin takes the register's own
# output, so that it is a timed endpoint like any other.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    utl::error FLW 922 "[$inst getName] is a scan register before scan insertion"
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    continue
  }
  lassign [scan_clock_root $inst] port through_mux
  if {$port eq ""} {
    utl::error FLW 924 "the clock of [$inst getName] leads to no port"
  }
  if {!$through_mux} {
    lappend skipped [$inst getName]
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 923 "$name has pin $pin, which [$twin getName] lacks"
    }
    $iterm connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_q"]
  }
  [$inst findITerm SCD] connect [$output getNet]
  incr swapped
}

puts "scan insertion: $swapped registers swapped, [llength $skipped] left on the raw clock"
foreach name $skipped {
  puts "  not scanned: $name"
}
