read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DIR)/$::env(TOP).def
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $::env(PLACED_DIR)/$::env(TOP).v
