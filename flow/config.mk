export DESIGN_NAME     = vault_engine
export DESIGN_NICKNAME = vault_engine
export PLATFORM        = sky130hd

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# CONSTRAINTS
export PLATFORM_TCL = $(FLOW_DIR)sdc_strict.tcl

# SYNTHESIS
# The netlist and constraints are copied in by the top Makefile, so the
# flow's own synthesis step never runs.
export SDC_FILE            = $(RUN_SDC)
export SYNTH_NETLIST_FILES = $(RUN_NETLIST)

# LIBRARIES
# The SRAM views are run-time copies made by the top Makefile: the Liberty
# without the 0.04 ns slew limit on address and mask pins, which no cell
# meets, and the LEF with antenna gate areas on the inputs.
SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(RUN_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(RUN_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core of 4583 sites by 1007 rows: the synthesized netlist's cells and SRAMs
# over this core start at 45 %, and the core stands 1.30:1. The west and
# east corridors (25.3 um) lie between the die and the core, so the macro
# columns stand flush with the core edges and no row is ever cut to a
# sliver beside them.
export DIE_AREA           = 0 0 2158.78 2749.92
export CORE_AREA          = 25.30 5.44 2133.48 2744.48
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)pins.tcl

# The macros are fixed by floorplan.tcl, which also draws their 10 um halos
# as placement blockages. A halo here would only make the macro placer
# soft-block the row gaps, where the read registers and staging banks go.
export MACRO_PLACE_HALO   = 0 0
export PRE_TAPCELL_TCL    = $(FLOW_DIR)pin_fences.tcl
export TAPCELL_TCL        = $(FLOW_DIR)tapcell.tcl
export PRE_PDN_TCL        = $(FLOW_DIR)scan_insert.tcl
export PDN_TCL            = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)floorplan_checks.tcl

# PLACEMENT
# The routability mode raises the target density as it goes (to 0.82 on
# the first runs), which packed the row gaps beside the SRAM pins to over
# 70 %; without it every region stays near the target.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement buffers and sizes while the cells are still
# bunched, and kept 74,000 um2 of it (10,400 buffers) in release 1.0, which
# the placement repair on the spread cells then did not need. Its timing
# weights stay; its netlist changes are dropped.
export GPL_KEEP_OVERFLOW      = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)post_global_place.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)release_fences.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)place_checks.tcl

# ROUTING LAYERS
# Signals stay on met1 to met4, met5 carries the grid alone.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# CLOCK TREE
# The tree builder bounds skew itself; the repair after it runs in
# post_cts.tcl, with the constraints read again on the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)pre_cts.tcl
export CTS_ARGS               = -max_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)post_cts.tcl
# Copies of clk_core's AND-OR that drive the run roots, behind the pin's
# buffer, from the controller trial: five roots a copy, with the DFI input
# and output roots on the first: 82 runs and the two DFI roots take 17
# copies (r47).
export CLOCK_SELECT_COPIES        = 17
export CLOCK_BUFFERED_CONTROLLERS = u_core_clock
# Spines that one run of clk_core serves in the north half.
export CLOCK_RUN_SPINES           = 1
# The hold margin after the tree is the p99 gap between the placement
# estimates and the routed extraction of release 1.0 at ff, over endpoints
# within 0.5 ns of a miss (0.099 ns); pre_global_route.tcl sets its own.
export HOLD_SLACK_MARGIN      = 0.10

# Hold repair may not use the longest delay cells: at 1.2 ns each at the
# slow corner they padded the DFI read data by 3.5 ns where 1.5 ns served,
# more than the capture budget leaves. The platform adds its own list.
export DONT_USE_CELLS = sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 \
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2

# ROUTING
# The repairs at placement and global route run per net class, with margins
# set in their hooks (release_fences.tcl, pre_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)pre_global_route.tcl
# Nets that the repair at global route adds ahead of reset pins take their
# spacing too.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)reset_spacing.tcl

# The block sits at the edge of what the centre channel carries: two of
# four layouts of one round stopped on overflow still falling after the
# stock 30 rounds of rip-up and reroute, so the router gets 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# FINISH
# The SRAM's own layout goes into the merged GDS.
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
