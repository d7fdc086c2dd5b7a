SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# DESIGN
export DESIGN_TOP := iqc
export POLY_ORDER ?= 2
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export CLOCK_PORTS := core_clk axi_clk fb_clk
export THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
BUILD := build

# KIT
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
seq_lib = $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
buf_lib = $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz
logic_libs = $(call buf_lib,$(1),$(2)) $(foreach kind,SIMPLE AO OA,$(KIT_LIB)/asap7sc7p5t_$(kind)_$(1)_$(2)_nldm_211120.lib.gz)

# LVT is the base and comes first. SLVT is offered to the mapper for logic only. RVT holds
# the port driver of the constraints and the clock gate cell that the RTL instantiates.
corner_libs = $(call seq_lib,LVT,$(1)) $(call logic_libs,LVT,$(1)) $(call logic_libs,SLVT,$(1)) \
              $(call buf_lib,RVT,$(1)) $(call seq_lib,RVT,$(1))
export LIB_FILES_SLOW := $(call corner_libs,SS)
export LIB_FILES_TYP := $(call corner_libs,TT)
export LIB_FILES_FAST := $(call corner_libs,FF)
export MACRO_LIB_FILES := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_64x64.lib

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF_FILES := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF_FILES := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Weak and fractional cells crowd the pins, as in the platform's own list.
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# CONTENT STAMPS
# A stage is redone when the content of its inputs or settings changes, whatever their dates.
# Its stamp holds a hash of both and is rewritten only when that hash differs. The scratch file
# is named by the shell's process, since two make runs may weigh one stamp at once.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

.DEFAULT_GOAL := all
.PHONY: all synth synth-units eq eq-synth eq-placed signoff signoff-bench eco-signoff-bench signoff-early signoff-early-synth check ci versions FORCE
FORCE:

# SIGNOFF_ARGS passes more options to the whole run, such as --record or --release.
SIGNOFF_ARGS ?=

# make builds iqc, the lag-search ECO on its database (flow/eco.mk), the 1.2 GHz
# grade (flow/grade.mk) and the lag-fit ECO on the grade's database (flow/fit_eco.mk).
# flow/flow.mk names the placed netlist and DEF, and scripts/checks.mk adds the own checks to
# SIGNOFF_CHECKS.
RELEASE_1_0 := synth eq gds views
all: $(RELEASE_1_0) eco-final grade-final fit-eco-final

PLACED_DB ?= $(BUILD)/pnr/placed.odb
PLACED_DEF ?= $(BUILD)/pnr/placed.def
SIGNOFF_CHECKS ?=
export LAYOUT_VIEWER ?= openroad -no_splash -exit

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/fit_eco.mk
include scripts/checks.mk
include scripts/fifo_fill.mk
include scripts/mtbf.mk
include scripts/reset_pulses.mk
include scripts/fb_start.mk

# SYNTHESIS
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_SDC := constraints/iqc_func.sdc

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(POLY_ORDER) $(LIB_FILES_SLOW) $(MACRO_LIB_FILES) $(KIT_DONT_USE))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call SYNTH_SUMMARY,$(SYNTH_DIR)/synth.log)

# Cell counts by unit, from a run that keeps the units apart. The flat netlist above is the one
# that the flow takes.
UNITS := iqc_chain iqc_est iqc_regs iqc_clkrst

synth-units: $(SYNTH_DIR)/units/cells.txt

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_KEEP="$(UNITS)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# EQUIVALENCE
EQ_DIR := $(BUILD)/eq

eq: eq-synth eq-placed

eq-synth: $(EQ_DIR)/synth/passed

$(EQ_DIR)/synth/inputs.sha256: $(SYNTH_DIR)/$(DESIGN_TOP).v design.json $(RTL_FILES) tools/equiv.sh $(EQUIV_JOB) FORCE
	$(call stamp,$(POLY_ORDER) $(EQUIV_WALL_S) $(LIB_FILES_SLOW) $(MACRO_LIB_FILES))

$(EQ_DIR)/synth/passed: $(EQ_DIR)/synth/inputs.sha256
	rm -f $@
	$(EQUIV_RUN) $(SYNTH_DIR)/$(DESIGN_TOP).v $(@D)
	touch $@

# Scan is stitched by then, so scan_en is held at 0 and scan_out is left out of the comparison.
eq-placed: $(EQ_DIR)/placed/passed

$(EQ_DIR)/placed.v: $(PLACED_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(PNR) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(EQ_DIR)/placed/inputs.sha256: $(EQ_DIR)/placed.v $(SYNTH_DIR)/$(DESIGN_TOP).v design.json $(RTL_FILES) tools/equiv.sh $(EQUIV_JOB) FORCE
	$(call stamp,$(POLY_ORDER) $(EQUIV_WALL_S) $(LIB_FILES_SLOW) $(MACRO_LIB_FILES))

$(EQ_DIR)/placed/passed: $(EQ_DIR)/placed/inputs.sha256
	rm -f $@
	$(EQUIV_RUN) $(EQ_DIR)/placed.v $(@D) scan
	touch $@

# SIGN-OFF
# Release 1.0 (iqc), the lag-search ECO (iqc_lag_eco), the 1.2 GHz grade (iqc_1200) and the
# lag-fit ECO on the grade (iqc_1200_fit_eco), each with the project's own checks on its
# database, in two lanes side by side: iqc and then its ECO, and the grade and then its ECO.
# make eco-final builds the ECO's layout beside iqc's sign-off, and the grade's lane builds the
# grade's layout first and the lag-fit ECO's beside the grade's sign-off. The grade's lane logs
# to build/signoff-grade-lane.log, whose last lines are shown if it fails. SIGNOFF_JOBS is the
# cores of each run; with two lanes it is best about half the machine.
signoff: $(RELEASE_1_0)
	status=0; \
	$(MAKE) --no-print-directory eco-final > $(BUILD)/eco-final.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory signoff-grade-lane > $(BUILD)/signoff-grade-lane.log 2>&1 & lane=$$!; \
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	wait $$eco || { tail -n 30 $(BUILD)/eco-final.log; status=1; }; \
	signoff run signoff/iqc_lag_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	wait $$lane || { tail -n 60 $(BUILD)/signoff-grade-lane.log; status=1; }; \
	grep -hE '^(SIGNOFF |Own checks)' $(BUILD)/signoff-grade-lane.log; \
	exit $$status

signoff-grade-lane:
	status=0; \
	$(MAKE) --no-print-directory grade-final > $(BUILD)/grade-final.log 2>&1 || { tail -n 30 $(BUILD)/grade-final.log; exit 1; }; \
	$(MAKE) --no-print-directory fit-eco-final > $(BUILD)/fit-eco-final.log 2>&1 & fit_eco=$$!; \
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	wait $$fit_eco || { tail -n 30 $(BUILD)/fit-eco-final.log; status=1; }; \
	signoff run signoff/$(FIT_ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fit-eco-checks || status=1; \
	exit $$status

# Each partial run writes to a folder of its own, since a run empties its folder first.
signoff-bench:
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(DESIGN_TOP).bench

eco-signoff-bench: eco-sources
	signoff run signoff/iqc_lag_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/iqc_lag_eco.bench

signoff-early: place
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/$(DESIGN_TOP).early

signoff-early-synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/$(DESIGN_TOP).early-synth

check ci:
	bash scripts/ci.sh

versions:
	@$(TOOL_VERSIONS)
