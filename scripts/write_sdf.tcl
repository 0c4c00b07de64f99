set corner $::env(SDF_CORNER)

# LIBRARIES AND DATABASE
# One corner a session. The SRAM has a typical view only, which serves every corner.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SDF_SRAM_LIB)
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# DELAYS
# No constraints are read, so that no case analysis drops the arcs that shift
# or capture use; the ports see ideal transitions. The reset arcs, which the
# timer leaves out without constraints, are filled in for the file.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)
