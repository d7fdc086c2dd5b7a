# PROJECT CHECKS
# The checks that sign-off does not make. Each reads one stage of the layout, the final one
# unless CHECK_STAGE names another (make own-checks CHECK_STAGE=placed). The layout files are
# no prerequisites, so that a check never starts the flow. It reads what the build folder
# holds, and fails where a file is missing.
CHECK_STAGE ?= final
CHECK_DB = $(PNR_DIR)/$(CHECK_STAGE).odb
CHECK_DEF = $(PNR_DIR)/$(CHECK_STAGE).def
CHAIN_RECORD := $(PNR_DIR)/scan_chains.txt
export CHECK_REPORTS := $(abspath $(BUILD)/checks)
export CHECK_WORK ?= $(abspath $(BUILD)/checks/work)
export CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 3600
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(abspath models/fakeram_256x64.sv models/fakeregfile_64x64.sv)

# The simulator's own arguments come from tools/tools.mk: SIM_TOP names the top module,
# SIM_PARAMETER sets one of its parameters and SIM_THREADS bounds the threads.
sim_arguments_given = $(if $(and $(value SIM_TOP),$(value SIM_PARAMETER),$(value SIM_THREADS)),,\
	$(error tools/tools.mk must define SIM_TOP, SIM_PARAMETER and SIM_THREADS for the simulations))

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TABLES := tclsh scripts/integration_tables.tcl
OWN_CHECKS := scan-shift xcheck clock-tree hold-buffers vt-share port-margins outline
SIGNOFF_CHECKS += $(OWN_CHECKS)

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do $(CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(OWN_CHECKS)"

# A layout check runs in the router with its whole output in a log, and its own lines in a
# report. A run that ends in an error rather than a verdict shows the end of its log.
define layout_check
	@mkdir -p $(CHECK_REPORTS)
	@rm -f $(CHECK_REPORTS)/$(2).txt
	@status=0; \
	$(3) $(CHECK_TIMEOUT) $(PNR) scripts/$(1).tcl > $(CHECK_REPORTS)/$(2).log 2>&1 || status=$$?; \
	if [ -f $(CHECK_REPORTS)/$(2).txt ]; then cat $(CHECK_REPORTS)/$(2).txt; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECK_REPORTS)/$(2).txt 2> /dev/null; then \
		echo "FAIL $(1) ended without a verdict (exit $$status):"; tail -n 15 $(CHECK_REPORTS)/$(2).log; \
	fi; \
	exit $$status
endef

# SCAN SHIFT
# The netlist is written from the database and simulated in scratch, with the kit's cell
# models and the project's macro models. The netlist step writes each chain's length and
# inversion from the stitching record as plusargs.
SCAN_MODELS := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODELS)/empty.v $(MACRO_MODELS)

scan-shift:
	$(sim_arguments_given)
	$(call layout_check,scan_shift,scan_shift_netlist,CHECK_DB=$(CHECK_DB) CHAIN_RECORD=$(CHAIN_RECORD))
	cd $(CHECK_WORK)/scan_shift && \
	$(CHECK_TIMEOUT) $(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(SCAN_MODELS) netlist.v $(abspath scripts/scan_shift.sv) \
		$(call SIM_TOP,scan_shift_tb) $$(cat plusargs.txt) 2>&1 | tee $(CHECK_REPORTS)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(CHECK_REPORTS)/scan_shift.log

# FOUR-STATE RUN
# The RTL instantiates the kit's clock gate, whose model comes from the sequential cells.
xcheck:
	$(sim_arguments_given)
	@mkdir -p $(CHECK_WORK)/xcheck $(CHECK_REPORTS)
	cd $(CHECK_WORK)/xcheck && \
	$(CHECK_TIMEOUT) $(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) \
		$(abspath $(RTL_FILES) scripts/xcheck.sv) $(call SIM_TOP,xcheck_tb) $(call SIM_PARAMETER,POLY_ORDER=$(POLY_ORDER)) \
		2>&1 | tee $(CHECK_REPORTS)/xcheck.log
	grep -q '^XCHECK PASS' $(CHECK_REPORTS)/xcheck.log

# CLOCK TREES
# Each mode and corner is timed in a session of its own, so that no corner's clock arrival
# mixes with another's. The sessions are joined into the insertion table of the integration
# notes, $(CHECK_REPORTS)/clock_tree.rst.
CLOCK_TREE_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

clock-tree:
	rm -f $(CHECK_REPORTS)/clock_tree_*.tsv $(CHECK_REPORTS)/clock_tree.rst
	status=0; \
	for run in $(CLOCK_TREE_RUNS); do $(CHECK_MAKE) clock-tree-$$run || status=1; done; \
	exit $$status
	$(TABLES) clock_tree $(CHECK_REPORTS) $(CLOCK_TREE_RUNS)

clock-tree-%:
	$(call layout_check,clock_tree,clock_tree_$*,CHECK_DB=$(CHECK_DB) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)))

# AREAS AND SHARES
hold-buffers:
	$(call layout_check,hold_buffers,hold_buffers,CHECK_DB=$(CHECK_DB))

vt-share:
	$(call layout_check,vt_share,vt_share,CHECK_DEF=$(CHECK_DEF))

outline:
	$(call layout_check,outline,outline,CHECK_DB=$(CHECK_DB) CHECK_START_DEF=$(PNR_DIR)/scan.def)

# PORT MARGINS
# Each mode and corner is timed in a session of its own, and the four are joined into one table
# for the integration notes, $(CHECK_REPORTS)/port_margins.rst. A session fails where a port bit
# with logic has no budget or no constrained path, or a negative margin without the credit for the
# clock path that it shares with the reference register. Where a configuration sets
# PORT_HOLD_FLOOR, it also fails where a bit within PORT_HOLD_FLOOR_SCOPE (all or outputs) keeps
# less hold than that without the credit.
PORT_MARGIN_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))

port-margins:
	rm -f $(CHECK_REPORTS)/port_margins*.tsv $(CHECK_REPORTS)/port_margins.rst
	status=0; \
	for run in $(PORT_MARGIN_RUNS); do $(CHECK_MAKE) port-margins-$$run || status=1; done; \
	exit $$status
	$(TABLES) port_margins $(CHECK_REPORTS) $(PORT_MARGIN_RUNS)

port-margins-%:
	$(call layout_check,port_margins,port_margins_$*,CHECK_DB=$(CHECK_DB) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)))

# INTEGRATION TABLES
# The tables of the integration notes. Each is written to $(CHECK_REPORTS) with the name and
# hash of what it read, and make integration-tables copies them all into doc/generated/.
PIN_MAP_LEF ?= $(BUILD)/views/$(DESIGN_TOP).lef
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN_TOP)
GENERATED_DOCS := doc/generated
INTEGRATION_TABLES := port_margins hold_buffers clock_tree pin_map scan_chains power

.PHONY: pin-map scan-chains power-table integration-tables

pin-map:
	$(call layout_check,pin_map,pin_map,PIN_MAP_LEF=$(PIN_MAP_LEF))

scan-chains:
	$(TABLES) scan_chains $(CHECK_REPORTS) $(CHAIN_RECORD)

power-table:
	$(TABLES) power $(CHECK_REPORTS) $(SIGNOFF_REPORT) $(PNR_DIR)/final.def

integration-tables:
	rm -f $(addprefix $(CHECK_REPORTS)/,$(addsuffix .rst,$(INTEGRATION_TABLES)))
	status=0; \
	for target in port-margins hold-buffers clock-tree pin-map scan-chains power-table; do \
		$(CHECK_MAKE) $$target || status=1; \
	done; \
	exit $$status
	$(TABLES) same_database $(CHECK_REPORTS) port_margins hold_buffers clock_tree power
	mkdir -p $(GENERATED_DOCS)
	cp $(addprefix $(CHECK_REPORTS)/,$(addsuffix .rst,$(INTEGRATION_TABLES))) $(GENERATED_DOCS)/

# TIMING MODELS
# Each committed timing model is timed in a small top, with the committed constraints of its mode
# as the port budgets, and every port's slack is held to the flat margin of the final database at
# the same mode and corner, on the parasitics that sign-off extracts, which make views writes
# beside the database. MODEL_DIR can name another folder of models, MODEL_RUNS fewer runs.
MODEL_DIR ?= views
MODEL_RUNS ?= func_SS func_TT func_FF shift_SS shift_FF
MODEL_TOLERANCE ?= 5
OWN_CHECKS += check-model

.PHONY: check-model
check-model:
	@status=0; \
	for run in $(MODEL_RUNS); do $(CHECK_MAKE) check-model-$$run || status=1; done; \
	if [ $$status -eq 0 ]; then echo "PASS check-model: $(MODEL_RUNS) within $(MODEL_TOLERANCE) ps of the flat margins"; \
	else echo "FAIL check-model: a timing model in $(MODEL_DIR) is not true to the final database"; fi; \
	exit $$status

check-model-%:
	$(call layout_check,flat_margins,flat_margins_$*,CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(PNR_DIR)/$(CHECK_STAGE).spef CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)))
	$(call layout_check,check_model,model_$*,CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
		MODEL_LIB=$(MODEL_DIR)/$(DESIGN_TOP)_$*.lib MODEL_SDC=$(MODEL_DIR)/$(DESIGN_TOP)_$(word 1,$(subst _, ,$*)).sdc MODEL_TOLERANCE=$(MODEL_TOLERANCE))

# MACRO CLOCKS
# The SRAM clock pins hang on copies of leaf buffers, outside the tree builder's bound. Each
# mode and corner is timed in a session of its own, which fails where a macro clock pin lies
# further outside the arrivals of the registers it exchanges data with than that bound, or
# where a hold path out of a macro holds only because the macro's clock is late. The sessions
# are joined into $(CHECK_REPORTS)/macro_clocks.rst, which make macro-clock-table copies into
# doc/generated/.
MACRO_CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
OWN_CHECKS += macro-clocks

.PHONY: macro-clocks macro-clock-table
macro-clocks:
	rm -f $(CHECK_REPORTS)/macro_clocks_*.tsv $(CHECK_REPORTS)/macro_clocks.rst
	status=0; \
	for run in $(MACRO_CLOCK_RUNS); do $(CHECK_MAKE) macro-clocks-$$run || status=1; done; \
	exit $$status
	tclsh scripts/macro_clock_table.tcl $(CHECK_REPORTS) $(MACRO_CLOCK_RUNS)

macro-clocks-%:
	$(call layout_check,macro_clocks,macro_clocks_$*,CHECK_DB=$(CHECK_DB) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)))

macro-clock-table: macro-clocks
	mkdir -p $(GENERATED_DOCS)
	cp $(CHECK_REPORTS)/macro_clocks.rst $(GENERATED_DOCS)/

# FEEDBACK CROSSING
# Where each chain's feedback meets its first registers and how the stages around its FIFO
# time, at SS and FF. A report without a verdict, for the floorplan notes of the specification.
FEEDBACK_CROSSING_CORNERS := SS FF

.PHONY: feedback-crossing
feedback-crossing:
	status=0; \
	for corner in $(FEEDBACK_CROSSING_CORNERS); do \
		$(CHECK_MAKE) feedback-crossing-$$corner || status=1; \
	done; \
	exit $$status

feedback-crossing-%:
	$(call layout_check,feedback_crossing,feedback_crossing_$*,CHECK_DB=$(CHECK_DB) CHECK_CORNER=$*)
