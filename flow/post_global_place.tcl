source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells come after the stitch, so that no chain takes their flops.
source [file join [file dirname [info script]] spare_cells.tcl]
