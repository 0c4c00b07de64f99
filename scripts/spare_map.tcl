read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROLES
# Each used spare is known by the net that it drives.
set roles {
  eco1_status_read         {IRQ_STATUS read select, repeated beside its decoder}
  eco1_write_data_4        {write data bit 4, repeated beside its register}
  eco1_vault_truncated     {set term, VAULT_DONE report and not MANIFEST_COMPLETE}
  eco1_manifest_complete_n {MANIFEST_COMPLETE inverted}
  eco1_manifest_complete   {MANIFEST_COMPLETE repeated}
  eco1_irq_status_4        {IRQ_STATUS[4] register}
  eco1_irq_enable_4        {IRQ_ENABLE[4] register}
  eco1_status_clear_n      {W1C clear of bit 4, NAND of the IRQ_STATUS write strobe and write data bit 4}
  eco1_status_keep_n       {bit 4 kept unless cleared}
  eco1_vault_truncated_n   {set term inverted}
  eco1_status_next         {next IRQ_STATUS[4], kept or set}
  eco1_irq_status_4_n      {IRQ_STATUS[4] inverted}
  eco1_irq_status_4_copy   {IRQ_STATUS[4] repeated to the read group}
  eco1_irq_enable_4_n      {IRQ_ENABLE[4] inverted, to the interrupt group}
  eco1_irq_enable_4_copy   {IRQ_ENABLE[4] again}
  eco1_irq_term            {IRQ_STATUS[4] and IRQ_ENABLE[4]}
  eco1_irq_any_n           {NOR of the old ctl_irq input and the new term}
  eco1_irq_next            {ctl_irq register input}
  eco1_enable_next         {next IRQ_ENABLE[4], load mux on the IRQ_ENABLE write select}
  eco1_read_status_n       {IRQ_STATUS read and bit 4}
  eco1_read_enable_n       {IRQ_ENABLE read and bit 4}
  eco1_read4_term          {read data bit 4 of either register}
  eco1_read4_b1_n          {B1 of bit 4's first product or the term, inverted}
  eco1_read4_b1            {B1 of bit 4's first product or the term}
  eco1_read4_b2_n          {B2 of bit 4's first product or the term, inverted}
  eco1_read4_b2            {B2 of bit 4's first product or the term}
  eco1_read9_b1            {B1 of bit 9's first product or the ID select}
  eco1_read9_b2_n          {B2 of bit 9's first product or the ID select, inverted}
  eco1_read9_b2            {B2 of bit 9's first product or the ID select}
  tie                      {constant 0 in place of bit 8's ID select}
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
  set name [$inst getName]
  if {[regexp {^(spare_g\d+)_(inv|nand2|nor2|mux2|sdfrtp|sdfxtp|tie)(_\d+)?$} $name -> group kind]} {
    if {$kind ne "tie"} {
      dict lappend groups $group $inst
    }
  } elseif {[string match eco1_* $name]} {
    set group added
  } else {
    continue
  }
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
  set role_name [$net getName]
  # A tie cell counts as used where its net reaches a cell outside the spares.
  if {[string match *_tie_lo $role_name]} {
    set outside 0
    foreach iterm [$net getITerms] {
      if {![string match spare_g* [[$iterm getInst] getName]]} {
        set outside 1
      }
    }
    if {!$outside} {
      continue
    }
    set role_name tie
  }
  if {![dict exists $roles $role_name]} {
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
  lappend rows [list [dict get $roles $role_name] [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] \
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
set added_count [expr {[dict exists $used_groups added] ? [dict get $used_groups added] : 0}]
set spare_count [expr {[llength $rows] - $added_count}]
set spare_groups [lsort [lmap group [dict keys $used_groups] {expr {$group eq "added" ? [continue] : $group}}]]
set left [expr {$left + $added_count}]
set summary "$spare_count spare cells used in [join $spare_groups {, }], and $added_count cells added; $left spare cells are left, besides the tie cells."
set lines [list ".. BEGIN SPARE MAP" "" \
  "Written by ``scripts/spare_map.tcl`` (``make spare-map``) from the database of $::env(MAP_RUN). $summary" \
  "" $rule [table_line $titles $widths] $rule]
foreach row $rows {
  lappend lines [table_line $row $widths]
}
lappend lines $rule "" ".. END SPARE MAP"

# SPARES LEFT
# For the integration notes: what each group that the change touched keeps.
set left_rows {}
foreach group [lsort [dict keys $groups]] {
  set kinds [dict create]
  set touched 0
  foreach inst [dict get $groups $group] {
    set output_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_used 1
      }
    }
    if {$output_used} {
      set touched 1
    } else {
      regexp {__(\w+)_\d+$} [[$inst getMaster] getName] -> kind
      dict incr kinds $kind
    }
  }
  if {$touched} {
    lappend left_rows [list $group [join [lmap kind [lsort [dict keys $kinds]] {format "%d %s" [dict get $kinds $kind] $kind}] ", "]]
  }
}
set left_lines [list ".. BEGIN SPARES LEFT" "" \
  "Written by ``scripts/spare_map.tcl`` from the database of $::env(MAP_RUN). The groups that the change used keep" \
  "the cells below and their tie cell; every other group keeps its 14 cells." "" \
  "=========  ==================================================" \
  "group      cells left" \
  "=========  =================================================="]
foreach row $left_rows {
  lappend left_lines [format "%-9s  %s" {*}$row]
}
lappend left_lines "=========  ==================================================" "" ".. END SPARES LEFT"
set file [open $::env(MAP_NOTES)]
set notes [read $file]
close $file
set begin [string first ".. BEGIN SPARES LEFT" $notes]
set end [string first ".. END SPARES LEFT" $notes]
if {$begin < 0 || $end < $begin} {
  puts "FAIL $::env(MAP_NOTES) has no spares-left markers"
  exit 1
}
set file [open $::env(MAP_NOTES) w]
puts -nonewline $file [string replace $notes $begin [expr {$end + [string length ".. END SPARES LEFT"] - 1}] [join $left_lines \n]]
close $file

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
