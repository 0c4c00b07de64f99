set top $::env(LEF_TOP)

# ABSTRACT ALONE
# A session of its own, with the technology only, so that the abstract is
# read as the top will read it.
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_FILE)

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $top]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  puts "lef_pins: no macro $top in $::env(LEF_FILE)"
  exit 1
}

# PINS AND OBSTRUCTIONS
# Database units throughout, one shape a line.
set out [open $::env(LEF_DUMP) w]
puts $out "size [$master getWidth] [$master getHeight] units [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      puts $out "pin [$mterm getName] [$mterm getSigType] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  puts $out "obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
