source [file join [file dirname [info script]] pre_detail_place.tcl]

# PORT BUFFERS
# Every input port reaches its logic through a buffer of its own. The clock
# ports drive the controllers' own registers and the pulse gate as well as
# the root mux, and without a buffer these registers would hang on the pin
# with no tree. The placer's port buffering left some ports out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set cell [expr {[$bterm getName] in {clk_core clk_nand clk_ctl clk_shift} ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_2"}]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer
    puts "port buffer on [$bterm getName]"
  }
}

# CLK_CORE TRUNK
source [file join [file dirname [info script]] clock_trunk.tcl]

# GATED BRANCHES OF CLK_NAND AND CLK_CTL
# Built ahead of the stage's own call, which then builds the trees from the
# taps and roots and balances them against these branches.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lindex $::clock_tree_nets 0]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lindex $::clock_tree_nets 1]]]
