[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_history.v
read_slang formal_cells.sv clock_gate.sv relay_stage.sv secded_encode.sv secded_correct.sv line_datapath.sv line_datapath_mutant.sv datapath_miter.sv --top datapath_miter
chformal -remove datapath_miter/original.* datapath_miter/mutant.*
prep -top datapath_miter

[files]
step_history.v
formal_cells.sv
clock_gate.sv
relay_stage.sv
secded_encode.sv
secded_correct.sv
line_datapath.sv
line_datapath_mutant.sv
datapath_miter.sv
