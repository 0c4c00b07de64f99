# PICTURE OF THE ROUTED BLOCK
# Reads the final DEF with the kit's LEFs and writes a picture about 600
# pixels wide.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PICTURE_SRAM_LEF)
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 600.0}] $::env(PICTURE_FILE)
