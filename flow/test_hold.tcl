# LIBRARIES
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(HOLD_SRAM_LIB)
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(HOLD_SRAM_LIB)
read_db $::env(HOLD_DB)

# TEST MODE CONSTRAINTS
# The tree stands, so the port delays take their reference pins.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(WIRE_ESTIMATES)
estimate_parasitics -placement

# HOLD REPAIR
# In shift every domain runs on clk_shift, so the paths between clk_core and
# clk_nand through the FIFO synchronizers and the scan paths between domains
# become hold paths that the functional repair never saw. In capture the
# clk_ctl registers take clk_shift while the clk_core registers take the
# pulses, 0.6 ns later than the functional clock. The added delay stays far
# inside the functional setup of these paths. The margin is set per mode in
# the Makefile from the measured gap to the routed extraction.
report_worst_slack -min
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max
write_db $::env(HOLD_OUT)
