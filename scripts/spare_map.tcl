read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROLES
# Each used spare is known by the net that it drives.
set roles {
  eco1_irq_status_4        {IRQ_STATUS[4] register}
  eco1_irq_enable_4        {IRQ_ENABLE[4] register}
  eco1_status_clear_n      {W1C clear of bit 4, NAND of the IRQ_STATUS write strobe and write data bit 4}
  eco1_status_keep_n       {bit 4 kept unless cleared}
  eco1_vault_done_n        {VAULT_DONE report inverted}
  eco1_vault_truncated     {set term, VAULT_DONE report and not MANIFEST_COMPLETE}
  eco1_vault_truncated_n   {set term inverted}
  eco1_status_next         {next IRQ_STATUS[4], kept or set}
  eco1_irq_term            {IRQ_STATUS[4] and IRQ_ENABLE[4]}
  eco1_irq_any_n           {NOR of the old ctl_irq input and the new term}
  eco1_irq_next            {ctl_irq register input}
  eco1_enable_next         {next IRQ_ENABLE[4], load mux on the IRQ_ENABLE write select}
  eco1_read_status_n       {read select of IRQ_STATUS and bit 4}
  eco1_read_enable_n       {read select of IRQ_ENABLE and bit 4}
  eco1_read4_term          {read data bit 4 of either register}
  eco1_read4_product_n     {first product of the bit 4 read mux inverted}
  eco1_read4_product       {first product of the bit 4 read mux, cleared by the new term}
  eco1_read8_n             {read data bit 8 inverted}
  eco1_read8               {read data bit 8, cleared at the ID address}
  eco1_read9_product_n     {first product of the bit 9 read mux inverted}
  eco1_read9_product       {first product of the bit 9 read mux, cleared at the ID address}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# USED SPARES
# A spare is used once its output drives a net.
set rows {}
set used_groups [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_(inv|nand2|nor2|mux2|sdfrtp|sdfxtp)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  dict lappend groups $group $inst
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {![dict exists $roles [$net getName]]} {
    puts "FAIL [$inst getName] drives [$net getName], which is not a net of the change"
    exit 1
  }
  lassign [centre $inst] x y
  set farthest 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] px py
      set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
      lappend loads "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  dict incr used_groups $group
  set load_text [expr {[llength $loads] > 2 ? "[lindex $loads 0] and [expr {[llength $loads] - 1}] more" : [join $loads ", "]}]
  lappend rows [list [dict get $roles [$net getName]] [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] \
    $load_text [format %.0f [expr {$farthest / double($dbu)}]]]
}
if {[llength $rows] != [dict size $roles]} {
  puts "FAIL [llength $rows] spares drive nets of the change, which has [dict size $roles]"
  exit 1
}
set rows [lsort -index 1 $rows]

# TABLE
set titles {function "spare cell" master "pins driven" "farthest (um)"}
set widths [lmap title $titles {string length $title}]
foreach row $rows {
  for {set i 0} {$i < [llength $row]} {incr i} {
    lset widths $i [expr {max([lindex $widths $i], [string length [lindex $row $i]])}]
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {values widths} {
  return [string trimright [join [lmap value $values width $widths {format "%-${width}s" $value}] "  "]]
}
set left 0
foreach group [dict keys $groups] {
  incr left [llength [dict get $groups $group]]
}
set left [expr {$left - [llength $rows]}]
set summary "[llength $rows] spare cells used in [join [lsort [dict keys $used_groups]] { and }]; $left spare cells are left, besides the tie cells."
set lines [list ".. BEGIN SPARE MAP" "" \
  "Written by ``scripts/spare_map.tcl`` (``make spare-map``) from the database of $::env(MAP_RUN). $summary" \
  "" $rule [table_line $titles $widths] $rule]
foreach row $rows {
  lappend lines [table_line $row $widths]
}
lappend lines $rule "" ".. END SPARE MAP"

set file [open $::env(MAP_DOC)]
set text [read $file]
close $file
set begin [string first ".. BEGIN SPARE MAP" $text]
set end [string first ".. END SPARE MAP" $text]
if {$begin < 0 || $end < $begin} {
  puts "FAIL $::env(MAP_DOC) has no spare map markers"
  exit 1
}
set end [expr {$end + [string length ".. END SPARE MAP"]}]
set file [open $::env(MAP_DOC) w]
puts -nonewline $file [string replace $text $begin [expr {$end - 1}] [join $lines \n]]
close $file
puts "spare map: $summary"
