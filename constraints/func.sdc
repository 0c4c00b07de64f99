set sdc_mode func
set core_port_clock clk_core
set nand_port_clock clk_nand
set ctl_port_clock clk_ctl
set shift_period 40.0
set constraints_dir [file dirname [info script]]
source $constraints_dir/grade.tcl

# CLOCKS
source $constraints_dir/clocks_core.tcl
source $constraints_dir/clocks_ctl.tcl
source $constraints_dir/clocks_nand.tcl
source $constraints_dir/clocks_shift.tcl

# MODE
# The clock controllers and the ctl clock mux pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# The scan muxes and the test enables of the clock gates stay idle.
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
