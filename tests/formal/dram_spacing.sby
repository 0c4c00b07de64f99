[tasks]
prove
reach
counts

[options]
prove: mode prove
prove: depth 28
reach: mode cover
reach: depth 110
counts: mode bmc
counts: depth 110
timeout 600

[engines]
prove: smtbmc z3
reach: smtbmc yices
counts: abc bmc3

[script]
read_verilog -formal step_history.v
read_slang formal_cells.sv clock_gate.sv dfi_sequencer.sv dram_spacing.sv --top dram_spacing
prep -top dram_spacing
# The registers behind clock gates hold addresses and page numbers. Each is
# cut to a free value, which covers whatever it can hold, so that the proof
# needs no gated clock.
cutpoint w:u_sequencer.access_bg w:u_sequencer.access_bank w:u_sequencer.access_row w:u_sequencer.access_column w:u_sequencer.access_framer
cutpoint w:u_sequencer.group_region_q w:u_sequencer.group_bank_q w:u_sequencer.group_framer_q
cutpoint w:u_sequencer.g_restore*region_hold w:u_sequencer.g_restore*page_hold w:u_sequencer.g_bank*row_hold
opt_clean
select -assert-none t:$dlatch t:$adlatch

[files]
step_history.v
formal_cells.sv
clock_gate.sv
dfi_sequencer.sv
dram_spacing.sv
