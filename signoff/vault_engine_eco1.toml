include = ["signoff/vault_engine.limits.toml", "signoff/vault_engine.common.toml"]
name = "vault_engine_eco1"
design = "build/vault_engine_eco1/src/design.json"

[files]
synth = "build/vault_engine_eco1/synth/vault_engine.v"
def = "build/vault_engine_eco1/final/vault_engine.def"
gds = "build/vault_engine_eco1/final/vault_engine.gds"

# RELEASE 2.0 KEPT
# Every cell of release 2.0 stays where it is. The spares within reach
# cannot make the change alone: three cells are added on the sites of fill
# cells, beside the x1 drivers that no spare group lies close enough to,
# so placement is kept in place of the base layers. The two spare registers
# that the change uses join the clk_ctl tree on leaf nets near them, so the
# tree is compared without them.
[frozen]
start = "build/vault_engine/final/vault_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare*"]
reason = "the spare registers that take IRQ_STATUS[4] and IRQ_ENABLE[4] are clocked from clk_ctl leaf nets by the change"

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# CROSSINGS OF THE CHANGE
# The two spare registers belong to the register file, whose capture-mode
# crossings the shared settings list by its instance name.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["spare_g*_sdfrtp_*"]
modes = ["capture"]
reason = "IRQ_STATUS[4] and IRQ_ENABLE[4] are register-file flops on spare cells; in capture clk_shift clocks them only while both capture selects are low, when clk_core and clk_nand are stopped, so the status they take is static"
