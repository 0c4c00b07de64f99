[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_history.v
read_slang formal_cells.sv clock_gate.sv sync_cell.sv async_fifo.sv reset_sync.sv reset_sync_mutant.sv channel_port.sv channel_port_mutant.sv channel_miter.sv --top channel_miter
chformal -remove channel_miter/original.* channel_miter/mutant.*
prep -top channel_miter

[files]
step_history.v
formal_cells.sv
clock_gate.sv
sync_cell.sv
async_fifo.sv
reset_sync.sv
reset_sync_mutant.sv
channel_port.sv
channel_port_mutant.sv
channel_miter.sv
