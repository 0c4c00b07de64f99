[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_history.v
read_slang sync_cell.sv sync_cell_mutant.sv sync_miter.sv --top sync_miter
prep -top sync_miter

[files]
step_history.v
sync_cell.sv
sync_cell_mutant.sv
sync_miter.sv
