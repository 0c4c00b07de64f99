set sdc_mode shift
set core_port_clock clk_shift
set nand_port_clock clk_shift
set ctl_port_clock clk_shift
set shift_period 40.0
set constraints_dir [file dirname [info script]]
source $constraints_dir/grade.tcl

# CLOCKS
source $constraints_dir/clocks_core.tcl
source $constraints_dir/clocks_ctl.tcl
source $constraints_dir/clocks_nand.tcl
source $constraints_dir/clocks_shift.tcl

# MODE
# Every domain takes its clock from the test branch of its controller or mux.
set_case_analysis 1 [get_ports test_mode]
# With scan_en high the controllers pass clk_shift and the scan muxes select scan_in.
set_case_analysis 1 [get_ports scan_en]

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
