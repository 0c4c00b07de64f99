source [file join [file dirname [info script]] pre_detail_place.tcl]

# WIRE ESTIMATES
# As after the clock tree, by the slow corner's extraction rules.
source $::env(WIRE_ESTIMATES)

# LAYER ADJUSTMENTS
# Capacity held back on each layer for the detailed router. met1 carries the
# cell pins and rails, met2 the pin access, so both keep more in hand.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-met4 -clock met3-met4
