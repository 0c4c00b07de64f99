# A tie cell (conb_1) that abuts some cells breaks the kit's npc.2 rule, so
# it keeps one free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] dfi_read_delay.tcl]
