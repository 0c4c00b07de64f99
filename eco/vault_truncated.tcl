read_db $::env(ECO1_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
# Instance names keep synthesis's escapes, so they are compared without
# them, and a register is known by its name up to the cell suffix.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] getType] ne "CORE"}]
}

# Combinational cells behind a net, back to registers and ports.
proc cone {net} {
  set cells [dict create]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || [sequential $source] || [dict exists $cells [$source getName]]} {
      continue
    }
    dict set cells [$source getName] $source
    lappend todo {*}[input_nets $source]
  }
  return [dict values $cells]
}

# In an and-or gate the pins of one product share their letter (A1, A2).
proc partners {iterm} {
  set pin [[$iterm getMTerm] getName]
  set nets {}
  foreach other [[$iterm getInst] getITerms] {
    set name [[$other getMTerm] getName]
    if {$name ne $pin && [$other isInputSignal] && [string index $name 0] eq [string index $pin 0]} {
      lappend nets [$other getNet]
    }
  }
  return $nets
}

proc intersect {lists} {
  set common [lindex $lists 0]
  foreach list [lrange $lists 1 end] {
    set common [lmap item $common {expr {$item in $list ? $item : [continue]}}]
  }
  return [lsort -unique $common]
}

proc only {what items} {
  if {[llength $items] != 1} {
    error "$what: [llength $items] candidates ([lmap item $items {$item getName}])"
  }
  return [lindex $items 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# NETS OF THE CHANGE
# Each is found from the registers of the register file, and each search
# must end on exactly one net.
set write_data [pin_net [register u_ctl_regs.w_data_q\[4\]] Q]
set vault_done [pin_net [register u_ctl_regs.taken_flags\[1\]] Q]
set manifest_complete [pin_net [register u_vault.manifest_complete_status] Q]

# The IRQ_STATUS write strobe is the one net two levels ahead of all four
# status bits; the IRQ_ENABLE write select is the net that the load mux of
# every enable bit pairs with its write data bit.
set ahead {}
set selects {}
for {set bit 0} {$bit < 4} {incr bit} {
  set status_gate [[driver [pin_net [register u_ctl_regs.irq_status\[$bit\]] D]] getInst]
  set nets {}
  foreach net [input_nets $status_gate] {
    set source [[driver $net] getInst]
    if {![sequential $source]} {
      lappend nets {*}[input_nets $source]
    }
  }
  lappend ahead $nets

  set enable_gate [[driver [pin_net [register u_ctl_regs.irq_enable\[$bit\]] D]] getInst]
  set data [pin_net [register u_ctl_regs.w_data_q\[$bit\]] Q]
  set nets {}
  foreach iterm [$enable_gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq $data || [input_nets [[driver $net] getInst]] eq [list $data])} {
      lappend nets {*}[partners $iterm]
    }
  }
  lappend selects $nets
}
set status_write [only "IRQ_STATUS write strobe" [intersect $ahead]]
set enable_write [only "IRQ_ENABLE write select" [intersect $selects]]

# The select's complement, ahead of the inverter that makes it, is the
# stronger net of the two.
set enable_source [[driver $enable_write] getInst]
if {![string match *__inv_* [[$enable_source getMaster] getName]]} {
  error "the IRQ_ENABLE write select does not come from an inverter"
}
set enable_write_n [lindex [input_nets $enable_source] 0]

# Read decodes: the selects that the read mux pairs with IRQ_STATUS and
# IRQ_ENABLE bits 1 to 3 (address bits [6:2] equal to 3 and 4, the upper
# bits being checked after the mux), and the one net in the read cone of
# every bit that ID sets and of no other bit (address bits [6:2] equal to 0).
set read_cones [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set read_cones $bit [cone [pin_net [register u_ctl_regs.ctl_rdata\[$bit\]] D]]
}
foreach {name register} {status_read irq_status enable_read irq_enable} {
  set lists {}
  for {set bit 1} {$bit < 4} {incr bit} {
    set nets {}
    foreach iterm [[pin_net [register u_ctl_regs.$register\[$bit\]] Q] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] in [dict get $read_cones $bit]} {
        lappend nets {*}[partners $iterm]
      }
    }
    lappend lists $nets
  }
  set $name [only "read select of $register" [intersect $lists]]
}

set id_base 0x56450104
set inside {}
set outside {}
dict for {bit cells} $read_cones {
  set nets [lmap inst $cells {[driver_of_inst $inst] getNet}]
  if {($id_base >> $bit) & 1} {
    lappend inside $nets
  } else {
    lappend outside {*}$nets
  }
}
set id_read [only "read select of ID" [lmap net [intersect $inside] {expr {$net in $outside ? [continue] : $net}}]]

# The mux of each read data bit ends in an a31oi, whose other input zeroes
# unmapped addresses; an a221oi drives its first product.
proc read_gates {bit} {
  set net [pin_net [register u_ctl_regs.ctl_rdata\[$bit\]] D]
  while {[llength [input_nets [set inst [[driver $net] getInst]]]] == 1} {
    set net [lindex [input_nets $inst] 0]
  }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__a31oi_1"} {
    error "the read mux of bit $bit ends in [[$inst getMaster] getName]"
  }
  set first [[driver [pin_net $inst A1]] getInst]
  if {![string match *__a221oi_* [[$first getMaster] getName]]} {
    error "the first product of bit $bit comes from [[$first getMaster] getName]"
  }
  return [list $inst $first]
}
lassign [read_gates 4] read4_gate read4_product
lassign [read_gates 9] read9_gate read9_product

# Bit 8 takes the ID select through one gate of its cone, straight or
# through a buffer.
set id_pins {}
foreach inst [dict get $read_cones 8] {
  if {[string match *__buf_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {$net eq $id_read} {
      lappend id_pins $iterm
      continue
    }
    set source NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source ne "NULL" && [string match *__buf_* [[$source getMaster] getName]] && [input_nets $source] eq [list $id_read]} {
      lappend id_pins $iterm
    }
  }
}
set id_pin8 [only "ID select pin of bit 8" $id_pins]
set id_copy [$id_pin8 getNet]

set irq_register [register u_ctl_regs.ctl_irq]
set irq_old [pin_net $irq_register D]

foreach name {write_data vault_done manifest_complete status_write enable_write enable_write_n status_read
    enable_read id_read id_copy irq_old} {
  puts [format "eco: %-18s %s" $name [[set $name] getName]]
}
foreach name {read4_gate read4_product read9_gate read9_product} {
  puts [format "eco: %-18s %s %s" $name [[set $name] getName] [[[set $name] getMaster] getName]]
}
puts "eco: bit 8 takes the ID select at [[$id_pin8 getInst] getName]/[[$id_pin8 getMTerm] getName]"

# SPARE GROUPS
# The group nearest the read mux takes the read terms and the enable
# register; the nearest other group to the interrupt registers takes the
# status register, its set and clear, and the ctl_irq term.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_(inv|nand2|nor2|mux2|sdfrtp|sdfxtp)_\d+$} [$inst getName] -> group kind]} {
    dict lappend groups $group [list $kind $inst]
  }
}
proc cells_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc nearest_group {groups point skip} {
  set best ""
  foreach group [dict keys $groups] {
    if {$group in $skip} {
      continue
    }
    set d [distance [cells_centre [lmap member [dict get $groups $group] {lindex $member 1}]] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  return $best
}

set irq_registers [list $irq_register]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend irq_registers [register u_ctl_regs.irq_status\[$bit\]] [register u_ctl_regs.irq_enable\[$bit\]]
}
set read_group [nearest_group $groups [cells_centre [list $read4_product $read9_product [$id_pin8 getInst]]] {}]
set irq_group [nearest_group $groups [cells_centre $irq_registers] [list $read_group]]
puts "eco: read terms in $read_group, status and interrupt in $irq_group"

set used {}
proc take {group kind} {
  global groups used
  foreach member [dict get $groups $group] {
    lassign $member member_kind inst
    if {$member_kind eq $kind && $inst ni $used} {
      lappend used $inst
      $inst setDoNotTouch 0
      [[ord::get_db_block] findNet ${group}_tie_lo] setDoNotTouch 0
      return $inst
    }
  }
  error "$group has no $kind left"
}

# CONNECTIONS
# Every net that gains or loses a pin is routed again, and no other.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A gate takes its inputs, pin by pin, off the tie net and drives its own net.
proc gate {inst inputs output} {
  foreach {pin net} $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [string match spare_g*_tie_lo [[$iterm getNet] getName]])} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected or tied"
    }
  }
  move_pin [driver_of_inst $inst] $output
  return $output
}

# ADDED CELLS
# The decode of IRQ_STATUS reads, the write data register and the VAULT_DONE
# report come from x1 cells that can drive no wire as long as the way to
# the interrupt group, and spare_g04, the one group close enough, has no
# gate left. Three cells are added, each on the site of a fill cell of its
# own width beside the net it taps; no other cell moves.
set added {}
proc add_cell {master_name name point} {
  global added
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set best NULL
  foreach inst [$block getInsts] {
    set fill [$inst getMaster]
    if {![string match sky130_fd_sc_hd__fill_* [$fill getName]] || [$fill getWidth] != $width} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no fill cell as wide as $master_name"
  }
  set location [$best getLocation]
  set orient [$best getOrient]
  puts [format "eco: %s (%s) on the site of %s, %.1f um from its mark" $name $master_name [$best getName] \
    [expr {$best_distance / 1000.0}]]
  odb::dbInst_destroy $best
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# ROUTING SETTINGS
# As in the flow's global route. The incremental session opens before the
# first edit, so that it sees every one.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
set lengths_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set lengths_before [$net getName] [wire_length $net]
  }
}
global_route -start_incremental

# STRONG COPIES
set status_read_copy [gate [add_cell sky130_fd_sc_hd__buf_2 eco1_status_read_buffer [centre [[driver $status_read] getInst]]] \
  [list A $status_read] [new_net eco1_status_read]]
set write_data_copy [gate [add_cell sky130_fd_sc_hd__buf_2 eco1_write_data_buffer [centre [[driver $write_data] getInst]]] \
  [list A $write_data] [new_net eco1_write_data_4]]
# The set term, VAULT_DONE report and not MANIFEST_COMPLETE, in one cell
# beside the report register.
# The manifest register is 400 um further; two inverters of the group
# beside it repeat it.
set manifest_group [nearest_group $groups [centre [[driver $manifest_complete] getInst]] [list $read_group $irq_group]]
set manifest_n [gate [take $manifest_group inv] [list A $manifest_complete] [new_net eco1_manifest_complete_n]]
set manifest_repeat [gate [take $manifest_group inv] [list A $manifest_n] [new_net eco1_manifest_complete]]
# The gate stands a third of the way from the report register, an x1 flop,
# to the inverters that repeat the manifest register.
lassign [centre [[driver $vault_done] getInst]] report_x report_y
lassign [centre [[driver $manifest_repeat] getInst]] repeat_x repeat_y
set mark [list [expr {$report_x + ($repeat_x - $report_x) / 3}] [expr {$report_y + ($repeat_y - $report_y) / 3}]]
set truncated [gate [add_cell sky130_fd_sc_hd__and2b_4 eco1_truncated_gate $mark] \
  [list A_N $manifest_repeat B $vault_done] [new_net eco1_vault_truncated]]

# REGISTERS
set status_flop [take $irq_group sdfrtp]
set status_q [new_net eco1_irq_status_4]
set enable_flop [take $read_group sdfrtp]
set enable_q [new_net eco1_irq_enable_4]
move_pin [driver_of_inst $status_flop] $status_q
move_pin [driver_of_inst $enable_flop] $enable_q

# STATUS BIT 4, SET AND CLEAR
set clear_n [gate [take $irq_group nand2] [list A $status_write B $write_data_copy] [new_net eco1_status_clear_n]]
set keep_n [gate [take $irq_group nand2] [list A $status_q B $clear_n] [new_net eco1_status_keep_n]]
set truncated_n [gate [take $irq_group inv] [list A $truncated] [new_net eco1_vault_truncated_n]]
set status_next [gate [take $irq_group nand2] [list A $keep_n B $truncated_n] [new_net eco1_status_next]]

# COPIES BETWEEN THE GROUPS
# Only inverters and muxes drive the 300 um between the two groups.
set status_n [gate [take $irq_group inv] [list A $status_q] [new_net eco1_irq_status_4_n]]
set status_copy [gate [take $irq_group inv] [list A $status_n] [new_net eco1_irq_status_4_copy]]
set enable_n [gate [take $read_group inv] [list A $enable_q] [new_net eco1_irq_enable_4_n]]

# INTERRUPT
set irq_term [gate [take $irq_group nor2] [list A $status_n B $enable_n] [new_net eco1_irq_term]]
set irq_any_n [gate [take $irq_group nor2] [list A $irq_old B $irq_term] [new_net eco1_irq_any_n]]
set irq_next [new_net eco1_irq_next]
move_pin [$irq_register findITerm D] $irq_next
gate [take $irq_group inv] [list A $irq_any_n] $irq_next

# ENABLE BIT 4
# The write select's complement picks the held value.
set enable_copy [gate [take $irq_group nor2] [list A $enable_n B $enable_n] [new_net eco1_irq_enable_4_copy]]
set enable_next [gate [take $irq_group mux2] [list A0 $write_data_copy A1 $enable_copy S $enable_write_n] \
  [new_net eco1_enable_next]]

# READ DATA BIT 4
# Both inputs of the B product of the first product's a221oi take the term
# in an OR, so that the product holds the term: (B1 | T) & (B2 | T).
set status_pick_n [gate [take $read_group nand2] [list A $status_read_copy B $status_copy] [new_net eco1_read_status_n]]
set enable_pick_n [gate [take $read_group nand2] [list A $enable_read B $enable_q] [new_net eco1_read_enable_n]]
set read4_term [gate [take $read_group nand2] [list A $status_pick_n B $enable_pick_n] [new_net eco1_read4_term]]
foreach pin {B1 B2} {
  set old [pin_net $read4_product $pin]
  set either_n [gate [take $read_group nor2] [list A $old B $read4_term] [new_net eco1_read4_[string tolower $pin]_n]]
  set either [new_net eco1_read4_[string tolower $pin]]
  move_pin [$read4_product findITerm $pin] $either
  gate [take $read_group inv] [list A $either_n] $either
}

# ID VERSION 2
# Bit 8 drops the ID select for the tie net of the read group; bit 9 takes
# it into both inputs of the B product of its first product, as bit 4.
move_pin $id_pin8 [$block findNet ${read_group}_tie_lo]
set b1 [new_net eco1_read9_b1]
set old [pin_net $read9_product B1]
move_pin [$read9_product findITerm B1] $b1
gate [take $read_group mux2] [list A0 $old A1 $id_copy S $id_copy] $b1
set old [pin_net $read9_product B2]
set b2_n [gate [take $read_group nor2] [list A $old B $id_copy] [new_net eco1_read9_b2_n]]
set b2 [new_net eco1_read9_b2]
move_pin [$read9_product findITerm B2] $b2
gate [take $read_group inv] [list A $b2_n] $b2

# REGISTER CLOCKS AND RESETS
# Each spare register hangs on the nearest leaf net of clk_ctl that no
# clock gate lies ahead of, and takes the reset of the IRQ registers.
proc ungated_clk_ctl {net} {
  set todo [list $net]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_ctl"} {
        return 1
      }
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || [string match *dlclkp* [[$source getMaster] getName]]} {
      continue
    }
    lappend todo {*}[input_nets $source]
  }
  return 0
}

# A leaf net reaches register clock pins only.
proc leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match u_ctl_regs.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set net [pin_net $inst CLK]
    if {$net ni $leaves && [leaf $net] && [ungated_clk_ctl $net]} {
      lappend leaves $net
    }
  }
}
# As in the flow's leaf rule, a leaf driver below size 8 reaches no more
# than 120 um.
proc nearest_leaf {inst leaves} {
  set best ""
  foreach net $leaves {
    set d [distance [centre [[driver $net] getInst]] [centre $inst]]
    if {[drive $net] < 8 && $d > 120000} {
      continue
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}
# The clk_ctl reset reaches the register file through buffer and inverter
# trees; a copy of the IRQ registers' own, with the same source and sense,
# and the strongest driver, takes the spare registers.
proc reset_source {net} {
  set inversions 0
  while {1} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} $master -> kind]} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    if {[string match *inv $kind]} {
      incr inversions
    }
    set net [lindex [input_nets $inst] 0]
  }
}
proc drive {net} {
  regexp {_(\d+)$} [[[[driver $net] getInst] getMaster] getName] -> size
  return $size
}
set irq_reset_source [reset_source [pin_net [register u_ctl_regs.irq_status\[0\]] RESET_B]]
set resets {}
foreach inst [$block getInsts] {
  if {[string match u_ctl_regs.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set net [pin_net $inst RESET_B]
    if {$net ni $resets && [reset_source $net] eq $irq_reset_source} {
      lappend resets $net
    }
  }
}
set strongest [lindex [lsort -integer -decreasing [lmap net $resets {drive $net}]] 0]
set resets [lmap net $resets {expr {[drive $net] == $strongest ? $net : [continue]}}]

proc nearest_net {inst nets} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set d [distance [centre [$iterm getInst]] [centre $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

foreach flop [list $status_flop $enable_flop] next [list $status_next $enable_next] {
  set leaf [nearest_leaf $flop $leaves]
  set reset [nearest_net $flop $resets]
  move_pin [$flop findITerm D] $next
  move_pin [$flop findITerm CLK] $leaf
  move_pin [$flop findITerm RESET_B] $reset
  puts "eco: [$flop getName] reset from [$reset getName], driven by [[[[driver $reset] getInst] getMaster] getName]"
  puts [format "eco: %s on %s, %.0f um from its driver" [$flop getName] [$leaf getName] \
    [expr {[distance [centre [[driver $leaf] getInst]] [centre $flop]] / double($dbu)}]]
}

# SCAN
# Each spare register enters the clk_ctl chain after its nearest member:
# it takes that member's scan output, and the next member takes its own.
set chains {}
set chain_file [open $::env(ECO1_CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> number clock length scan_in scan_out]} {
    lappend chains [dict create number $number clock $clock scan_in $scan_in scan_out $scan_out flops {}]
  } elseif {[string trim $line] ne ""} {
    set chain [lindex $chains end]
    dict lappend chain flops [string trim $line]
    lset chains end $chain
  }
}
close $chain_file

foreach flop [list $status_flop $enable_flop] {
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[dict get $chain clock] ne "clk_ctl"} {
      continue
    }
    set flops [dict get $chain flops]
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set member [$block findInst [lindex $flops $position]]
      set d [distance [centre $member] [centre $flop]]
      if {$best eq "" || $d < $best_distance} {
        set best [list $index $position]
        set best_distance $d
      }
    }
  }
  lassign $best index position
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  set next [$block findInst [lindex $flops [expr {$position + 1}]]]
  move_pin [$flop findITerm SCD] [pin_net $next SCD]
  move_pin [$flop findITerm SCE] [pin_net $next SCE]
  move_pin [$next findITerm SCD] [pin_net $flop Q]
  dict set chain flops [linsert $flops [expr {$position + 1}] [$flop getName]]
  lset chains $index $chain
  puts [format "eco: %s joins chain %d after %s, %.0f um away" [$flop getName] [dict get $chain number] \
    [lindex $flops $position] [expr {$best_distance / double($dbu)}]]
}

set chain_file [open $::env(ECO1_CHAINS_OUT) w]
foreach chain $chains {
  set flops [dict get $chain flops]
  if {[llength $flops] > 600} {
    error "chain [dict get $chain number] would hold [llength $flops] flops"
  }
  puts $chain_file "chain [dict get $chain number] clock [dict get $chain clock] length [llength $flops] in [dict get $chain scan_in] out [dict get $chain scan_out]"
  foreach name $flops {
    puts $chain_file "  $name"
  }
}
close $chain_file

# The added cells take their supplies from the rows.
global_connect

# ROUTE THE TOUCHED NETS
# The touched nets lose their wires and are routed again; every other net
# is held under dont_touch, so that neither router moves it. Antennas are
# cured by metal bridges alone, since a metal-only change adds no diode.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [dict size $touched] nets touched, [llength $used] spare cells used"

global_route -end_incremental -congestion_report_file $::env(ECO1_REPORTS)/congestion.rpt
set drc_report $::env(ECO1_REPORTS)/route_drc.rpt
detailed_route -bridge_antennas -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(ECO1_REPORTS)/antennas.rpt]

foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $used {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach group [list $read_group $irq_group] {
  [$block findNet ${group}_tie_lo] setDoNotTouch 1
}

# RESULT
# Nets whose wire length changed, beside those touched, were moved by the
# detailed router, which rips up neighbours under dont_touch too.
set rerouted 0
set moved {}
set wire_added 0.0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  set after [wire_length $net]
  if {[dict exists $touched $name]} {
    incr rerouted
    set wire_added [expr {$wire_added + ($after - $before) / double($dbu)}]
  } elseif {$after != $before} {
    lappend moved $name
  }
}
set violations 0
set drc [open $drc_report]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc

set figures [open $::env(ECO1_REPORTS)/figures.txt w]
foreach {name value} [list spare_cells_used [expr {[llength $used] + 1}] cells_added [llength $added] nets_rerouted $rerouted wire_added_um [format %.1f $wire_added] \
    other_nets_moved [llength $moved] routing_violations $violations antenna_violations $antennas] {
  puts $figures "$name $value"
  puts "eco: $name $value"
}
foreach inst $used {
  puts $figures "used [$inst getName] [[$inst getMaster] getName]"
}
puts $figures "used ${read_group}_tie sky130_fd_sc_hd__conb_1"
foreach inst $added {
  puts $figures "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $moved {
  puts $figures "moved $name"
}
close $figures

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations routing and $antennas antenna violations left"
}
write_db $::env(ECO1_OUT)
