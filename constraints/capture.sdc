set sdc_mode capture
set core_port_clock clk_core
set nand_port_clock clk_nand
set ctl_port_clock clk_shift
set constraints_dir [file dirname [info script]]
source $constraints_dir/grade.tcl

# CLOCKS
# In capture clk_shift clocks only the clk_ctl flops, so it takes their functional period, edge-aligned with clk_core.
# At 40 ns it would meet clk_core 1 ps apart every three cycles.
set shift_period 26.666
source $constraints_dir/clocks_core.tcl
source $constraints_dir/clocks_ctl.tcl
source $constraints_dir/clocks_nand.tcl
source $constraints_dir/clocks_shift.tcl

# MODE
# Every domain takes its clock from the test branch of its controller or mux.
set_case_analysis 1 [get_ports test_mode]
# With scan_en low the controllers pass their pulse gates and the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source $constraints_dir/electrical.tcl
source /opt/signoff/sdc.tcl
source $constraints_dir/io_dfi.sdc
source $constraints_dir/io_channels.sdc
source $constraints_dir/io_marks.sdc
source $constraints_dir/io_ctl.sdc
source $constraints_dir/io_resets.sdc
source $constraints_dir/io_test.sdc

# CROSSINGS
source $constraints_dir/crossings.sdc

# MARGINS
source $constraints_dir/derates.tcl
