TOP       := vault_engine
BUILD_DIR ?= build/$(TOP)
THREADS   ?= 8
FLOW_SDC  ?= constraints/func.sdc

PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc $(dir $(FLOW_SDC))*.tcl))
RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all synth floorplan place cts route eco final gds clock-report dfi-paths clock-wires test-clock-report reset-noise test-reset-noise picture signoff \
  equivalence sim-capture sim-reset model \
  check-floorplan test-check-floorplan early ci clean-layout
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

# SPEED GRADE
# One layout serves both grades. GRADE picks the sign-off configuration
# whose design description gives the benches their clk_nand period and
# whose speed_grade the constraints read. Grade 1's results stay in the
# build folder, and each other grade's go to a folder of its own below it.
GRADES := 1 2
GRADE  ?= 1
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown speed grade $(GRADE), not one of $(GRADES))
endif
grade_config  = $(if $(filter 1,$(1)),$(TOP),$(TOP)_sg$(1))
GRADE_CONFIG := $(call grade_config,$(GRADE))
GRADE_DESIGN := $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(GRADE_CONFIG).toml)
GRADE_OUT    := $(if $(filter 1,$(GRADE)),$(BUILD),$(BUILD)/grade$(GRADE))
NAND_PERIOD  := $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_nand"))' $(GRADE_DESIGN))

LAYOUT_VARIABLES = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) RUN_SDC=$(abspath $(FLOW_SDC)) RUN_NETLIST=$(NETLIST) RUN_VIEWS=$(VIEWS)

# FLOW SPEED GRADE
# Synthesis and layout close against grade 2's constraints, the tighter of
# the two on clk_nand, whatever GRADE picks for the measurements, and grade
# 1 is timed on the same database.
FLOW_GRADE := 2
SYNTH_SETTINGS += grade $(FLOW_GRADE)
LAYOUT_SETTINGS += grade $(FLOW_GRADE)
run-synth run-floorplan run-place run-cts run-route run-eco eco-contacts run-final controller-trial clock-estimate: export SPEED_GRADE := $(FLOW_GRADE)

# SLEW TARGET BEFORE ROUTING
# The steps up to routing repair data nets to half the sign-off limit, as
# the constraints describe; the ECO and sign-off read the limit itself.
LAYOUT_SLEW_TARGET := 0.75
SYNTH_SETTINGS += slew $(LAYOUT_SLEW_TARGET)
LAYOUT_SETTINGS += slew $(LAYOUT_SLEW_TARGET)
run-synth run-floorplan run-place run-cts run-route controller-trial clock-estimate: export LAYOUT_SLEW_TARGET := $(LAYOUT_SLEW_TARGET)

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
# mask pins that no cell meets; the copy sets 0.5 ns there instead, so that
# every repair aims below the 0.6 ns that sram-pin-slew checks. The LEF
# copy gives each input an antenna gate area, which the kit's LEF lacks, so
# that antenna repair sees those nets.
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef

$(SRAM_LIB): $(PDK_LIBS)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(VIEWS)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@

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
  flow/floorplan.tcl flow/pins.tcl flow/pin_fences.tcl flow/tapcell.tcl flow/scan_domains.tcl flow/scan_insert.tcl flow/pdn.tcl \
  flow/floorplan_checks.tcl flow/supply_pins.tcl

floorplan: synth
	$(call stage_if_changed,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,$(LAYOUT_SETTINGS) $(abspath $(FLOW_SDC)))

run-floorplan:
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-floorplan)

# PLACEMENT
# Global placement, scan stitching, spare cells, repair and detailed
# placement; the DEF and netlist of the result serve the early sign-off run
# and the proof.
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/scan_domains.tcl flow/post_global_place.tcl \
  flow/scan_stitch.tcl flow/spare_cells.tcl flow/release_fences.tcl flow/repair_classes.tcl flow/net_span.tcl \
  flow/dfi_read_delay.tcl flow/pre_detail_place.tcl flow/density.tcl flow/supply_pins.tcl flow/place_checks.tcl \
  flow/write_placed.tcl

# The scan chain bound is the specification's 600. A test run may set a
# shorter one, which makes the present domains need more than 16 chains.
SCAN_MAX_LENGTH ?= 600
export SCAN_MAX_LENGTH

place: floorplan
	$(call stage_if_changed,place,$(PLACE_INPUTS),$(PLACED)/$(TOP).def,$(LAYOUT_SETTINGS) scan_max_length=$(SCAN_MAX_LENGTH))

run-place:
	$(call run_layout,do-place)
	mkdir -p $(PLACED)
	cp $(RESULTS)/3_scan_chains.txt $(PLACED)/scan_chains.txt
	cp $(REPORTS)/3_density.rpt $(REPORTS)/2_utilization.rpt $(REPORTS)/3_timing_clocks.rpt $(REPORTS)/3_timing_paths.rpt $(PLACED)/
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED) TOP=$(TOP) \
	  $(call run_layout_script,flow/write_placed.tcl,$(PLACED)/write_placed.log)

# The flow's list of cells that repair may not use, for the sessions of our
# own that repair too.
HOLD_DONT_USE := $(shell sed -n '/^export DONT_USE_CELLS/,/[^\\]$$/p' flow/config.mk | sed 's/.*= *//; s/\\//')

# Hold margins of the test-mode repairs after the tree: the p99 gap at ff
# between the estimates after the tree and the routed extraction of release
# 1.0, over endpoints within 0.5 ns of a miss (0.120 ns in shift, 0.092 ns in
# capture). The ECO rounds repair what lies beyond it on the extraction.
HOLD_MARGIN_SHIFT   ?= 0.12
HOLD_MARGIN_CAPTURE ?= 0.10

# CLOCK TREE
# The trees, then setup and hold repair on them with the constraints read
# again (post_cts.tcl), and hold repair in shift and capture mode, each in a
# session of its own, since one session reads one mode's constraints.
CTS_INPUTS = $(STAMPS)/place $(SDC_FILES) flow/config.mk flow/pre_detail_place.tcl flow/dfi_read_delay.tcl \
  flow/net_span.tcl flow/pre_cts.tcl flow/dfi_outputs.tcl flow/clock_trunk.tcl flow/scan_en_tree.tcl flow/clock_sinks.tcl flow/clock_balance.tcl \
  flow/post_cts.tcl flow/test_hold.tcl flow/port_buffers.tcl flow/scan_domains.tcl flow/scan_reorder.tcl flow/repair_classes.tcl \
  tools/wire_estimates.tcl \
  tools/setup_repair.tcl

cts: place
	$(call stage_if_changed,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,$(LAYOUT_SETTINGS) $(HOLD_MARGIN_SHIFT) $(HOLD_MARGIN_CAPTURE) scan_max_length=$(SCAN_MAX_LENGTH))

run-cts:
	rm -f $(RESULTS)/4_*.odb $(RESULTS)/4_cts.sdc
	$(call run_layout,do-cts)
	mkdir -p $(BUILD)/cts
	cp $(RESULTS)/4_scan_chains.txt $(BUILD)/cts/scan_chains.txt
	HOLD_DB=$(RESULTS)/4_1_cts.odb HOLD_OUT=$(RESULTS)/4_2_hold_shift.odb HOLD_SDC=$(abspath constraints)/shift.sdc \
	  HOLD_MARGIN=$(HOLD_MARGIN_SHIFT) HOLD_SRAM_LIB=$(SRAM_LIB) HOLD_DONT_USE="$(HOLD_DONT_USE)" \
	  $(call run_layout_script,flow/test_hold.tcl,$(ORFS_WORK)/logs/sky130hd/$(TOP)/base/4_2_hold_shift.log)
	HOLD_DB=$(RESULTS)/4_2_hold_shift.odb HOLD_OUT=$(RESULTS)/4_3_hold_capture.odb HOLD_SDC=$(abspath constraints)/capture.sdc \
	  HOLD_MARGIN=$(HOLD_MARGIN_CAPTURE) HOLD_SRAM_LIB=$(SRAM_LIB) HOLD_DONT_USE="$(HOLD_DONT_USE)" \
	  $(call run_layout_script,flow/test_hold.tcl,$(ORFS_WORK)/logs/sky130hd/$(TOP)/base/4_3_hold_capture.log)
	cp $(RESULTS)/4_3_hold_capture.odb $(RESULTS)/4_cts.odb

# ROUTING
# Global routing with its repair and antenna repair, detailed routing and
# fill cells.
ROUTE_INPUTS = $(STAMPS)/cts flow/config.mk flow/pre_detail_place.tcl flow/dfi_read_delay.tcl flow/pre_global_route.tcl \
  flow/reset_spacing.tcl flow/repair_classes.tcl flow/net_span.tcl flow/clock_sinks.tcl flow/dfi_outputs.tcl tools/wire_estimates.tcl

route: cts
	$(call stage_if_changed,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,$(LAYOUT_SETTINGS))

run-route:
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_route.sdc
	$(call run_layout,do-route)

# ECO
# Slew, load and timing repair on the routed database with each corner's
# extraction, then an incremental route. The router's own result stays in
# 5_3_fillcell.odb, and the repaired one replaces its copy 5_route.odb,
# which the final stage reads. Figures before and after come from one
# corner a session.
ECO          := $(BUILD)/eco
ECO_CORNERS  := ss_100C_1v60:max ff_n40C_1v95:min
# One round a mode, each on a fresh extraction of the round before: slew,
# load, setup and hold in func, then slew alone twice, the first in shift
# mode, where the scan wires are timed (one slew round left 8 pins over the
# limit on wires that it had added itself), then hold alone
# in shift and in capture, which the larger drivers of the slew rounds can
# break (a scan input missed by 0.031 ns when they came last), and a last
# slew round for the antenna buffers of the hold rounds. Ahead of them, one
# round mends the slew of long tree nets and two re-balance clk_core on the
# extraction: every leaf whose latest sink lies 0.55 ns or more below the
# latest one is padded to 0.35 ns below it, since no pad adds less than about
# 0.25 ns and one takes only a shortfall of 0.2 ns or more. At 0.4 ns a
# leaf 0.603 ns below the latest sink stayed unpadded (r37). The DFI
# subtrees keep the arrival that the balance gave them.
# The recovery round times its changes in grade 2's functional mode and
# reads every other mode and grade from tables of slack by cell, which
# sessions of their own write on the round's extraction. It follows the hold
# rounds, so that it times their buffers, and the shift round's hold
# buffers cannot land on a path that it has narrowed: before them, they took
# a functional path to -0.36 ns (r57). The last round
# keeps router contacts off the cells' own contacts, which only the cell
# GDS holds (r52, r56); it times nothing, so it gets no extraction of its
# own.
# The late rounds repeat the functional, shift and capture rounds on the
# open extractor's reading of the layout, which is sign-off's, and the
# figures after the stage come from it too; the rounds before them read the
# layout tool's own extraction, which missed a load and a slew over their
# limits, a setup path by 0.09 ns and a capture hold path by 0.02 ns at
# sign-off (r60).
ECO_MODES    := clock_slew clock clock_again func slew slew_again shift capture recover slew_last \
  late_func late_shift late_capture contacts
ECO_EXTRACTOR ?= openroad -no_splash -threads 1
ECO_LEFS      = $(CELL_LEFS) $(SRAM_LEF)
RECOVER_SESSIONS := 1:func 1:capture 1:shift 2:capture 2:shift
CONTACT_CELL_GDS ?= $(PDK_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
PYTHON_EXE       ?= python3
ECO_CLOCK    := ECO_CLOCK_WINDOW=0.35
ECO_VARIABLES = ECO_SDC=$(abspath constraints/func.sdc) ECO_SRAM_LIB=$(SRAM_LIB) EXTRACT_LEFS="$(ECO_LEFS)"
# The slow corner's slew again in shift mode, on the SPEF of its functional
# session; $(1) database, $(2) folder.
eco_shift_slew = ECO_CORNER=ss_100C_1v60 ECO_RC=max ECO_DB=$(1) ECO_OUT=$(2) ECO_MEASURE_MODE=shift \
  ECO_SDC=$(abspath constraints/shift.sdc) ECO_SRAM_LIB=$(SRAM_LIB) $(call run_layout_script,flow/eco_measure.tcl,$(2)/ss_100C_1v60_shift.log)
# One round; $(1) mode, $(2) input database, $(3) SDC, $(4) folder of the
# input's extraction.
eco_round = ECO_MODE=$$(echo $(1) | sed 's/^late_//') ECO_INPUT=$(2) ECO_OUTPUT=$(RESULTS)/5_4_eco_$(1).odb ECO_SPEF_DIR=$(4) ECO_REPORTS=$(ECO)/$(1) \
  ECO_DONT_USE="$(SYNTH_DONT_USE) $(HOLD_DONT_USE)" ECO_SDC=$(3) ECO_SRAM_LIB=$(SRAM_LIB) $(ECO_CLOCK) \
  CONTACT_CELL_GDS=$(CONTACT_CELL_GDS) CONTACT_PYTHON=$(PYTHON_EXE) \
  $(call run_layout_script,flow/eco_repair.tcl,$(ECO)/repair_$(1).log)
ECO_INPUTS = $(STAMPS)/route $(SDC_FILES) $(SRAM_LIB) flow/sdc_strict.tcl flow/pre_global_route.tcl flow/repair_classes.tcl \
  flow/reset_spacing.tcl flow/pre_detail_place.tcl flow/dfi_read_delay.tcl flow/eco_measure.tcl flow/eco_repair.tcl flow/net_span.tcl \
  flow/clock_sinks.tcl flow/dfi_outputs.tcl flow/eco_recover.tcl flow/eco_slacks.tcl flow/contact_query.tcl \
  flow/cell_contacts.py $(CONTACT_CELL_GDS) constraints/shift.sdc constraints/capture.sdc flow/open_extract.tcl

eco: route
	$(call stage_if_changed,eco,$(ECO_INPUTS),$(RESULTS)/5_4_eco.odb,$(LAYOUT_SETTINGS) $(ECO_CORNERS) $(ECO_MODES) $(ECO_CLOCK) $(RECOVER_SESSIONS) $(SYNTH_DONT_USE) $(ECO_EXTRACTOR))
	@cat $(ECO)/figures.txt

run-eco:
	rm -rf $(ECO) $(RESULTS)/5_4_eco*.odb
	mkdir -p $(ECO)/before $(ECO)/after
	for pair in $(ECO_CORNERS); do \
	  ECO_CORNER=$${pair%:*} ECO_RC=$${pair#*:} ECO_DB=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(ECO)/before $(ECO_VARIABLES) \
	    $(call run_layout_script,flow/eco_measure.tcl,$(ECO)/before/$${pair%:*}.log); \
	done
	$(call eco_shift_slew,$(RESULTS)/5_3_fillcell.odb,$(ECO)/before)
	input=$(RESULTS)/5_3_fillcell.odb; \
	for mode in $(ECO_MODES); do \
	  mkdir -p $(ECO)/$$mode; \
	  sdc=$(abspath constraints)/$${mode#late_}.sdc; case $$mode in slew) sdc=$(abspath constraints/shift.sdc);; slew*|clock*|contacts|recover) sdc=$(abspath constraints/func.sdc);; esac; \
	  extractor=""; case $$mode in late_*) extractor="$(ECO_EXTRACTOR)";; esac; \
	  spef=$(ECO)/before; \
	  if [ $$input != $(RESULTS)/5_3_fillcell.odb ] && [ $$mode != contacts ]; then \
	    spef=$(ECO)/$$mode; \
	    for pair in $(ECO_CORNERS); do \
	      ECO_CORNER=$${pair%:*} ECO_RC=$${pair#*:} ECO_DB=$$input ECO_OUT=$$spef ECO_EXTRACTOR="$$extractor" $(ECO_VARIABLES) \
	        $(call run_layout_script,flow/eco_measure.tcl,$$spef/$${pair%:*}.log); \
	    done; \
	    $(call eco_shift_slew,$$input,$$spef); \
	  fi; \
	  tables=""; \
	  if [ $$mode = recover ]; then \
	    for session in $(RECOVER_SESSIONS); do \
	      table=$(ECO)/$$mode/slacks_$${session%:*}_$${session#*:}.txt; tables="$$tables $$table"; \
	      SPEED_GRADE=$${session%:*} ECO_DB=$$input ECO_SPEF_DIR=$$spef ECO_SDC=$(abspath constraints)/$${session#*:}.sdc \
	        ECO_SRAM_LIB=$(SRAM_LIB) ECO_SLACKS=$$table $(call run_layout_script,flow/eco_slacks.tcl,$$table.log); \
	    done; \
	  fi; \
	  ECO_SLACK_TABLES="$$tables" $(call eco_round,$$mode,$$input,$$sdc,$$spef); \
	  if [ -f $(RESULTS)/5_4_eco_$$mode.odb ]; then \
	    input=$(RESULTS)/5_4_eco_$$mode.odb; \
	  else \
	    grep "^eco: .*routing violations remain" $(ECO)/repair_$$mode.log; \
	    echo "$$mode round: not written, the previous result goes on" >> $(ECO)/rounds.txt; \
	  fi; \
	done; \
	cp $$input $(RESULTS)/5_4_eco.odb
	for pair in $(ECO_CORNERS); do \
	  ECO_CORNER=$${pair%:*} ECO_RC=$${pair#*:} ECO_DB=$(RESULTS)/5_4_eco.odb ECO_OUT=$(ECO)/after ECO_EXTRACTOR="$(ECO_EXTRACTOR)" $(ECO_VARIABLES) \
	    $(call run_layout_script,flow/eco_measure.tcl,$(ECO)/after/$${pair%:*}.log) || exit 1; \
	done
	$(call eco_shift_slew,$(RESULTS)/5_4_eco.odb,$(ECO)/after)
	for step in before after; do sed "s/^/$$step /" $(ECO)/$$step/*_summary.txt; done > $(ECO)/figures.txt
	if [ -f $(ECO)/rounds.txt ]; then cat $(ECO)/rounds.txt >> $(ECO)/figures.txt; fi
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# The contact round alone, on the database that went into it, for a build
# whose ECO stage has run; its result replaces the stage's, and make
# run-final then writes the GDS from it. The stage's figures stay as they
# were, since the round changes no cell.
.PHONY: eco-contacts
eco-contacts: $(SRAM_LIB)
	mkdir -p $(ECO)/contacts
	$(call eco_round,contacts,$(RESULTS)/5_4_eco_late_capture.odb,$(abspath constraints/func.sdc),$(ECO)/before)
	cp $(RESULTS)/5_4_eco_contacts.odb $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# FINAL DATABASE AND GDS
# The final report writes the DEF that sign-off reads; the merged GDS then
# gets its pin shapes copied to drawn metal.
FINAL     := $(BUILD)/final
FINAL_DEF := $(FINAL)/$(TOP).def
FINAL_GDS := $(FINAL)/$(TOP).gds
FINAL_INPUTS = $(STAMPS)/eco flow/config.mk flow/gds_pins.py

final: eco
	$(call stage_if_changed,final,$(FINAL_INPUTS),$(FINAL_GDS),$(LAYOUT_SETTINGS) $(shell klayout -v))

gds: final

# The GDS merge places each SRAM by its LEF view: without the view it takes
# a dummy, and the macros land mirrored about their own edge (r56).
run-final: $(SRAM_LEF)
	rm -f $(RESULTS)/6_*
	$(call run_layout,do-finish)
	$(call run_layout,do-gds)
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.v $(FINAL)/$(TOP).v
	klayout -b -r flow/gds_pins.py -rd source=$(RESULTS)/6_final.gds -rd target=$(FINAL_GDS)

# CONTACT QUERY
# Router contacts against the cells' own contacts from the cell GDS, on a
# routed database as it stands (CONTACT_DB, the final one by default); it
# fails on each pair that the deck's contact rules refuse, as the ECO's
# contact round does after its repair.
CONTACT_DB    ?= $(RESULTS)/6_final.odb
CONTACT_QUERY ?= $(BUILD)/contact_query

.PHONY: contact-query test-contact-query
contact-query:
	@mkdir -p $(CONTACT_QUERY)
	@status=0; \
	CONTACT_DB=$(abspath $(CONTACT_DB)) CONTACT_OUT=$(CONTACT_QUERY) CONTACT_CELL_GDS=$(CONTACT_CELL_GDS) CONTACT_PYTHON=$(PYTHON_EXE) \
	  $(call layout_script_status,scripts/contact_query.tcl,$(CONTACT_QUERY)/contact_query.log); \
	grep "^cell contacts\|^ \|^contact\|FLW-09" $(CONTACT_QUERY)/contact_query.log || tail -20 $(CONTACT_QUERY)/contact_query.log; \
	exit $$status

# The query must stop on a cell GDS that lacks a placed master (the kit's,
# less the tap cell, written to the build folder), on the database at
# CONTACT_DB. It must find r52's contact on a copy of the database that
# went into that run's last ECO round, at CONTACT_CASE_DB; without that
# copy the test fails as not run.
CONTACT_CASE_DB  ?= $(dir $(BUILD))r52/5_4_eco_slew_last.odb
CONTACT_BAD_GDS  := $(BUILD)/contact_test/cells_without_tap.gds
CONTACT_CASE     := u_sequencer.gap_write\[1\]$$_DFFE_PN1P_ (sky130_fd_sc_hd__sdfstp_1 R0) pin SET_B, net net97503

test-contact-query:
	@mkdir -p $(dir $(CONTACT_BAD_GDS))
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_cell(layout.cell("sky130_fd_sc_hd__tapvpwrvgnd_1").cell_index()); layout.write(sys.argv[2])' \
	  $(CONTACT_CELL_GDS) $(CONTACT_BAD_GDS)
	@if $(MAKE) --no-print-directory contact-query CONTACT_CELL_GDS=$(CONTACT_BAD_GDS) CONTACT_QUERY=$(BUILD)/contact_test/bad \
	    > $(BUILD)/contact_test/bad.log 2>&1; then \
	  echo "the contact query passed a cell GDS without the tap cell"; exit 1; \
	fi; \
	echo "cell GDS without the tap cell:"; \
	grep "sky130_fd_sc_hd__tapvpwrvgnd_1: no such cell" $(BUILD)/contact_test/bad.log || { tail -5 $(BUILD)/contact_test/bad.log; exit 1; }
	@if [ ! -f $(CONTACT_CASE_DB) ]; then \
	  echo "known case not run: no copy of r52's last ECO input at $(CONTACT_CASE_DB)"; exit 1; \
	fi; \
	if $(MAKE) --no-print-directory contact-query CONTACT_DB=$(CONTACT_CASE_DB) CONTACT_QUERY=$(BUILD)/contact_test/r52 \
	    > $(BUILD)/contact_test/r52.log 2>&1; then \
	  echo "the contact query found nothing on r52's copy"; exit 1; \
	fi; \
	echo "r52's last ECO input:"; \
	grep -F 'contact fault ct.1_b: $(CONTACT_CASE)' $(BUILD)/contact_test/r52.log || { tail -5 $(BUILD)/contact_test/r52.log; exit 1; }

# CLOCK CONTROLLER TRIAL
# The clk_core controller alone on the placed database, at the slow corner:
# pulse gate and mux with 1, 3, 4, 6 and 17 branch roots on the mux.
CONTROLLER_TRIAL = $(BUILD)/controller_trial.txt

.PHONY: controller-trial clock-estimate clock-estimate-route
controller-trial: place
	TRIAL_DB=$(RESULTS)/3_place.odb TRIAL_SRAM_LIB=$(SRAM_LIB) TRIAL_OUT=$(CONTROLLER_TRIAL) \
	  $(call run_layout_script,scripts/controller_trial.tcl,$(BUILD)/controller_trial.log)
	@cat $(CONTROLLER_TRIAL)

# PLACED TREE
# Arrivals per class of sink at the slow corner on placement estimates, in
# func and capture, with the stage table of each class's latest sink: the
# tree as built and the tree after the balance.
CLOCK_ESTIMATE = $(BUILD)/clock_estimate

clock-estimate: cts
	@mkdir -p $(CLOCK_ESTIMATE)
	for database in 4_1_unbalanced 4_cts; do \
	  for mode in func capture; do \
	    CLOCK_DB=$(RESULTS)/$$database.odb CLOCK_SRAM_LIB=$(SRAM_LIB) CLOCK_MODE=$$mode \
	      CLOCK_OUT=$(CLOCK_ESTIMATE)/$${database}_$$mode.txt \
	      $(call run_layout_script,scripts/clock_estimate.tcl,$(CLOCK_ESTIMATE)/$${database}_$$mode.log); \
	  done; \
	done
	@head -15 $(CLOCK_ESTIMATE)/4_1_unbalanced_func.txt $(CLOCK_ESTIMATE)/4_cts_func.txt $(CLOCK_ESTIMATE)/4_cts_capture.txt

# The same on the global routes of the balanced tree, which show the
# detours that the placed estimate cannot see. Global routing runs here
# outside the route stage, whose checksum is dropped, so that the next route
# stage starts again from the tree.
clock-estimate-route: cts
	@mkdir -p $(CLOCK_ESTIMATE)
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_route.sdc $(STAMPS)/route
	$(call run_layout,do-5_1_grt)
	for mode in func capture; do \
	  CLOCK_DB=$(RESULTS)/5_1_grt.odb CLOCK_SRAM_LIB=$(SRAM_LIB) CLOCK_MODE=$$mode CLOCK_GLOBAL_ROUTES=1 \
	    CLOCK_OUT=$(CLOCK_ESTIMATE)/5_1_grt_$$mode.txt \
	    $(call run_layout_script,scripts/clock_estimate.tcl,$(CLOCK_ESTIMATE)/5_1_grt_$$mode.log); \
	done
	@head -12 $(CLOCK_ESTIMATE)/5_1_grt_func.txt

# DFI OUTPUT PATHS
# The worst path of each DFI output register at the slow corner, on the
# clock report's extraction of the final layout, in its parts.
DFI_PATHS = $(BUILD)/dfi_paths

dfi-paths: final
	@test -f $(CLOCK_REPORT)/ss_100C_1v60.spef || { echo "no extraction in $(CLOCK_REPORT): run make clock-report first"; exit 1; }
	DFI_DB=$(RESULTS)/6_final.odb DFI_SPEF=$(CLOCK_REPORT)/ss_100C_1v60.spef DFI_SRAM_LIB=$(SRAM_LIB) DFI_OUT=$(DFI_PATHS) \
	  $(call run_layout_script,scripts/dfi_output_paths.tcl,$(BUILD)/dfi_paths.log)
	@cat $(DFI_PATHS)/summary.txt

# CLOCK TREES
# Insertion, skew and clock-pin slew of every tree at each corner and mode
# on the final layout, with the constraints of the speed grade GRADE; the
# test run holds the report to tightened limits, on which it must fail.
CLOCK_REPORT = $(GRADE_OUT)/clock_report
CLOCK_LIMITS ?=
CLOCK_DB     ?= $(RESULTS)/6_final.odb

clock-report: final
	CLOCK_DB=$(CLOCK_DB) CLOCK_OUT=$(CLOCK_REPORT) CLOCK_SRAM_LIB=$(SRAM_LIB) CLOCK_THREADS=$(THREADS) CLOCK_GRADE=$(GRADE) \
	  CLOCK_LIMITS=$(abspath $(CLOCK_LIMITS)) $(call run_layout_script,scripts/clock_report.tcl,$(GRADE_OUT)/clock_report.log)
	@sed -n '/^corner/,$$p' $(GRADE_OUT)/clock_report.log

test-clock-report: final
	@if $(MAKE) --no-print-directory clock-report CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl \
	    CLOCK_REPORT=$(BUILD)/clock_report_tight > $(BUILD)/clock_report_tight.log 2>&1; then \
	  echo "the clock report passed tests/cases/clock_limits_tight.tcl"; exit 1; \
	else \
	  grep -c "FAIL" $(BUILD)/clock_report_tight.log | sed 's/^/rows failed on the tightened limits: /'; \
	fi

# ESTIMATES AGAINST EXTRACTION
# Hold slack per endpoint in every mode at ss and ff, and slew and load per
# driver at ss, on the final database with placement and global-route
# estimates and with sign-off's extraction. It reads the final layout and
# sign-off's parasitics as they stand, so that no stage runs again here.
ESTIMATE_GAP    ?= $(BUILD)/estimate_gap
GAP_DB          ?= $(RESULTS)/6_final.odb
GAP_SPEF_DIR    ?= $(dir $(BUILD))signoff/$(TOP)/parasitics
GAP_CONSTRAINTS ?= constraints

.PHONY: estimate-gap
estimate-gap: $(SRAM_LIB)
	rm -rf $(ESTIMATE_GAP)
	GAP_DB=$(GAP_DB) GAP_SPEF_DIR=$(GAP_SPEF_DIR) GAP_CONSTRAINTS=$(abspath $(GAP_CONSTRAINTS)) GAP_OUT=$(ESTIMATE_GAP) \
	  GAP_SRAM_LIB=$(SRAM_LIB) GAP_THREADS=2 GAP_SESSIONS=3 \
	  $(call run_layout_script,scripts/estimate_gap.tcl,$(BUILD)/estimate_gap.log)
	@cat $(ESTIMATE_GAP)/estimate_gap.txt

# HOLD BUFFERS BY ENDPOINT
# Every hold buffer of one database with the endpoints that it drives and
# the step that added it, and in each mode the hold slack of those
# endpoints with the clock arrivals at launch and capture, at ff unless
# TRACE_CORNER names another corner. A routed database is extracted as the
# clock report does, unless TRACE_SPEF names a SPEF; a step database before
# routing is timed on the estimates of its repair. TRACE_RESULTS and
# TRACE_CONSTRAINTS may name another build and checkout, which are only
# read. TRACE_REFERENCE names the folder of another trace, whose endpoints
# are then timed too and compared; for figures of both sides, each is run
# again with the other as its reference.
HOLD_TRACE        ?= $(BUILD)/hold_trace
TRACE_RESULTS     ?= $(RESULTS)
TRACE_STAGE       ?= 6_final
TRACE_CORNER      ?= ff_n40C_1v95
TRACE_CONSTRAINTS ?= constraints
TRACE_SPEF        ?=
TRACE_REFERENCE   ?=

.PHONY: hold-trace
hold-trace: $(SRAM_LIB)
	rm -rf $(HOLD_TRACE)
	mkdir -p $(HOLD_TRACE)
	TRACE_RESULTS=$(abspath $(TRACE_RESULTS)) TRACE_STAGE=$(TRACE_STAGE) TRACE_CORNER=$(TRACE_CORNER) \
	  TRACE_CONSTRAINTS=$(abspath $(TRACE_CONSTRAINTS)) \
	  TRACE_SPEF=$(if $(TRACE_SPEF),$(abspath $(TRACE_SPEF))) TRACE_REFERENCE=$(if $(TRACE_REFERENCE),$(abspath $(TRACE_REFERENCE))) \
	  TRACE_OUT=$(abspath $(HOLD_TRACE)) TRACE_SRAM_LIB=$(SRAM_LIB) TRACE_THREADS=$(THREADS) \
	  $(call run_layout_script,scripts/hold_trace.tcl,$(HOLD_TRACE)/hold_trace.log)
	@cat $(HOLD_TRACE)/hold_trace.txt

# RESET NETS AGAINST THEIR NEIGHBOURS
# Every net ahead of an asynchronous set or reset pin on the final layout,
# against the couplings of each corner's extraction, with the neighbours'
# slews in the functional mode of the speed grade GRADE; NOISE_SPEF_DIR may
# name other parasitics (one CORNER.spef each). The test run lowers the limit,
# on which the check must fail.
RESET_NOISE     = $(GRADE_OUT)/reset_noise
RESET_NOISE_DB ?= $(RESULTS)/6_final.odb
NOISE_LIMIT    ?=
NOISE_SPEF_DIR ?=

reset-noise: final
	NOISE_DB=$(RESET_NOISE_DB) NOISE_OUT=$(RESET_NOISE) NOISE_SRAM_LIB=$(SRAM_LIB) NOISE_SDC=$(abspath constraints/func.sdc) \
	  NOISE_GRADE=$(GRADE) NOISE_THREADS=$(THREADS) NOISE_LIMIT=$(NOISE_LIMIT) \
	  NOISE_SPEF_DIR=$(if $(NOISE_SPEF_DIR),$(abspath $(NOISE_SPEF_DIR))) \
	  $(call run_layout_script,scripts/reset_noise.tcl,$(GRADE_OUT)/reset_noise.log)
	@cat $(RESET_NOISE)/reset_noise.txt

test-reset-noise: final
	@if $(MAKE) --no-print-directory reset-noise NOISE_LIMIT=0.05 RESET_NOISE=$(BUILD)/reset_noise_low \
	    > $(BUILD)/reset_noise_low.log 2>&1; then \
	  echo "the reset noise check passed a limit of 0.05"; exit 1; \
	else \
	  grep -c "FAIL$$" $(BUILD)/reset_noise_low/reset_noise.txt | sed 's/^/rows over the lowered limit: /'; \
	fi

# SRAM ADDRESS AND MASK PIN SLEW
# Every address and mask pin of the eight macros at ss, in every mode, on
# its own extraction of the final layout. SRAM_SLEW_EDIT names a Tcl file
# that changes the database before it is measured, such as
# tests/cases/sram_address_weak_driver.tcl, on which the check must fail.
SRAM_SLEW      ?= $(BUILD)/sram_pin_slew
SRAM_SLEW_DB   ?= $(RESULTS)/6_final.odb
SRAM_SLEW_EDIT ?=

.PHONY: sram-pin-slew test-sram-pin-slew
sram-pin-slew: final
	SRAM_SLEW_DB=$(SRAM_SLEW_DB) SRAM_SLEW_OUT=$(SRAM_SLEW) SRAM_SLEW_SRAM_LIB=$(SRAM_LIB) SRAM_SLEW_THREADS=$(THREADS) \
	  SRAM_SLEW_EDIT=$(if $(SRAM_SLEW_EDIT),$(abspath $(SRAM_SLEW_EDIT))) \
	  $(call run_layout_script,scripts/sram_pin_slew.tcl,$(BUILD)/sram_pin_slew.log)
	@cat $(SRAM_SLEW)/sram_pin_slew.txt

test-sram-pin-slew: final
	@if $(MAKE) --no-print-directory sram-pin-slew SRAM_SLEW_EDIT=tests/cases/sram_address_weak_driver.tcl \
	    SRAM_SLEW=$(BUILD)/sram_pin_slew_weak > $(BUILD)/sram_pin_slew_weak.log 2>&1; then \
	  echo "the SRAM pin slew check passed tests/cases/sram_address_weak_driver.tcl"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/sram_pin_slew_weak/sram_pin_slew.txt \
	    || { echo "the check failed with no row over the limit: see $(BUILD)/sram_pin_slew_weak.log"; exit 1; }; \
	fi

# HAND-OFF VIEWS
# Written from the final results as they stand, so that no stage runs
# again here; after a change, make final comes first. One GDS, abstract,
# netlist and SPEF per corner serve both speed grades, and each grade has
# its own SDC per mode and timing model per mode and corner, named after
# its sign-off configuration. Every view is written in a layout session of
# its own with one corner's libraries and parasitics loaded, since with
# several corners loaded the fast model takes the slow delays.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
HANDOFF_MODES   := func shift capture
HANDOFF_INPUTS  := $(RESULTS)/6_final.odb $(FINAL_GDS) $(BUILD)/cts/scan_chains.txt
HANDOFF_CHAINS  ?= $(BUILD)/cts/scan_chains.txt
HANDOFF_GRADES  := $(foreach grade,$(GRADES),$(grade):$(call grade_config,$(grade)))
HANDOFF_VIEWS = gds/$(TOP).gds lef/$(TOP).lef netlist/$(TOP).v netlist/$(TOP)_power.v scan/$(TOP)_scan_chains.txt \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),sdc/$(call grade_config,$(grade))_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/$(TOP)_$(corner).spef \
    $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),lib/$(call grade_config,$(grade))_$(mode)_$(corner).lib)))
HANDOFF_SESSION = HANDOFF_OUT=$(HANDOFF) HANDOFF_TOP=$(TOP) HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SRAM_LIB=$(SRAM_LIB)

.PHONY: handoff test-scan-trace check-lef test-check-lef port-figures
$(HANDOFF_INPUTS):
	$(MAKE) --no-print-directory final

handoff: $(HANDOFF_INPUTS) $(SRAM_LIB)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib log netlist scan sdc spef)
	cp $(FINAL_GDS) $(HANDOFF)/gds/$(TOP).gds
	HANDOFF_STEP=abstract $(HANDOFF_SESSION) \
	  $(call run_layout_script,scripts/handoff_views.tcl,$(HANDOFF)/log/abstract.log)
	python3 scripts/scan_chains.py $(HANDOFF_CHAINS) $(HANDOFF)/netlist/$(TOP).v -o $(HANDOFF)/scan/$(TOP)_scan_chains.txt \
	  > $(HANDOFF)/log/scan_chains.log 2>&1 || { grep -h "^FAIL\|^scan_chains:" $(HANDOFF)/log/scan_chains.log; exit 1; }
	for entry in $(HANDOFF_GRADES); do \
	  grade=$${entry%%:*}; name=$${entry#*:}; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_STEP=sdc HANDOFF_GRADE=$$grade HANDOFF_NAME=$$name HANDOFF_MODE=$$mode $(HANDOFF_SESSION) \
	      $(call run_layout_script,scripts/handoff_views.tcl,$(HANDOFF)/log/sdc_$${name}_$$mode.log); \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=extract HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) \
	    $(call run_layout_script,scripts/handoff_views.tcl,$(HANDOFF)/log/extract_$$corner.log); \
	  for entry in $(HANDOFF_GRADES); do \
	    grade=$${entry%%:*}; name=$${entry#*:}; \
	    for mode in $(HANDOFF_MODES); do \
	      HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_GRADE=$$grade HANDOFF_NAME=$$name HANDOFF_MODE=$$mode \
	        $(HANDOFF_SESSION) $(call run_layout_script,scripts/handoff_views.tcl,$(HANDOFF)/log/model_$${name}_$${mode}_$$corner.log); \
	    done; \
	  done; \
	done
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF)/$$view ]; then \
	    printf '%10d  %s\n' $$(stat -c %s $(HANDOFF)/$$view) $$view; \
	  else \
	    echo "MISSING $$view"; missing=1; \
	  fi; \
	done; \
	exit $$missing

# The chain trace must fail on a stitch order with two flops swapped.
test-scan-trace: $(HANDOFF_INPUTS)
	mkdir -p $(BUILD)/scan_trace_test
	sed '2{h;d};3{G}' $(BUILD)/cts/scan_chains.txt > $(BUILD)/scan_trace_test/swapped.txt
	@if python3 scripts/scan_chains.py $(BUILD)/scan_trace_test/swapped.txt $(FINAL)/$(TOP).v \
	    -o $(BUILD)/scan_trace_test/scan_chains.txt > $(BUILD)/scan_trace_test/trace.log 2>&1; then \
	  echo "the chain trace passed a swapped stitch order"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/scan_trace_test/trace.log; \
	fi

# ABSTRACT CHECK
# The abstract read back alone with the technology LEF, every pin compared
# with the final DEF, and the obstructions held to met1 to met4 over the
# block and met5 between the supply straps. The test moves one pin of a
# copy by 1 um and must fail.
TECH_LEF       := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
LEF_CHECK_FILE ?= $(HANDOFF)/lef/$(TOP).lef
LEF_CHECK_DIR  ?= $(HANDOFF)/check

$(HANDOFF)/lef/$(TOP).lef:
	$(MAKE) --no-print-directory handoff

check-lef: $(LEF_CHECK_FILE)
	mkdir -p $(LEF_CHECK_DIR)
	LEF_TOP=$(TOP) LEF_TECH=$(TECH_LEF) LEF_FILE=$(abspath $(LEF_CHECK_FILE)) LEF_DUMP=$(LEF_CHECK_DIR)/abstract.txt \
	  $(call run_layout_script,scripts/lef_pins.tcl,$(LEF_CHECK_DIR)/read.log)
	python3 scripts/check_lef.py $(LEF_CHECK_DIR)/abstract.txt $(FINAL_DEF) > $(LEF_CHECK_DIR)/check_lef.log 2>&1; \
	  status=$$?; cat $(LEF_CHECK_DIR)/check_lef.log; exit $$status

test-check-lef: $(HANDOFF)/lef/$(TOP).lef
	mkdir -p $(BUILD)/lef_check_test
	awk '/^  PIN / && !pin {pin = 1} pin && /^ *RECT / && !moved {$$3 += 1; $$5 += 1; moved = 1} {print}' \
	  $(HANDOFF)/lef/$(TOP).lef > $(BUILD)/lef_check_test/moved.lef
	@if $(MAKE) --no-print-directory check-lef LEF_CHECK_FILE=$(BUILD)/lef_check_test/moved.lef \
	    LEF_CHECK_DIR=$(BUILD)/lef_check_test > $(BUILD)/lef_check_test/test.log 2>&1; then \
	  echo "the abstract check passed a moved pin"; exit 1; \
	else \
	  grep "^FAIL\|^check_lef:" $(BUILD)/lef_check_test/test.log; \
	fi

# PORT FIGURES
# The func models against the block's own port timing at ss and ff, as the
# table in the integration notes. PORT_RUN and PORT_COMMIT name the layout
# run that the figures come from.
PORT_FIGURES := $(HANDOFF)/port_figures
PORT_RUN     ?= r13
PORT_COMMIT  ?= 5e31863
PORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
PORT_MARKER  ?= PORT FIGURES

port-figures: $(HANDOFF)/lef/$(TOP).lef $(SRAM_LIB)
	mkdir -p $(PORT_FIGURES)
	for corner in $(PORT_CORNERS); do \
	  PORT_CORNER=$$corner PORT_DB=$(RESULTS)/6_final.odb PORT_SRAM_LIB=$(SRAM_LIB) \
	  PORT_SPEF=$(HANDOFF)/spef/$(TOP)_$$corner.spef PORT_OUT=$(PORT_FIGURES)/$$corner.txt \
	    $(call run_layout_script,scripts/port_timing.tcl,$(PORT_FIGURES)/$$corner.log); \
	done
	python3 scripts/model_table.py --run $(PORT_RUN) --commit $(PORT_COMMIT) --models $(HANDOFF)/lib \
	  --ports $(PORT_FIGURES) --clock-report $(BUILD)/clock_report.log --top $(TOP) --document doc/integration.rst \
	  --marker "$(PORT_MARKER)"

# PICTURES
# Cells by unit and the clk_core tree of the final database, and the
# congestion that global routing left, each drawn from a text dump of its
# database; the caption names the commit of the checkout.
PICTURES     ?= $(BUILD)/pictures
PICTURE_OUT  ?= doc
# The caption names the commit, and the tracked files that differ from it,
# since a run's own output (the pictures of an earlier run) can make the
# tree dirty.
PICTURE_CHANGED = $(strip $(shell git status --porcelain --untracked-files=no 2>/dev/null | awk '{print $$2}'))
PICTURE_RUN  ?= commit $(shell git rev-parse --short HEAD)$(if $(PICTURE_CHANGED), with $(PICTURE_CHANGED) changed)
PICTURE_MARKED ?=
PICTURE_ROOT := u_core_clock.u_clock_select.u_cell

.PHONY: pictures
# Routed length of each long clock wire against its driver-to-load distance.
clock-wires: final
	WIRES_DB=$(RESULTS)/6_final.odb WIRES_OUT=$(BUILD)/clock_wires.txt \
	  $(call run_layout_script,scripts/clock_wires.tcl,$(BUILD)/clock_wires.log)
	cat $(BUILD)/clock_wires.txt

pictures: final
	mkdir -p $(PICTURES) $(PICTURE_OUT)
	for step in cells clock congestion; do \
	  database=$(RESULTS)/6_final.odb; [ $$step = congestion ] && database=$(RESULTS)/5_1_grt.odb; \
	  PICTURE_STEP=$$step PICTURE_DB=$$database PICTURE_DATA=$(PICTURES)/$$step.txt PICTURE_CLOCK_ROOT=$(PICTURE_ROOT) \
	    $(call run_layout_script,scripts/picture_data.tcl,$(PICTURES)/$$step.log); \
	done
	python3 scripts/layout_pictures.py --data $(PICTURES) --run "$(PICTURE_RUN)" --output $(PICTURE_OUT) \
	  $(if $(PICTURE_MARKED),--marked $(PICTURE_MARKED))
	python3 scripts/section_congestion.py $(PICTURES)/congestion.txt > $(PICTURES)/sections.txt
	cat $(PICTURES)/sections.txt

picture: pictures

# CELLS BY SOURCE
# Every cell of the final database that synthesis did not make, counted by
# the step that added it and the cause that its name and master give, with
# the synthesized cells that later steps resized or removed, so that the
# parts sum to the final standard-cell area. Each database is dumped in a
# session of its own, four at a time. CELL_RESULTS may name the results of
# another build, which are only read. Where the two hold sessions' own
# databases are missing, 4_cts.odb, which both of them wrote, stands for
# the pair.
CELL_SOURCES   ?= $(BUILD)/cell_sources
CELL_RESULTS   ?= $(RESULTS)
CELL_RUN       ?= commit $(shell git describe --always --dirty)
CELL_REFERENCE ?= 1_synth
CELL_STAGES    ?= 2_1_floorplan 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 4_2_hold_shift \
  4_3_hold_capture 5_1_grt 5_2_route 5_3_fillcell $(addprefix 5_4_eco_,$(ECO_MODES)) 6_final
CELL_MERGED    ?= 4_2_hold_shift+4_3_hold_capture=4_cts
CELL_OPTIONS    = --reference $(CELL_REFERENCE) --merged "$(CELL_MERGED)"
CELL_DUMPS      = $(foreach stage,$(CELL_REFERENCE) $(CELL_DATABASES),$(CELL_SOURCES)/dumps/$(stage).txt)

.PHONY: cell-sources cell-dumps test-cell-sources
cell-sources:
	rm -rf $(CELL_SOURCES)
	mkdir -p $(CELL_SOURCES)/dumps
	python3 scripts/cell_sources.py $(CELL_OPTIONS) --stages "$(CELL_STAGES)" --results $(CELL_RESULTS) --databases \
	  > $(CELL_SOURCES)/databases.txt || { cat $(CELL_SOURCES)/databases.txt; exit 1; }
	$(MAKE) --no-print-directory -j 4 cell-dumps THREADS=1 CELL_DATABASES="$$(cat $(CELL_SOURCES)/databases.txt)"
	python3 scripts/cell_sources.py $(CELL_OPTIONS) --stages "$$(cat $(CELL_SOURCES)/databases.txt)" \
	  --dumps $(CELL_SOURCES)/dumps --run "$(CELL_RUN)" --rst $(CELL_SOURCES)/cell_sources.rst --text $(CELL_SOURCES)/cell_sources.txt
	cat $(CELL_SOURCES)/cell_sources.txt

cell-dumps: $(CELL_DUMPS)

# CELL_NETS=1 adds each database's nets and pins to its dump.
$(CELL_SOURCES)/dumps/%.txt:
	CELL_DB=$(CELL_RESULTS)/$*.odb CELL_DUMP=$@ CELL_NETS=$(CELL_NETS) \
	  $(call run_layout_script,scripts/cell_sources.tcl,$(CELL_SOURCES)/dumps/$*.log)

# The count must pass on the build as it stands, and fail on a stage list
# without global placement, whose port buffers then seem to come from the
# placement repair, on a database that the build does not hold, and on a
# final design area 10 um2 above the sum of the parts.
CELL_TEST := $(BUILD)/cell_sources_test

test-cell-sources:
	@rm -rf $(CELL_TEST) && mkdir -p $(CELL_TEST)
	@$(MAKE) --no-print-directory cell-sources CELL_SOURCES=$(CELL_TEST)/as_built > $(CELL_TEST)/as_built.log 2>&1 \
	  || { tail -5 $(CELL_TEST)/as_built.log; echo "the cell count failed on the build as it stands"; exit 1; }
	@for case in without_global_placement unknown_stage larger_area; do \
	  log=$(CELL_TEST)/$$case.log; \
	  if [ $$case = larger_area ]; then \
	    mkdir -p $(CELL_TEST)/$$case; \
	    cp -r $(CELL_TEST)/as_built/dumps $(CELL_TEST)/$$case/; \
	    last=$(CELL_TEST)/$$case/dumps/$(lastword $(CELL_STAGES)).txt; \
	    awk '$$1 == "design_area" {$$2 = sprintf("%.3f", $$2 + 10)} {print}' $(CELL_TEST)/as_built/dumps/$(lastword $(CELL_STAGES)).txt > $$last; \
	    command="python3 scripts/cell_sources.py $(CELL_OPTIONS) --stages \"$$(cat $(CELL_TEST)/as_built/databases.txt)\" \
	      --dumps $(CELL_TEST)/$$case/dumps --text $(CELL_TEST)/$$case/cell_sources.txt"; \
	  else \
	    stages="$(filter-out 3_3_place_gp,$(CELL_STAGES))"; \
	    [ $$case = unknown_stage ] && stages="$(CELL_STAGES) 7_unknown"; \
	    command="$(MAKE) --no-print-directory cell-sources CELL_SOURCES=$(CELL_TEST)/$$case CELL_STAGES=\"$$stages\""; \
	  fi; \
	  if eval "$$command" > $$log 2>&1; then \
	    echo "the cell count passed the case $$case"; exit 1; \
	  fi; \
	  echo "$$case:"; \
	  grep "^FAIL" $$log | head -3 | sed 's/^/  /'; \
	  grep -q "^FAIL" $$log || { echo "  failed with no reason given"; exit 1; }; \
	done

# AREA AND POWER ACCOUNT
# The cells by source as make cell-sources counts them, in finer rows: the
# placement repair by reason and by the span of the net it repairs, each
# tree by role, hold buffers by session and each ECO round, with each row's
# power from the sign-off power table of every grade in ACCOUNT_POWER. The
# dumps carry each database's connections. ACCOUNT_RESULTS, ACCOUNT_LOGS
# and ACCOUNT_SIGNOFF may name another build, which is only read, and
# ACCOUNT_POWER empty gives area alone. ACCOUNT_AGAINST names another
# account's JSON, against which a table of both and the change is written.
ACCOUNT         ?= $(BUILD)/account
ACCOUNT_RESULTS ?= $(CELL_RESULTS)
ACCOUNT_LOGS    ?= $(ORFS_WORK)/logs/sky130hd/$(TOP)/base
ACCOUNT_SIGNOFF ?= $(dir $(BUILD))signoff
ACCOUNT_POWER   ?= $(GRADES)
ACCOUNT_RUN     ?= $(CELL_RUN)
ACCOUNT_AGAINST ?=
ACCOUNT_OPTIONS  = $(CELL_OPTIONS) --repair-log $(ACCOUNT_LOGS)/3_4_place_resized.log --repair-classes flow/release_fences.tcl \
  --power $(foreach grade,$(ACCOUNT_POWER),$(grade)=$(ACCOUNT_SIGNOFF)/$(call grade_config,$(grade))=signoff/$(call grade_config,$(grade)).toml)

.PHONY: account test-account
account:
	rm -rf $(ACCOUNT)
	mkdir -p $(ACCOUNT)/dumps
	python3 scripts/cell_sources.py $(CELL_OPTIONS) --stages "$(CELL_STAGES)" --results $(ACCOUNT_RESULTS) --databases \
	  > $(ACCOUNT)/databases.txt || { cat $(ACCOUNT)/databases.txt; exit 1; }
	$(MAKE) --no-print-directory -j 4 cell-dumps THREADS=1 CELL_SOURCES=$(ACCOUNT) CELL_RESULTS=$(ACCOUNT_RESULTS) CELL_NETS=1 \
	  CELL_DATABASES="$$(cat $(ACCOUNT)/databases.txt)"
	python3 scripts/account.py $(ACCOUNT_OPTIONS) --stages "$$(cat $(ACCOUNT)/databases.txt)" --dumps $(ACCOUNT)/dumps \
	  --run "$(ACCOUNT_RUN)" --text $(ACCOUNT)/account.txt --rst $(ACCOUNT)/account.rst --json $(ACCOUNT)/account.json \
	  $(if $(ACCOUNT_AGAINST),--against $(ACCOUNT_AGAINST) --compare-text $(ACCOUNT)/against.txt --compare-rst $(ACCOUNT)/against.rst)
	cat $(ACCOUNT)/account.txt

# The account must pass on the build as it stands, and fail on a stage list
# without the hold sessions, on a power table that lacks the row of one
# leaf buffer, and on a tree whose leaf buffer takes a name that gives no
# role. The first grade of ACCOUNT_POWER gives the power table.
ACCOUNT_TEST := $(BUILD)/account_test
ACCOUNT_LEAF ?= clk_core_leaf_0

test-account:
	@rm -rf $(ACCOUNT_TEST) && mkdir -p $(ACCOUNT_TEST)
	@$(MAKE) --no-print-directory account ACCOUNT=$(ACCOUNT_TEST)/as_built > $(ACCOUNT_TEST)/as_built.log 2>&1 \
	  || { tail -5 $(ACCOUNT_TEST)/as_built.log; echo "the account failed on the build as it stands"; exit 1; }
	@built=$(ACCOUNT_TEST)/as_built; grade=$(firstword $(ACCOUNT_POWER)); \
	[ -n "$$grade" ] || { echo "the power case needs a grade in ACCOUNT_POWER"; exit 1; }; \
	grep -q "^inst $(ACCOUNT_LEAF) " $$built/dumps/$(lastword $(CELL_STAGES)).txt \
	  || { echo "$(ACCOUNT_LEAF) is not in the final database"; exit 1; }; \
	for case in without_hold_sessions power_row_missing leaf_renamed; do \
	  folder=$(ACCOUNT_TEST)/$$case; log=$(ACCOUNT_TEST)/$$case.log; mkdir -p $$folder; \
	  stages="$$(cat $$built/databases.txt)"; dumps=$$built/dumps; \
	  options="$(CELL_OPTIONS) --repair-log $(ACCOUNT_LOGS)/3_4_place_resized.log --repair-classes flow/release_fences.tcl"; \
	  source=$(ACCOUNT_SIGNOFF)/$$( [ $$grade = 1 ] && echo $(TOP) || echo $(TOP)_sg$$grade ); \
	  config=signoff/$$(basename $$source).toml; \
	  case $$case in \
	    without_hold_sessions) \
	      stages="$$(echo $$stages | tr ' ' '\n' | grep -v -e '^4_2_' -e '^4_3_' -e '^4_cts$$' | tr '\n' ' ')";; \
	    power_row_missing) \
	      mkdir -p $$folder/signoff/power; cp $$source/report.json $$folder/signoff/; \
	      grep -v "^$(ACCOUNT_LEAF)	" $$source/power/instances.tsv > $$folder/signoff/power/instances.tsv; \
	      source=$$folder/signoff;; \
	    leaf_renamed) \
	      mkdir -p $$folder/dumps; dumps=$$folder/dumps; \
	      for dump in $$built/dumps/*.txt; do \
	        sed 's/\b$(ACCOUNT_LEAF)\b/$(subst _leaf_,_twig_,$(ACCOUNT_LEAF))/g' $$dump > $$dumps/$$(basename $$dump); \
	      done;; \
	  esac; \
	  if python3 scripts/account.py $$options --power $$grade=$$source=$$config --stages "$$stages" --dumps $$dumps \
	      --text $$folder/account.txt > $$log 2>&1; then \
	    echo "the account passed the case $$case"; exit 1; \
	  fi; \
	  echo "$$case:"; \
	  grep "^FAIL" $$log | head -3 | sed 's/^/  /'; \
	  grep -q "^FAIL" $$log || { echo "  failed with no reason given"; exit 1; }; \
	done

# SIGN-OFF
# Every stage again from nothing, then the project's own checks and the
# sign-off command, each at both speed grades on the one layout. Each runs
# whatever the others gave, and the target fails if any of them failed.
# The configurations run one after the other, since each takes most of the
# machine, and each writes its own folder and rows of runs/signoff.csv.
SIGNOFF_ARGS  ?=
GRADE_TARGETS := clock-report reset-noise sim-capture sim-capture-netlist sim-crossing

signoff:
	rm -rf $(BUILD)/*
	@status=0; \
	$(MAKE) --no-print-directory final || exit 1; \
	for target in check-grade-designs check-floorplan check-spares clock-report clock-wires cell-sources reset-noise sram-pin-slew sim-capture \
	    sim-reset sim-crossing sim-scan handoff check-lef sim-capture-netlist pictures clock-estimate; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAILED: make $$target"; status=1; }; \
	done; \
	for grade in $(filter-out 1,$(GRADES)); do \
	  for target in $(GRADE_TARGETS); do \
	    $(MAKE) --no-print-directory $$target GRADE=$$grade || { echo "FAILED: make $$target GRADE=$$grade"; status=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory mutant-survivors > $(BUILD)/mutant_survivors.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory prove-dram-spacing > $(BUILD)/dram_spacing.log 2>&1 & spacing=$$!; \
	for config in $(foreach grade,$(GRADES),$(call grade_config,$(grade))); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || { echo "FAILED: signoff run signoff/$$config.toml"; status=1; }; \
	done; \
	wait $$proofs || { echo "FAILED: make mutant-survivors"; status=1; }; \
	wait $$spacing || { echo "FAILED: make prove-dram-spacing"; status=1; }; \
	cat $(BUILD)/mutant_survivors.log $(BUILD)/dram_spacing.log; \
	exit $$status

# SPEED GRADE 2
# Grade 2 is measured on the grade 1 layout: its bench with clk_nand at
# 7.5 ns, and its timing on the routed database. Its design description is
# written from design.json.
GRADE2_DESIGN := designs/$(TOP)_sg2.json
GRADE2_OUT    := $(BUILD)/grade2

.PHONY: grade-designs check-grade-designs grade2-bench grade2-timing
grade-designs:
	python3 scripts/grade_design.py sg2 -o $(GRADE2_DESIGN)

check-grade-designs:
	@mkdir -p $(GRADE2_OUT)
	@python3 scripts/grade_design.py sg2 -o $(GRADE2_OUT)/design.json
	@diff -u $(GRADE2_DESIGN) $(GRADE2_OUT)/design.json \
	  || { echo "$(GRADE2_DESIGN) differs from what design.json gives: run make grade-designs"; exit 1; }

grade2-bench: check-grade-designs
	signoff run signoff/$(TOP)_sg2.toml --only design,bench --out $(GRADE2_OUT)/bench

grade2-timing: final check-grade-designs
	signoff run signoff/$(TOP)_sg2.toml --only timing --out $(GRADE2_OUT)/timing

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
CHECK_PENDING ?= signoff/pending

check-floorplan: place
	@status=0; \
	for stage in floorplan place; do \
	  if [ $$stage = floorplan ]; then odb=$(RESULTS)/2_floorplan.odb; else odb=$(RESULTS)/3_place.odb; fi; \
	  FLOW_CONFIG=$(abspath $(CHECK_CONFIG)) CHECK_EDIT=$(abspath $(CHECK_EDIT)) CHECK_STAGE=$$stage CHECK_ODB=$$odb CHECK_PENDING=$(abspath $(CHECK_PENDING)) \
	  CHECK_CHAINS=$(PLACED)/scan_chains.txt CHECK_REPORT=$(BUILD)/check_$$stage.rpt \
	  $(call layout_script_status,scripts/check_floorplan.tcl,$(BUILD)/check_$$stage.log); \
	  grep -h "^FAIL\|^OPEN\|checks," $(BUILD)/check_$$stage.log || tail -20 $(BUILD)/check_$$stage.log; \
	done; \
	exit $$status

# The check on a placement whose channel ports break the placement rules:
# it must fail on the read stages, the output buffers and the southern
# limit of clk_core.
test-check-floorplan: place
	@if $(MAKE) --no-print-directory check-floorplan CHECK_EDIT=tests/cases/floorplan_channel_bad.tcl \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/floorplan_channel_bad.tcl"; exit 1; \
	fi; \
	grep "^FAIL   channel read_stages\|^FAIL   channel output_buffers\|^FAIL   clk_core south_limit" $(BUILD)/check_place.log; \
	test $$(grep -c "^FAIL   channel read_stages\|^FAIL   channel output_buffers\|^FAIL   clk_core south_limit" $(BUILD)/check_place.log) -eq 3

# The scan check must refuse a chain that crosses domains without its
# lockup latch, and a crossing where per-domain chains fit. Both cases need a
# placement with a crossing chain, which release 5.0's flops give at 600; the
# second judges it at 650, where per-domain chains fit 16.
SCAN_CHECK_TEST := $(BUILD)/scan_check_test

.PHONY: test-check-scan
test-check-scan: place
	@mkdir -p $(SCAN_CHECK_TEST)
	@status=0; \
	for case in lockup_removed crossing_unneeded; do \
	  if [ $$case = lockup_removed ]; then edit=$(abspath tests/cases/scan_lockup_removed.tcl); bound=$(SCAN_MAX_LENGTH); \
	    reason="without a lockup latch"; else edit=; bound=650; reason="^FAIL   scan_crossing"; fi; \
	  log=$(SCAN_CHECK_TEST)/$$case.log; rm -f $$log $(SCAN_CHECK_TEST)/$$case.rpt; \
	  if ( status=0; FLOW_CONFIG=$(abspath $(CHECK_CONFIG)) CHECK_EDIT=$$edit CHECK_STAGE=place \
	      CHECK_ODB=$(RESULTS)/3_place.odb CHECK_PENDING=$(abspath $(CHECK_PENDING)) CHECK_CHAINS=$(PLACED)/scan_chains.txt \
	      SCAN_MAX_LENGTH=$$bound CHECK_REPORT=$(SCAN_CHECK_TEST)/$$case.rpt \
	      $(call layout_script_status,scripts/check_floorplan.tcl,$$log); exit $$status ); then \
	    echo "the scan check passed the case $$case"; status=1; \
	  elif grep -q "$$reason" $(SCAN_CHECK_TEST)/$$case.rpt 2>/dev/null; then \
	    echo "$$case:"; grep "^FAIL" $(SCAN_CHECK_TEST)/$$case.rpt | sed 's/^/  /'; \
	  else \
	    echo "the scan check did not fail on the case $$case for its reason: see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# SMALL BENCHES
# Capture pulses per fast domain, with clk_nand at the period of the speed
# grade GRADE, and unknown control outputs after reset, in the four-state
# simulator on the RTL.
sim-capture:
	$(call run_simulation,capture_tb,tests/bench_clocks.sv tests/capture_tb.sv +nand_period_ns=$(NAND_PERIOD),$(GRADE_OUT)/sim/capture.log)

# CAPTURE PULSES ON THE FINAL NETLIST
# Shift, clk_core capture, shift, clk_nand capture and shift on the routed
# netlist with each corner's SDF, against a zero-delay run of the same
# netlist whose controller outputs carry two ideal pulses; clk_nand runs at
# the period of the speed grade GRADE. CAPTURE_MUTANT
# (one or three) gives the clk_core controller another pulse count, on
# which the bench must fail.
CAPTURE_SIM     ?= $(GRADE_OUT)/sim/capture_netlist
CAPTURE_MUTANT  ?=
CAPTURE_CORNERS := ss_100C_1v60 ff_n40C_1v95
CAPTURE_NETLIST  = $(if $(CAPTURE_MUTANT),$(CAPTURE_SIM)/mutant.v,$(FINAL)/$(TOP).v)
CAPTURE_SPEF     = $(foreach corner,$(CAPTURE_CORNERS),$(HANDOFF)/spef/$(TOP)_$(corner).spef)

.PHONY: sim-capture-netlist test-sim-capture-netlist
$(CAPTURE_SPEF):
	$(MAKE) --no-print-directory handoff

sim-capture-netlist: $(HANDOFF_INPUTS) $(SRAM_LIB) $(CAPTURE_SPEF)
	rm -rf $(CAPTURE_SIM)
	mkdir -p $(CAPTURE_SIM)
	python3 scripts/capture_netlist.py $(BUILD)/cts/scan_chains.txt $(FINAL)/$(TOP).v -o $(CAPTURE_SIM)/capture_netlist.svh \
	  $(if $(CAPTURE_MUTANT),--mutant $(CAPTURE_MUTANT) --mutant-netlist $(CAPTURE_NETLIST))
	for corner in $(CAPTURE_CORNERS); do \
	  SDF_CORNER=$$corner SDF_DB=$(RESULTS)/6_final.odb SDF_SRAM_LIB=$(SRAM_LIB) SDF_SPEF=$(HANDOFF)/spef/$(TOP)_$$corner.spef \
	  SDF_OUT=$(CAPTURE_SIM)/$$corner.sdf $(call run_layout_script,scripts/write_sdf.tcl,$(CAPTURE_SIM)/sdf_$$corner.log); \
	done
	$(call run_netlist_simulation_args,capture_netlist_tb,tests/bench_clocks.sv tests/capture_netlist_tb.sv,$(CAPTURE_NETLIST),$(CAPTURE_SIM),$(CAPTURE_SIM)/reference.log,+reference +record=$(CAPTURE_SIM)/reference.txt +nand_period_ns=$(NAND_PERIOD))
	@status=0; \
	for corner in $(CAPTURE_CORNERS); do \
	  log=$(CAPTURE_SIM)/$$corner.log; \
	  $(call sdf_simulation_status,capture_netlist_tb,tests/bench_clocks.sv tests/capture_netlist_tb.sv,$(CAPTURE_NETLIST),$(CAPTURE_SIM),$(CAPTURE_SIM)/$$corner.sdf,$(CAPTURE_SIM)/$$corner.log,+expected=$(CAPTURE_SIM)/reference.txt +nand_period_ns=$(NAND_PERIOD)); \
	  grep -q "^CAPTURE PASS" $$log || status=1; \
	  grep -q "^\[sdf\].*(0 not found, 0 CELLTYPE mismatch).*parse errors 0;" $$log || { echo "$$corner: SDF not annotated on every cell"; status=1; }; \
	  echo "$$corner:"; grep -o "INTERCONNECT/PORT [^)]*)" $$log | sed 's/^/  /'; \
	  grep "^capture of\|^CAPTURE\|^\[tchk\]" $$log | sed 's/^/  /'; \
	done; \
	exit $$status

# The zero-delay reference run stops a changed netlist that fails it, so its
# log is read with the corners' ones.
test-sim-capture-netlist:
	@mkdir -p $(BUILD)/sim
	@for mutant in one three open; do \
	  if $(MAKE) --no-print-directory sim-capture-netlist CAPTURE_MUTANT=$$mutant CAPTURE_SIM=$(BUILD)/sim/capture_$$mutant \
	      > $(BUILD)/sim/capture_$$mutant.log 2>&1; then \
	    echo "the capture bench passed a clk_core controller with the change $$mutant"; exit 1; \
	  fi; \
	  echo "$$mutant:"; grep -h "gave\|changed while\|^CAPTURE FAIL:" $(BUILD)/sim/capture_$$mutant/*.log | sort -u | head -6 | sed 's/^/  /'; \
	done
	@grep -q "changed while its clock was not low" $(BUILD)/sim/capture_open/*.log \
	  || { echo "the enable check missed the latch that is open while its clock is high"; exit 1; }

sim-reset:
	$(call run_simulation,reset_x_tb,tests/bench_clocks.sv tests/reset_x_tb.sv,$(BUILD)/sim/reset_x.log)

# TEST-MODE BENCH
# The sign-off runs of the test-mode bench on the RTL, in the four-state
# simulator, each with its own log, with clk_nand at the period of the
# speed grade GRADE.
CLOCKING_RUNS := capture capture_live limits
CLOCKING_SIM  ?= $(GRADE_OUT)/sim/clocking

.PHONY: sim-clocking test-sim-clocking $(addprefix sim-clocking-,$(CLOCKING_RUNS))
sim-clocking: $(addprefix sim-clocking-,$(CLOCKING_RUNS))

$(addprefix sim-clocking-,$(CLOCKING_RUNS)): sim-clocking-%:
	$(call run_simulation,test_clocking_tb,tests/bench_clocks.sv tests/test_clocking_tb.sv +test=$* +nand_period_ns=$(NAND_PERIOD),$(CLOCKING_SIM)/$*.log)

# The capture run must fail on copies of the controller that give one pulse,
# three pulses, whose enable latch is open while its clock is high, or whose
# shift select ignores scan_en, so that the clk_ctl capture pulse reaches the
# fast domains. The copies are made here from rtl/clock_controller.sv and are
# not kept.
CONTROLLER_COPIES := $(GRADE_OUT)/sim/controller_copies

test-sim-clocking:
	@rm -rf $(CONTROLLER_COPIES) && mkdir -p $(CONTROLLER_COPIES)
	@perl -pe "s/pulse_count < 2'd2/pulse_count < 2'd1/" rtl/clock_controller.sv > $(CONTROLLER_COPIES)/one.sv
	@perl -pe "s/pulse_count < 2'd2/pulse_count < 2'd3/" rtl/clock_controller.sv > $(CONTROLLER_COPIES)/three.sv
	@perl -pe '$$latch = 1 if /u_enable_latch/; $$latch = 0 if $$latch && s/\.clk(\s+)\(clk_func\)/.clk$$1(!clk_func)/' \
	  rtl/clock_controller.sv > $(CONTROLLER_COPIES)/open.sv
	@perl -pe '$$select = 1 if /u_shift_select/; $$select = 0 if $$select && s/\.a \(scan_en\)/.a (test_mode)/' \
	  rtl/clock_controller.sv > $(CONTROLLER_COPIES)/leak.sv
	@for change in one three open leak; do \
	  if cmp -s rtl/clock_controller.sv $(CONTROLLER_COPIES)/$$change.sv; then \
	    echo "the change $$change no longer applies to rtl/clock_controller.sv"; exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory sim-clocking-capture CLOCKING_SIM=$(CONTROLLER_COPIES)/$$change \
	      RTL="$(filter-out rtl/clock_controller.sv,$(RTL)) $(CONTROLLER_COPIES)/$$change.sv" \
	      > $(CONTROLLER_COPIES)/$$change.log 2>&1; then \
	    echo "the capture run passed a controller with the change $$change"; exit 1; \
	  fi; \
	  grep -q "^BENCH FAIL" $(CONTROLLER_COPIES)/$$change/capture.log \
	    || { echo "the capture run did not run on the change $$change: see $(CONTROLLER_COPIES)/$$change.log"; exit 1; }; \
	  echo "$$change: $$(grep -c '^BENCH FAIL at' $(CONTROLLER_COPIES)/$$change/capture.log) errors, the first of each kind:"; \
	  for kind in "ch_rx_ready [01]*, " "STATUS.POWER_FAIL set after" "clk_ctl capture: clk_"; do \
	    grep -h -m1 "^BENCH FAIL at.*$$kind" $(CONTROLLER_COPIES)/$$change/capture.log | sed 's/^/  /'; \
	  done; \
	done

# DESIGN BENCH ON BROKEN COPIES
# The design's own bench must fail its test-mode runs on each controller
# copy above, its report sweeps on a copy whose report ignores the core
# reset, and its next-vault case on a copy that never sets VAULT_TRUNCATED.
# Each case is a copy of the RTL and the runs that must fail on it, with
# clk_nand at the period of the speed grade GRADE, or of the grade after
# an @. A run under crossing/ is the crossing bench's.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_COPIES := $(GRADE_OUT)/sim/bench_copies
BENCH_CASES := one:resets,nand_resets,stalls three:resets,nand_resets,stalls open:resets,nand_resets,stalls \
  leak:resets,nand_resets,stalls report_without_core_reset:truncated_reset,regs truncated_bit_never_set:truncated_irq \
  ddr4_trtp_2:workload,marks,budget,restore,ecc,clear,stalls,resets,nand_resets,truncated_irq,truncated_reset \
  ddr4_tckesr_2:truncated_irq ddr4_write_pre_9:restore,ecc,stalls,nand_resets \
  ddr4_mr0_cl_12:workload,marks,budget,restore,ecc,clear,stalls,regs,resets,nand_resets,truncated_irq,truncated_reset \
  restore_error_kept_in_core_reset:regs vault_start_kept_in_core_reset:truncated_reset \
  corrected_count_kept_in_core_reset:truncated_reset abort_keeps_write_mask:nand_resets \
  rewind_level_sampled:nand_resets restore_rewind_writers_only:restore \
  mark_before_sweep_erased:clear core_in_reset_cleared_by_ctl_reset:resets refresh_on_count_only:stalls@2 \
  core_view_async_ctl_reset:resets channel_reset_unsynchronized:crossing/nand_resets,crossing/restore \
  directory_controls_async_reset:crossing/resets

.PHONY: test-bench-cases run-bench-copy
test-bench-cases:
	@rm -rf $(BENCH_COPIES) && mkdir -p $(BENCH_COPIES)
	@status=0; \
	for case in $(BENCH_CASES); do \
	  name=$${case%%:*}; runs=$${case#*:}; copy=$(BENCH_COPIES)/$$name; \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  case $$name in \
	    one) perl -pi -e "s/pulse_count < 2'd2/pulse_count < 2'd1/" $$copy/rtl/clock_controller.sv ;; \
	    three) perl -pi -e "s/pulse_count < 2'd2/pulse_count < 2'd3/" $$copy/rtl/clock_controller.sv ;; \
	    open) perl -pi -e '$$latch = 1 if /u_enable_latch/; $$latch = 0 if $$latch && s/\.clk(\s+)\(clk_func\)/.clk$$1(!clk_func)/' \
	      $$copy/rtl/clock_controller.sv ;; \
	    leak) perl -pi -e '$$select = 1 if /u_shift_select/; $$select = 0 if $$select && s/\.a \(scan_en\)/.a (test_mode)/' \
	      $$copy/rtl/clock_controller.sv ;; \
	    *) patch -s -d $$copy -p1 < tests/cases/$$name.patch ;; \
	  esac; \
	  if diff -qr rtl $$copy/rtl > /dev/null; then echo "the change $$name no longer applies"; exit 1; fi; \
	  caught=""; \
	  for entry in $$(echo $$runs | tr , ' '); do \
	    run=$${entry%@*}; grade=$(GRADE); top=vault_engine_tb; \
	    case $$entry in *@*) grade=$${entry#*@} ;; esac; \
	    case $$run in crossing/*) run=$${run#crossing/}; top=vault_crossing_tb ;; esac; \
	    log=$$copy/$$(echo $$entry | tr '/@' '__').log; \
	    $(MAKE) --no-print-directory run-bench-copy GRADE=$$grade BENCH_TOP=$$top BENCH_RUN=$$run BENCH_LOG=$$log \
	      RTL="$(addprefix $$copy/,$(RTL))" > /dev/null 2>&1; \
	    grep -q "^BENCH PASS" $$log && continue; \
	    grep -q "BENCH FAIL\|Error\|error:" $$log \
	      || { echo "$$name, run $$entry: no verdict, see $$log"; exit 1; }; \
	    caught="$$caught $$entry"; \
	    echo "$$name, run $$entry: $$(grep -m1 'BENCH FAIL\|Error' $$log)"; \
	  done; \
	  [ -n "$$caught" ] || { echo "FAIL: every run passed the change $$name"; status=1; }; \
	done; \
	exit $$status

BENCH_TOP ?= vault_engine_tb
BENCH_TOP_FILES = $(BENCH_FILES) $(if $(filter vault_crossing_tb,$(BENCH_TOP)),tb/vault_crossing_tb.sv)

run-bench-copy:
	$(call run_simulation,$(BENCH_TOP),$(BENCH_TOP_FILES) +test=$(BENCH_RUN) +nand_period_ns=$(NAND_PERIOD) +period_ns=13.333,$(BENCH_LOG))

# CROSSING BENCH
# The design's bench inside a top that watches the nets where another
# domain's reset reaches clk_core logic and forces a split edge where one
# changes between clk_core edges. It takes the design's runs, on the RTL.
CROSSING_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
CROSSING_SIM  := $(GRADE_OUT)/sim/crossing

.PHONY: sim-crossing
sim-crossing:
	@mkdir -p $(CROSSING_SIM)
	@status=0; \
	for run in $(CROSSING_RUNS); do \
	  $(MAKE) --no-print-directory run-bench-copy BENCH_TOP=vault_crossing_tb BENCH_RUN=$$run BENCH_LOG=$(CROSSING_SIM)/$$run.log \
	    > /dev/null 2>&1 || status=1; \
	  if grep -q "^BENCH PASS" $(CROSSING_SIM)/$$run.log; then \
	    echo "$$run: BENCH PASS"; \
	  else \
	    echo "$$run: $$(grep -m1 'BENCH FAIL\|Error\|error:' $(CROSSING_SIM)/$$run.log || echo 'no verdict')"; status=1; \
	  fi; \
	done; \
	exit $$status

# SCAN SHIFT
# A flush of every chain of the final netlist, with the lengths taken from
# the stitched chain file. SCAN_LENGTH_EDIT names a file of length changes,
# such as tests/cases/scan_length_long.txt, on which the bench must fail.
SCAN_NETLIST     ?= $(FINAL)/$(TOP).v
SCAN_CHAIN_FILE  ?= $(BUILD)/cts/scan_chains.txt
SCAN_LENGTH_EDIT ?=
SCAN_SIM         := $(BUILD)/sim/scan

.PHONY: sim-scan
sim-scan:
	mkdir -p $(SCAN_SIM)
	python3 scripts/scan_lengths.py $(SCAN_CHAIN_FILE) $(if $(SCAN_LENGTH_EDIT),--edit $(SCAN_LENGTH_EDIT)) \
	  -o $(SCAN_SIM)/scan_lengths.svh
	$(call run_netlist_simulation,scan_flush_tb,tests/bench_clocks.sv tests/scan_flush_tb.sv,$(SCAN_NETLIST),$(SCAN_SIM),$(SCAN_SIM)/scan_flush.log)

# PROTOCOL MODELS
# Outside CI; needs the rumur package.
MODEL_BUILD := $(BUILD)/model

# Case 0 must pass. Every other case must stop on its own counterexample,
# searched on one thread so that the trace is the same on every run.
MODEL_RUNS := \
  "tracker_pipeline 0" \
  "tracker_pipeline 1 walker not started within the bound after the filtered power fail" \
  "tracker_pipeline 2 merge used read data from a cycle in which port 0 wrote the same word" \
  "tracker_pipeline 3 walker read a word in the cycle that port 0 wrote it" \
  "tracker_pipeline 4 clear sweep erased a mark registered after the clear command" \
  "tracker_pipeline 5 merge used read data from a cycle in which port 0 wrote the same word" \
  "tracker_pipeline 6 a region marked before the filtered power fail was not dumped" \
  "vault_messages 0" \
  "vault_messages 1 a group was charged without room left for the manifest above the reserve" \
  "vault_messages 2 a manifest on the flash disagrees with the vault" \
  "vault_messages 3 restore discarded a page it still needed" \
  "vault_messages 4 a region marked before the filtered power fail was not dumped" \
  "vault_messages 5 no manifest on the flash"


model:
	mkdir -p $(MODEL_BUILD)
	for run in $(MODEL_RUNS); do \
	  set -- $$run; name=$$1; case=$$2; shift 2; expect="$$*"; \
	  out=$(MODEL_BUILD)/$$name.case$$case; \
	  sed "s/^  REJECTED_RULE : 0;/  REJECTED_RULE : $$case;/" model/murphi/$$name.m > $$out.m || exit 1; \
	  threads=2; [ -n "$$expect" ] && threads=1; \
	  rumur --threads $$threads --deadlock-detection stuck --output $$out.c $$out.m || exit 1; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  status=0; timeout 300 $$out > $$out.log 2>&1 || status=$$?; \
	  if [ -z "$$expect" ]; then \
	    [ $$status -eq 0 ] && grep -q "No error found" $$out.log || { echo "FAIL $$name: see $$out.log"; exit 1; }; \
	  else \
	    [ $$status -eq 1 ] && grep -qF "$$expect" $$out.log || { echo "FAIL $$name case $$case: see $$out.log"; exit 1; }; \
	  fi; \
	  echo "$$name case $$case: $$(grep -E 'states, ' $$out.log | tr -s ' \t' ' ')"; \
	done

# SPARE CELLS
# The table of spare groups in the integration notes comes from the placed
# database. The check compares the final DEF with the placed one and fails
# unless every spare cell keeps its master and its pins on the same nets.
# The test changes one master and deletes one cell of a copy, and the check
# must report both.
SPARE_RUN  ?= commit $(shell git describe --always --dirty)
SPARE_TEST := $(BUILD)/spare_test

.PHONY: spare-table check-spares test-check-spares
# PIN POSITIONS
# The table of pin positions by port in the integration notes, from the
# final DEF.
PIN_RUN ?= commit $(shell git describe --always --dirty)

.PHONY: pin-table
pin-table: final
	python3 scripts/pin_table.py $(FINAL_DEF) --doc doc/integration.rst --run "$(PIN_RUN)"

spare-table: place
	SPARE_DB=$(RESULTS)/3_place.odb SPARE_DOC=$(abspath doc/integration.rst) SPARE_RUN="$(SPARE_RUN)" \
	  $(call run_layout_script,scripts/spare_table.tcl,$(BUILD)/spare_table.log)
	@grep "^spare table:" $(BUILD)/spare_table.log

# SPARES_USED names the spares that a metal-only change uses, one per line.
SPARES_USED ?=

check-spares: final
	python3 scripts/check_spares.py $(FINAL_DEF) --reference $(PLACED)/$(TOP).def --lef $(CELL_LEFS) \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

test-check-spares: final
	mkdir -p $(SPARE_TEST)
	sed 's/^\( *- spare_g00_nand2_0 sky130_fd_sc_hd__nand2\)_2 /\1_1 /; /^ *- spare_g01_inv_0 /d' $(FINAL_DEF) > $(SPARE_TEST)/changed.def
	@if python3 scripts/check_spares.py $(SPARE_TEST)/changed.def --reference $(PLACED)/$(TOP).def --lef $(CELL_LEFS) \
	    > $(SPARE_TEST)/check.log 2>&1; then \
	  echo "the spare check passed a changed master and a deleted cell"; exit 1; \
	elif ! grep -q "spare_g00_nand2_0 is sky130_fd_sc_hd__nand2_1" $(SPARE_TEST)/check.log \
	    || ! grep -q "spare_g01_inv_0 is gone" $(SPARE_TEST)/check.log; then \
	  cat $(SPARE_TEST)/check.log; echo "the spare check missed the changed master or the deleted cell"; exit 1; \
	else \
	  cat $(SPARE_TEST)/check.log; \
	fi

# SIGN-OFF BEFORE ROUTING
early: place
	signoff run signoff/$(TOP).toml --early $(PLACED)/$(TOP).def

# CONTINUOUS INTEGRATION
ci: check-grade-designs prove-dram-spacing test-dram-spacing sim-crossing place check-floorplan test-check-scan equivalence early
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

# SURVIVING MUTANTS
# Proofs that surviving mutants of the sign-off draws leave the ports
# unchanged under the interface's rules (tests/mutants), each on the unit
# that holds it with the unit's inputs held to those rules. They cover seven
# mutants: five survive the current draw, and the receive position and CRC
# flag mutants survived earlier ones. The nand-side synchronizer mutant lets
# ch_rx_ready rise a clk_nand cycle early after a clk_nand reset, so its
# proof fails and the target with it.
# test-mutant-survivors checks that each proof rejects a changed design that
# does change the ports (tests/cases). The restore write pointer mutant has
# no proof, because it changes only the order of WRITEs between channels,
# which the interface leaves free.
MUTANT_BUILD  ?= $(BUILD)/mutants
MUTANT_PROOFS := rx_pos_saturation rx_crc_ok_channel_reset rx_crc_ok_use uncorrectable_count_reset \
  release_toggle_reset release_sync_stage1_reset nand_side_stage1_reset page_start_in_progress beat_full_early
MUTANT_CASES  := rx_pos_saturation:rx_pos_saturation_516 rx_crc_ok_channel_reset:rx_crc_ok_stale \
  rx_crc_ok_use:crc_flag_unheld uncorrectable_count_reset:uncorrectable_count_held \
  release_toggle_reset:release_toggle_unreset release_sync_stage1_reset:release_sync_stage1_set \
  nand_side_stage1_reset:core_ready_unheld \
  page_start_in_progress:page_kind_from_bus beat_full_early:beat_full_never

.PHONY: mutant-survivors test-mutant-survivors mutant-equivalence
mutant-survivors:
	@mkdir -p $(MUTANT_BUILD)
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  tests/mutants/prove.sh $$proof $(MUTANT_BUILD)/proofs > $(MUTANT_BUILD)/$$proof.log 2>&1 || status=1; \
	  echo "$$proof: $$(grep -h 'DONE' $(MUTANT_BUILD)/$$proof.log || tail -1 $(MUTANT_BUILD)/$$proof.log)"; \
	done; \
	exit $$status

# A proof must end on a failed assertion, not pass and not stop on an error.
test-mutant-survivors:
	@mkdir -p $(MUTANT_BUILD)
	@status=0; \
	for entry in $(MUTANT_CASES); do \
	  proof=$${entry%%:*}; case=$${entry#*:}; log=$(MUTANT_BUILD)/$$case.log; \
	  if tests/mutants/prove.sh $$proof $(MUTANT_BUILD)/cases tests/cases/$$case.patch > $$log 2>&1; then \
	    echo "$$proof passed tests/cases/$$case.patch"; status=1; \
	  elif grep -q "failed assertion" $$log; then \
	    echo "$$proof rejects $$case: $$(grep -h -m1 'failed assertion' $$log | sed 's/.*failed assertion //')"; \
	  else \
	    echo "$$proof did not run on $$case: see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The equivalence checker's answer for each survivor, unit against the
# patched unit from a reset of 8 ticks. It cannot hold the inputs to the
# interface's rules after the reset, so the target records its answers and
# fails on none. Each entry: mutant, unit, clocks, reset, held inputs,
# parameters on both sides and on the copy alone.
MUTANT_UNITS := \
  write_pointer_bit1:dfi_sequencer:clk:rst_n=0:scan_en=0:: \
  beat_full_early:page_framer:clk:rst_n=0:scan_en=0:FRAMER_INDEX=0: \
  uncorrectable_count_reset:line_datapath:clk:rst_n=0:scan_en=0:: \
  release_sync_stage1_reset:channel_port:clk_core,clk_nand:rst_core_n=0,rst_nand_n=0:scan_en=0,test_mode=0::RELEASE_STAGE1_RESET=0 \
  nand_side_stage1_reset:channel_port:clk_core,clk_nand:rst_core_n=0,rst_nand_n=0:scan_en=0,test_mode=0::NAND_STAGE1_RESET=0 \
  page_start_in_progress:page_framer:clk:rst_n=0:scan_en=0:FRAMER_INDEX=1: \
  rx_pos_saturation:page_framer:clk:rst_n=0:scan_en=0:FRAMER_INDEX=0: \
  rx_crc_ok_channel_reset:page_framer:clk:rst_n=0:scan_en=0:FRAMER_INDEX=1:

mutant-equivalence: $(SRAM_LIB)
	@mkdir -p $(MUTANT_BUILD)/equivalence
	@for entry in $(MUTANT_UNITS); do \
	  name=$$(echo $$entry | cut -d: -f1); unit=$$(echo $$entry | cut -d: -f2); clocks=$$(echo $$entry | cut -d: -f3); \
	  resets=$$(echo $$entry | cut -d: -f4); held=$$(echo $$entry | cut -d: -f5); \
	  both=$$(echo $$entry | cut -d: -f6); copy=$$(echo $$entry | cut -d: -f7); \
	  folder=$(MUTANT_BUILD)/equivalence/$$name; \
	  rm -rf $$folder.copy && mkdir -p $$folder.copy && cp -r rtl $$folder.copy/ \
	    && patch -s -d $$folder.copy -p1 < tests/mutants/$$name.patch; \
	  echo "$$name ($$unit):"; \
	  $(call mutant_equivalence_status,$$folder,$$unit,$(abspath $(RTL)),$(addprefix $$folder.copy/,$(RTL)),$(SLOW_LIBS),$$clocks,8,$$resets,$$held,$${both:+-G $$both},$${copy:+-G $$copy}); \
	done

# DRAM SPACINGS
# No run of the design's bench brings five ACTs within tFAW or a READ after
# a WRITE, so the sequencer's counts are proved at its DFI ports for any
# inputs (tests/formal): each spacing by induction, and a cover of each at
# exactly its minimum, two tasks side by side. A task that has not ended
# within the budget in the .sby file (600 s) fails, as does any answer but
# a pass.
SPACING_BUILD := $(BUILD)/spacing
SPACING_FILES := rtl/dfi_sequencer.sv rtl/clock_gate.sv tests/mutants/formal_cells.sv tests/mutants/step_history.v \
  tests/formal/dram_spacing.sv tests/formal/dram_spacing.sby

.PHONY: prove-dram-spacing test-dram-spacing
prove-dram-spacing:
	@rm -rf $(SPACING_BUILD)/proof && mkdir -p $(SPACING_BUILD)/proof
	@cp $(SPACING_FILES) $(SPACING_BUILD)/proof/
	@start=$$(date +%s); status=0; \
	( cd $(SPACING_BUILD)/proof && sby -j 2 -f dram_spacing.sby prove reach > sby.log 2>&1 ) || status=1; \
	grep "summary: *\(successful\|failed\|reached\|unreached\)\|DONE" $(SPACING_BUILD)/proof/sby.log; \
	echo "prove-dram-spacing: $$(( $$(date +%s) - start )) s"; \
	[ $$(grep -c "DONE (PASS" $(SPACING_BUILD)/proof/sby.log) -eq 2 ] || status=1; \
	exit $$status

# Release 4.0's counts, tFAW 16 and WRITE to READ 9 (tests/cases), each on
# its own copy of the sequencer: the bounded search must end on that
# spacing's assertion, whose line is printed.
SPACING_CASES := ddr4_tfaw_16:four_activate_window ddr4_write_read_9:write_to_read

test-dram-spacing:
	@status=0; \
	for entry in $(SPACING_CASES); do \
	  case=$${entry%%:*}; property=$${entry#*:}; work=$(SPACING_BUILD)/$$case; \
	  rm -rf $$work && mkdir -p $$work && cp $(SPACING_FILES) $$work/ && patch -s -d $$work -p2 < tests/cases/$$case.patch || exit 1; \
	  if cmp -s rtl/dfi_sequencer.sv $$work/dfi_sequencer.sv; then echo "$$case no longer applies"; exit 1; fi; \
	  start=$$(date +%s); \
	  ( cd $$work && sby -f dram_spacing.sby counts > sby.log 2>&1 ); \
	  if grep -q "failed assertion dram_spacing\.$$property " $$work/sby.log; then \
	    echo "$$case ($$(( $$(date +%s) - start )) s): $$(grep -h -m1 'failed assertion' $$work/sby.log | sed 's/.*summary: *//')"; \
	  else \
	    echo "$$case: $$property did not fail, see $$work/sby.log"; status=1; \
	  fi; \
	done; \
	exit $$status

clean-layout:
	rm -rf $(ORFS_WORK) $(PLACED) $(ECO) $(FINAL) $(STAMPS)/floorplan $(STAMPS)/place $(STAMPS)/cts $(STAMPS)/route \
	  $(STAMPS)/eco $(STAMPS)/final $(STAMPS)/equivalence
