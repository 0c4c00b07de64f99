# Placement estimates by the slow corner's extraction rules, which the
# layout tool reads itself; the platform's layer values alone put the routed
# tree 30 % above its estimate.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
