[options]
mode prove
depth 16
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_history.v
read_slang formal_cells.sv clock_gate.sv sync_cell.sv vault_control.sv crc_flag_use.sv --top crc_flag_use
chformal -remove crc_flag_use/u_vault.*
prep -top crc_flag_use

[files]
step_history.v
formal_cells.sv
clock_gate.sv
sync_cell.sv
vault_control.sv
crc_flag_use.sv
