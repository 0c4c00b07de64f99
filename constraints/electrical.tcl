# DRIVERS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# LOADS
# The DFI outputs also carry the wire towards the PHY at the far connector edge.
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" dfi_*]

# TRANSITION
# Data nets take the kit's own limit at the slow corner. The layout's steps
# up to routing repair every data net to half of it (LAYOUT_SLEW_TARGET),
# since their estimates miss the routed wires, and the ECO gives back the
# cells that the extraction shows to be in excess. The SRAM's address and
# mask pins carry a 0.04 ns limit that no cell meets, beyond the 0.04 ns
# that its tables reach, so the layout's copy of its Liberty sets 0.5 ns on
# them instead, which every repair step reads.
if {[info exists ::env(LAYOUT_SLEW_TARGET)]} {
  set_max_transition $::env(LAYOUT_SLEW_TARGET) [current_design]
} else {
  set_max_transition 1.5 [current_design]
}

# Clock paths are held tighter than data: at 0.5 ns a tree stage at the slow
# corner stays within its 0.4 to 0.6 ns delay budget, and the registers and
# the SRAM clock pins see sharp edges.
set_max_transition 0.5 -clock_path [all_clocks]
