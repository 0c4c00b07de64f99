source [file join [file dirname [info script]] pre_detail_place.tcl]

# WIRE ESTIMATES
# As after the clock tree, by the slow corner's extraction rules.
source $::env(WIRE_ESTIMATES)

# LAYER ADJUSTMENTS
# Capacity held back on each layer for the detailed router. met1 carries the
# cell pins and rails, met2 the pin access, so both keep more in hand.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-met4 -clock met3-met4

source [file join [file dirname [info script]] reset_spacing.tcl]

# Spacing keeps the neighbours off one layer only. A reset net over 200 um
# also gets the strongest driver of its kind, and one with more than 16
# loads at least size 8, since a lower driver resistance lets less of the
# coupled charge through: one buf_12 net with 63 % of its capacitance
# coupled still reached 0.36 of the supply at ff, and a buf_4 with 126
# loads 0.39. The repair below legalizes the larger cells; the ECO rounds,
# which legalize only what they change themselves, leave the drivers as
# they are.
source [file join [file dirname [info script]] net_span.tcl]
set upsized 0
foreach name [expr {[info exists ::env(ECO_MODE)] ? {} : $::reset_net_names}] {
  set net [[ord::get_db_block] findNet $name]
  set size_wanted [expr {[net_span $net] > 200.0 ? 16 : ([llength [$net getITerms]] > 17 ? 8 : 0)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(sky130_fd_sc_hd__(clk)?(buf|inv)_)(\d+)$} [[$inst getMaster] getName] -> stem - - size] && $size < $size_wanted} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}$size_wanted]
      incr upsized
    }
  }
}
puts "drivers of reset nets upsized: $upsized"

# REPAIR MARGINS
# From the p99 gap between global-route estimates and the routed extraction
# of release 1.0, per class: slew 8.4, 19.3 and 21.4 % (24.1 % on long nets
# across a row gap), load 9.6, 23.1 and 26.4 %. Hold misses there by 0.07 to
# 0.1 ns at ff, and repair here sees the functional mode alone.
set ::repair_classes {{100 10 10} {500 20 25} {inf 25 30}}
source [file join [file dirname [info script]] repair_classes.tcl]
set ::env(HOLD_SLACK_MARGIN) 0.08

# DFI OUTPUT PATHS HELD
# The repairs took the DFI output registers to size 1 and their port
# buffers to buf_1 (r32, r35), so both are set again and held, and the
# loads that the hold sessions hung on the registers are moved off the
# output path.
if {![info exists ::env(ECO_MODE)]} {
  source [file join [file dirname [info script]] dfi_outputs.tcl]
  isolate_dfi_output_loads
  dfi_output_sizes 1
}
