# Flow settings that put signals on met5, which the floorplan check must
# refuse.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
