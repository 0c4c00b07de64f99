[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal step_history.v
read_slang -D CHANGED_RX_POS formal_cells.sv clock_gate.sv sram_512x32.sv crc32_word.sv page_framer.sv page_framer_mutant.sv framer_miter.sv --top framer_miter -G FRAMER_INDEX=0
chformal -remove framer_miter/original.* framer_miter/mutant.*
prep -top framer_miter

[files]
step_history.v
formal_cells.sv
clock_gate.sv
sram_512x32.sv
crc32_word.sv
page_framer.sv
page_framer_mutant.sv
framer_miter.sv
