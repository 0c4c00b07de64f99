GATESYN  ?= gatesyn
PNR_EXE  ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

TOOLS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# The layout tool's own setting for wire estimates, which the flow's hooks
# source by this name.
export WIRE_ESTIMATES := $(TOOLS_DIR)wire_estimates.tcl

# Its own options for setup repair, which the flow's repair steps source by
# this name.
export SETUP_REPAIR := $(TOOLS_DIR)setup_repair.tcl

# What shapes each stage's result beside its input files; a change reruns it.
SYNTH_SETTINGS   = $(shell $(GATESYN) --version) $(value run_synthesis)
LAYOUT_SETTINGS  = $(shell $(PNR_EXE) -version) $(PNR_EXE)
EQUIV_SETTINGS = $(shell $(EQCHECK) --version) $(value run_equivalence)

# SYNTHESIS
# $(1) netlist, $(2) folder for reports and stages, $(3) SDC, $(4) libraries
# (slow cells first, SRAM last), $(5) LEF files, $(6) RTL files.
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(6)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(1) \
	SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) \
	$(GATESYN) --run-record $(2)/synth.run.json $(TOOLS_DIR)synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; exit 1; }
endef

# LAYOUT
# The stock flow, driven stage by stage; $(1) is its target.
define run_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) $(LAYOUT_VARIABLES) $(1)
endef

# A layout script of our own on a saved database; $(1) script, $(2) log.
define run_layout_script
	$(PNR_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# The same inside a shell loop, which goes on and sets the shell variable
# status to 1 on a failure.
layout_script_status = $(PNR_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || status=1

# EQUIVALENCE
# $(1) working folder (no symbolic link on the way), $(2) netlist, $(3) RTL
# files, $(4) libraries. The scan outputs come off both sides and scan_en is
# held low, so that the proof covers the functional logic; every clock port
# is listed, and glitches and crossings are left to sign-off (control_rule).
# A lockup latch of a chain that crosses domains has no partner in the RTL,
# and the paired proof gives no answer while it stands: in the copy each one
# becomes a wire from D to Q, which changes nothing while scan_en is low.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out(\s*\))/$$1/; s/\bscan_out,\s*//; s/^\s*output\s+(\[[^\]]*\]\s*)?scan_out;/ wire $$1scan_out;/m; \
	  s/^\s*sky130_fd_sc_hd__dlx[tb]n_\d+\s+scan_lockup_\w+\s*\(\.D\(([^)]*)\),\s*\.Q\(([^)]*)\),\s*\.GATE_N\([^)]*\)\);/ assign $$2 = $$1;/mg' \
	  $(2) > $(1)/in/netlist.v
	@echo "lockup latches taken out of the proof: $$(grep -c '^ *sky130_fd_sc_hd__dlx[tb]n_[0-9]* *scan_lockup_' $(2))"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  "mode: strict" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_ctl, clk_nand, clk_shift]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]" \
	  "hints: ['$(SYNTH_STAGES_DIR)']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(1)/run.log; exit $$status
endef

space := $(subst ,, )
comma := ,

# SIMULATION
# Four-state runs with the kit's cell and SRAM models; $(1) bench top,
# $(2) bench file, $(3) log. Exit 1 on a failed check.
POPPY ?= poppy
KIT_MODELS = -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

define run_simulation
	mkdir -p $(dir $(3))
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(KIT_MODELS) $(RTL) $(2) \
	  --top $(1) --seed 1 --threads 3 > $(3) 2>&1; status=$$?; tail -3 $(3); exit $$status
endef

# Netlist runs; $(1) bench top, $(2) bench file, $(3) netlist, $(4) include
# folder, $(5) log. Registers get a 1 ns delay, so that no flop can take its
# neighbour's new value through a clock tree of zero-delay buffers.
define run_netlist_simulation
	mkdir -p $(dir $(5))
	$(POPPY) sim -DFUNCTIONAL '-DUNIT_DELAY=#1' --timescale 1ns/1ps $(KIT_MODELS) -I $(4) $(3) $(2) \
	  --top $(1) --seed 1 --threads 3 > $(5) 2>&1; status=$$?; tail -24 $(5); exit $$status
endef

# Netlist runs with plusargs $(6), otherwise as above.
define run_netlist_simulation_args
	mkdir -p $(dir $(5))
	$(POPPY) sim -DFUNCTIONAL '-DUNIT_DELAY=#1' --timescale 1ns/1ps $(KIT_MODELS) -I $(4) $(3) $(2) $(6) \
	  --top $(1) --seed 1 --threads 3 > $(5) 2>&1; status=$$?; tail -24 $(5); exit $$status
endef

# Netlist runs with the kit's timing models and the delays of an SDF file,
# for a shell loop: status is set to 1 on a failure. $(1) bench top, whose
# design instance is dut, $(2) bench file, $(3) netlist, $(4) include
# folder, $(5) SDF file, $(6) log, $(7) plusargs. Negative limits act, and
# a violated check sets its flop to X; every violation is listed beside the
# log.
sdf_simulation_status = mkdir -p $(dir $(6)) && $(POPPY) sim '-DUNIT_DELAY=' -neg_tchk -tchk_xgen --timescale 1ns/1ps \
  $(KIT_MODELS) -I $(4) $(3) $(2) -sdf max:$(1).dut=$(5) -tchk_report $(basename $(6)).violations $(7) \
  --top $(1) --seed 1 --threads 3 > $(6) 2>&1 || status=1

# MUTANTS AGAINST THE DESIGN
# One unit of the RTL against a changed copy of it, from reset, for a shell
# loop: status is set to 1 unless the copy is proved equal. $(1) working
# folder, $(2) unit, $(3) files of the design, $(4) files of the copy, whose
# unit keeps its name, $(5) libraries, $(6) clock ports, $(7) ticks for which
# the reset is held, $(8) the reset and $(9) the held inputs, each as
# NAME=VALUE,.., $(10) parameters of the unit on both sides and $(11) on the
# copy alone (-G NAME=VALUE). The verdict line of the log is printed.
mutant_equivalence_status = rm -rf $(1) && mkdir -p $(1)/in \
  && $(GATESYN) ref --top $(2) $(10) $(foreach lib,$(5),--lib $(lib)) -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
  && $(GATESYN) --top $(2) $(10) $(11) $(foreach lib,$(5),--lib $(lib)) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --same-polarity \
       --threads $(THREADS) $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --stages $(1)/in/stages -o $(1)/in/netlist.v $(4) \
       > $(1)/synth.log 2>&1 \
  && printf '%s\n' \
       "input_paths:" \
       "  - ['in/reference.v', 'in/reference.v.boxes']" \
       "  - ['in/netlist.v', 'in/reference.v.boxes']" \
       "verilog_design1_top: '$(2)'" \
       "verilog_design2_top: '$(2)'" \
       "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
       "mode: reset" \
       "golden_x: free" \
       "coarse_cells: true" \
       "clock: [$$(echo $(6) | sed 's/,/, /g')]" \
       "control_rule: off" \
       "reset: {$$(echo $(8) | sed 's/=/: /g; s/,/, /g')}" \
       "reset_cycles: $(7)" \
       "constants: {$$(echo $(9) | sed 's/=/: /g; s/,/, /g')}" \
       "hints: ['in/stages']" \
       "threads: $(THREADS)" \
       "budget_wall_s: 600" \
       "report_json: report.json" \
       "log_file: eqcheck.log" > $(1)/job.yaml \
  && (cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=1; \
  grep -h "Verdict" $(1)/run.log 2>/dev/null || tail -3 $(1)/synth.log $(1)/reference.log
