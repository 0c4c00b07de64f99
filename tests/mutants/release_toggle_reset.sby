[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_history.v
read_slang formal_cells.sv clock_gate.sv sync_cell.sv reset_sync.sv async_fifo.sv channel_port.sv release_toggle_reset.sv --top release_toggle_reset
chformal -remove release_toggle_reset/u_channel.*
prep -top release_toggle_reset

[files]
step_history.v
formal_cells.sv
clock_gate.sv
sync_cell.sv
reset_sync.sv
async_fifo.sv
channel_port.sv
release_toggle_reset.sv
