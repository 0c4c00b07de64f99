TOP       := vault_engine
BUILD_DIR ?= build/$(TOP)
THREADS   ?= 8
FLOW_SDC  ?= constraints/func.sdc

PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl))
RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all synth floorplan place equivalence check-floorplan early ci clean-layout
all: place

# FOLDERS
# Real paths throughout, since the proof refuses a path through a link.
BUILD      := $(shell mkdir -p $(BUILD_DIR) && realpath $(BUILD_DIR))
VIEWS      := $(BUILD)/views
STAMPS     := $(BUILD)/stamps
SYNTH_DIR  := $(BUILD)/synth
NETLIST    := $(SYNTH_DIR)/$(TOP).v
PLACED     := $(BUILD)/place
ORFS_WORK  := $(BUILD)/layout
RESULTS    := $(ORFS_WORK)/results/sky130hd/$(TOP)/base
REPORTS    := $(ORFS_WORK)/reports/sky130hd/$(TOP)/base
SYNTH_STAGES_DIR := $(SYNTH_DIR)/stages

LAYOUT_VARIABLES = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) RUN_SDC=$(abspath $(FLOW_SDC)) RUN_NETLIST=$(NETLIST) RUN_VIEWS=$(VIEWS)

# CONTENT STAMPS
# A stage runs again only when the checksum of its inputs (files, and the
# tool versions and settings that shape its result) differs from the one it
# last ran on, or when its result is gone. Dates play no part.
# $(1) stage, $(2) input files, $(3) result that must exist, $(4) settings.
define stage_if_changed
	$(shell mkdir -p $(STAMPS))
	$(file >$(STAMPS)/$(1).settings,$(4))
	@sum=$$( cat $(2) $(STAMPS)/$(1).settings | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory run-$(1) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(STAMPS)/$(1); \
	fi
endef

# RUN-TIME VIEWS
# The SRAM's typical Liberty sets a 0.04 ns slew limit on its address and
# mask pins that no cell meets; the copy leaves it out and the SDC bounds
# slew instead. The LEF copy gives each input an antenna gate area, which
# the kit's LEF lacks, so that antenna repair sees those nets.
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef

$(SRAM_LIB): $(PDK_LIBS)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(PDK_LIBS)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(VIEWS)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

CELL_LEFS  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIBS  := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# SYNTHESIS
SYNTH_INPUTS = $(RTL) $(SDC_FILES) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)

synth: $(SRAM_LIB) $(SRAM_LEF)
	$(call stage_if_changed,synth,$(SYNTH_INPUTS),$(NETLIST),$(SYNTH_SETTINGS) $(SYNTH_DONT_USE) $(RTL))
	@cat $(SYNTH_DIR)/synth_summary.txt

run-synth:
	rm -rf $(SYNTH_DIR)
	$(call run_synthesis,$(NETLIST),$(SYNTH_DIR),$(abspath $(FLOW_SDC)),$(SLOW_LIBS),$(CELL_LEFS) $(SRAM_LEF),$(abspath $(RTL)))

# FLOORPLAN
# Macros, pins, taps, scan registers and the power grid.
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF) flow/config.mk flow/sdc_strict.tcl \
  flow/floorplan.tcl flow/pins.tcl flow/tapcell.tcl flow/scan_domains.tcl flow/scan_insert.tcl flow/pdn.tcl \
  flow/floorplan_checks.tcl flow/supply_pins.tcl

floorplan: synth
	$(call stage_if_changed,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,$(LAYOUT_SETTINGS) $(abspath $(FLOW_SDC)))

run-floorplan:
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-floorplan)

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement; the DEF
# and netlist of the result serve the early sign-off run and the proof.
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/scan_domains.tcl flow/scan_stitch.tcl \
  flow/release_fences.tcl flow/pre_detail_place.tcl flow/density.tcl flow/supply_pins.tcl flow/place_checks.tcl \
  flow/write_placed.tcl

place: floorplan
	$(call stage_if_changed,place,$(PLACE_INPUTS),$(PLACED)/$(TOP).def,$(LAYOUT_SETTINGS))

run-place:
	$(call run_layout,do-place)
	mkdir -p $(PLACED)
	cp $(RESULTS)/3_scan_chains.txt $(PLACED)/scan_chains.txt
	cp $(REPORTS)/3_density.rpt $(REPORTS)/2_utilization.rpt $(REPORTS)/3_timing_clocks.rpt $(REPORTS)/3_timing_paths.rpt $(PLACED)/
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED) TOP=$(TOP) \
	  $(call run_layout_script,flow/write_placed.tcl,$(PLACED)/write_placed.log)

# EQUIVALENCE
# The placed netlist, scan chains and repair buffers included, against the RTL.
EQUIV_INPUTS = $(RTL) $(PLACED)/$(TOP).v $(SYNTH_STAGES_DIR)/ladder.txt

equivalence: place
	$(call stage_if_changed,equivalence,$(EQUIV_INPUTS),$(BUILD)/equivalence/report.json,$(EQUIV_SETTINGS))

run-equivalence:
	$(call run_equivalence,$(BUILD)/equivalence,$(PLACED)/$(TOP).v,$(abspath $(RTL)),$(SLOW_LIBS))

# FLOORPLAN AND SCAN TARGETS
# Always run: the floorplan database for the starting utilization, the
# placed one for everything else.
CHECK_CONFIG ?= flow/config.mk
CHECK_EDIT   ?=

check-floorplan: place
	@status=0; \
	for stage in floorplan place; do \
	  if [ $$stage = floorplan ]; then odb=$(RESULTS)/2_floorplan.odb; else odb=$(RESULTS)/3_place.odb; fi; \
	  FLOW_CONFIG=$(abspath $(CHECK_CONFIG)) CHECK_EDIT=$(abspath $(CHECK_EDIT)) CHECK_STAGE=$$stage CHECK_ODB=$$odb \
	  CHECK_CHAINS=$(PLACED)/scan_chains.txt CHECK_REPORT=$(BUILD)/check_$$stage.rpt \
	  $(call layout_script_status,scripts/check_floorplan.tcl,$(BUILD)/check_$$stage.log); \
	  grep -h "^FAIL\|checks," $(BUILD)/check_$$stage.log || tail -20 $(BUILD)/check_$$stage.log; \
	done; \
	exit $$status

# SIGN-OFF BEFORE ROUTING
early: place
	signoff run signoff/$(TOP).toml --early $(PLACED)/$(TOP).def

# CONTINUOUS INTEGRATION
ci: place check-floorplan equivalence early
	signoff run signoff/$(TOP).toml --only lock,design,bench

clean-layout:
	rm -rf $(ORFS_WORK) $(PLACED) $(STAMPS)/floorplan $(STAMPS)/place $(STAMPS)/equivalence
