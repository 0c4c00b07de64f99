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
# Core of 3457 sites by 778 rows. The west and east corridors (15.18 um)
# lie between the die and the core, so the macro columns stand flush with
# the core edges and no row is ever cut to a sliver beside them.
export DIE_AREA           = 0 0 1620.58 2127.04
export CORE_AREA          = 15.18 5.44 1605.40 2121.60
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)pins.tcl

# The macros are fixed by floorplan.tcl, which also draws their 10 um halos
# as placement blockages. A halo here would only make the macro placer
# soft-block the row gaps, where the read registers and staging banks go.
export MACRO_PLACE_HALO   = 0 0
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
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)release_fences.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)place_checks.tcl

# ROUTING LAYERS
# Signals stay on met1 to met4, met5 carries the grid alone.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
