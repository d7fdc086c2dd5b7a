# LAG-FIT ECO ON THE 1.2 GHZ GRADE (iqc_1200_fit_eco)
# Release 2.4 changes the grade's lag search as a functional ECO on the grade's final database,
# as the lag-search ECO changed iqc's (flow/eco.mk), with the same scripts. Its RTL and bench patches
# follow the grade's four patches on copies in the ECO's folder. The patched RTL is synthesized
# with the grade's settings and constraints, the changed cones are copied into the grade's
# database, and the grade's own hold repair, fill, GDS and views follow in the ECO's folder.
# The grade's build is only read.
FIT_ECO := iqc_1200_fit_eco
FIT_ECO_DIR := $(BUILD)/$(FIT_ECO)
FIT_ECO_SRC := $(FIT_ECO_DIR)/src
FIT_ECO_SYNTH := $(FIT_ECO_DIR)/synth
FIT_ECO_PNR := $(FIT_ECO_DIR)/pnr
FIT_ECO_RTL_FILES := $(patsubst rtl/%,$(FIT_ECO_SRC)/rtl/%,$(RTL_FILES))

# The ECO's own patches. Either can be pointed at a scratch patch (or none) from the command
# line, such as make fit-eco-netlist FIT_ECO_RTL_PATCH=/tmp/trial.patch FIT_ECO_BENCH_PATCH=.
FIT_ECO_RTL_PATCH ?= eco/iqc_1200_fit_rtl.patch
FIT_ECO_BENCH_PATCH ?= eco/iqc_1200_fit_bench.patch
FIT_ECO_PATCHES := $(GRADE_PATCHES) $(FIT_ECO_RTL_PATCH) $(FIT_ECO_BENCH_PATCH)

# The start: the grade's synthesized netlist and final database
FIT_ECO_START_NETLIST := $(GRADE_DIR)/synth/$(DESIGN_TOP).v
FIT_ECO_START := $(GRADE_PNR)

# The units whose logic the RTL patch may change: the pairing units, which hold the lag
# searches and now gate pairing on an interior lag and write code 7, and the snapshot rings,
# whose arbiter takes the lag search's read request. Logic outside them stays the grade's.
# In a ring only the RAM enable and the issued flag of a pair read take that request, so
# the frozen exceptions name those registers alone there (make fit-eco-except), and any other
# change of a ring fails.
FIT_ECO_UNITS ?= u_chain0.u_pair u_chain1.u_pair u_chain0.u_snapshot u_chain1.u_snapshot
FIT_ECO_FROZEN_PATTERNS ?= u_chain0.u_pair.* u_chain1.u_pair.* \
  u_chain0.u_snapshot.ram_enable* u_chain0.u_snapshot.capture_issued* \
  u_chain1.u_snapshot.ram_enable* u_chain1.u_snapshot.capture_issued*

# The same Makefile, pointed at the ECO's folders with the grade's constraints and settings.
# Its layout starts at routed.odb, which the patch writes, so that stage is never remade there.
# ECO_INNER and GRADE_INNER keep the outer rules of flow/eco.mk and flow/grade.mk out of it as
# well, since their rules on the patched sources would otherwise claim this ECO's sources.
FIT_ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) \
  SYNTH_DIR=$(FIT_ECO_SYNTH) PNR_DIR=$(FIT_ECO_PNR) VIEWS_DIR=$(FIT_ECO_DIR)/views EQ_DIR=$(FIT_ECO_DIR)/eq \
  NETLIST=$(FIT_ECO_SYNTH)/$(DESIGN_TOP).v RTL_FILES="$(FIT_ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC_DIR)/iqc_func.sdc \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) CHECK_SDC_DIR=$(abspath $(GRADE_SDC_DIR)) \
  CHECK_REPORTS=$(abspath $(FIT_ECO_DIR)/checks) CHECK_WORK=$(abspath $(FIT_ECO_DIR)/checks/work) \
  SIGNOFF_REPORT=$(BUILD)/signoff/$(FIT_ECO) MODEL_DIR=views/$(FIT_ECO) EQUIV_UNKNOWNS=free \
  PORT_HOLD_FLOOR=10 PORT_HOLD_FLOOR_SCOPE=outputs FIT_ECO_INNER=1 ECO_INNER=1 GRADE_INNER=1 -o $(FIT_ECO_PNR)/routed.odb

# The rules below belong to the outer make alone.
ifeq ($(FIT_ECO_INNER)$(ECO_INNER)$(GRADE_INNER),)

.PHONY: fit-eco-sources fit-eco-synth fit-eco-netlist fit-eco-goals fit-eco-layout fit-eco-final fit-eco-except fit-eco-slack \
  fit-eco-checks fit-eco-picture fit-eco-tables fit-eco-update-views fit-eco-signoff-bench

# A clean build makes the grade first. FIT_ECO_AFTER= leaves that out, for work on the ECO alone.
FIT_ECO_AFTER ?= grade-final
$(FIT_ECO_DIR)/diff/inputs.sha256 $(FIT_ECO_DIR)/cones.sha256 $(FIT_ECO_PNR)/start.odb: | $(FIT_ECO_AFTER)

# PATCHED SOURCES
fit-eco-sources: $(FIT_ECO_SRC)/applied

$(FIT_ECO_SRC)/inputs.sha256: $(RTL_FILES) $(wildcard tb/*.sv) $(FIT_ECO_PATCHES) FORCE
	$(call stamp,$(FIT_ECO_PATCHES))

$(FIT_ECO_SRC)/applied: $(FIT_ECO_SRC)/inputs.sha256
	rm -rf $(FIT_ECO_SRC)/rtl $(FIT_ECO_SRC)/tb $@
	cp -r rtl tb $(FIT_ECO_SRC)/
	for patch in $(FIT_ECO_PATCHES); do patch -s -p1 -d $(FIT_ECO_SRC) < $$patch; done
	touch $@

$(FIT_ECO_RTL_FILES): $(FIT_ECO_SRC)/applied ;

# SYNTHESIS
fit-eco-synth: $(FIT_ECO_SRC)/applied
	$(FIT_ECO_MAKE) synth

$(FIT_ECO_SYNTH)/$(DESIGN_TOP).v: $(FIT_ECO_SRC)/applied FORCE
	$(FIT_ECO_MAKE) synth

# CHANGED LOGIC
# The grade's synthesized netlist against the ECO's, with registers and macros cut out. Only
# inputs inside FIT_ECO_UNITS may differ.
FIT_ECO_LEFS := $(SC_LEF_FILES) $(MACRO_LEF_FILES)

$(FIT_ECO_DIR)/diff/inputs.sha256: $(FIT_ECO_START_NETLIST) $(FIT_ECO_SYNTH)/$(DESIGN_TOP).v flow/eco_diff.py flow/eco_netlist.py FORCE
	$(call stamp,$(FIT_ECO_LEFS) $(LIB_FILES_SLOW) $(FIT_ECO_UNITS))

$(FIT_ECO_DIR)/diff/changed.txt: $(FIT_ECO_DIR)/diff/inputs.sha256
	cd flow && python3 eco_diff.py --old $(abspath $(FIT_ECO_START_NETLIST)) --new $(abspath $(FIT_ECO_SYNTH)/$(DESIGN_TOP).v) \
	  --lef $(FIT_ECO_LEFS) --lib $(LIB_FILES_SLOW) --work $(abspath $(FIT_ECO_DIR)/diff) --out $(abspath $@) \
	  --units $(FIT_ECO_UNITS) --outside $(abspath $(FIT_ECO_DIR)/diff/outside.txt)

# The cones as Tcl for the grade's database, and the same cones on the grade's synthesized
# netlist for sign-off's equivalence check.
$(FIT_ECO_DIR)/cones.sha256: $(FIT_ECO_DIR)/diff/changed.txt $(FIT_ECO_START)/final.v $(FIT_ECO_START_NETLIST) \
  $(FIT_ECO_SYNTH)/$(DESIGN_TOP).v flow/eco_cones.py flow/eco_diff.py flow/eco_netlist.py FORCE
	$(call stamp,$(FIT_ECO_LEFS) $(LIB_FILES_SLOW) $(FIT_ECO_UNITS))

$(FIT_ECO_PNR)/eco_cones.tcl: $(FIT_ECO_DIR)/cones.sha256
	@mkdir -p $(@D)
	cd flow && python3 eco_cones.py --old $(abspath $(FIT_ECO_START_NETLIST)) --new $(abspath $(FIT_ECO_SYNTH)/$(DESIGN_TOP).v) \
	  --database $(abspath $(FIT_ECO_START)/final.v) --changed $(abspath $(FIT_ECO_DIR)/diff/changed.txt) --lef $(FIT_ECO_LEFS) \
	  --lib $(LIB_FILES_SLOW) --units $(FIT_ECO_UNITS) --tcl $(abspath $@) --report $(abspath $(FIT_ECO_PNR)/eco_cones.txt)

$(FIT_ECO_DIR)/netlist/$(DESIGN_TOP).v: $(FIT_ECO_DIR)/cones.sha256
	@mkdir -p $(@D)
	cd flow && python3 eco_cones.py --old $(abspath $(FIT_ECO_START_NETLIST)) --new $(abspath $(FIT_ECO_SYNTH)/$(DESIGN_TOP).v) \
	  --database $(abspath $(FIT_ECO_START_NETLIST)) --changed $(abspath $(FIT_ECO_DIR)/diff/changed.txt) --lef $(FIT_ECO_LEFS) \
	  --lib $(LIB_FILES_SLOW) --units $(FIT_ECO_UNITS) --verilog $(abspath $@) --report $(abspath $(@D)/eco_cones.txt)

# PROOF
# The patched netlist equals the patched RTL, with the RTL's unknowns free, before the patch
# goes into the layout.
FIT_ECO_EQ := $(FIT_ECO_DIR)/eq/netlist

$(FIT_ECO_EQ)/inputs.sha256: $(FIT_ECO_DIR)/netlist/$(DESIGN_TOP).v $(FIT_ECO_RTL_FILES) tools/equiv.sh $(EQUIV_JOB) FORCE
	$(call stamp,$(POLY_ORDER) $(EQUIV_WALL_S) $(LIB_FILES_SLOW) $(MACRO_LIB_FILES))

$(FIT_ECO_EQ)/passed: $(FIT_ECO_EQ)/inputs.sha256
	rm -f $@
	SYNTH_DIR=$(FIT_ECO_SYNTH) RTL_FILES="$(FIT_ECO_RTL_FILES)" EQUIV_UNKNOWNS=free \
	  $(EQUIV_RUN) $(FIT_ECO_DIR)/netlist/$(DESIGN_TOP).v $(@D) > $(@D).log 2>&1 || { tail -n 30 $(@D).log; exit 1; }
	touch $@

fit-eco-netlist: $(FIT_ECO_EQ)/passed

# SIZE GOALS
# Derived from the cone report before the layout, as release 1.2 derived its own, for the goals
# of signoff/iqc_1200_fit_eco.toml. FIT_ECO_OUTPUT_BITS counts the output bits that the patch
# may leave short of its hold aim at FF, each of which may take four delay cells. The grade's
# database leaves none at the first sizing (the patch's report, pnr/reports/eco_outputs.txt);
# against the register that the patched tree puts nearest the mean clock arrival, run 044's
# routed patch left one, dac0_i[11], at 10.8 ps, which the second sizing now takes
# (pnr/reports/eco_outputs_routed.txt).
FIT_ECO_OUTPUT_BITS ?= 1

fit-eco-goals: $(FIT_ECO_PNR)/eco_cones.tcl flow/eco_goals.py
	cd flow && python3 eco_goals.py --cones $(abspath $(FIT_ECO_PNR)/eco_cones.txt) --start-netlist $(abspath $(FIT_ECO_START)/final.v) \
	  --lef $(FIT_ECO_LEFS) --units $(FIT_ECO_UNITS) --output-bits $(FIT_ECO_OUTPUT_BITS) --out $(abspath $(FIT_ECO_PNR)/eco_goals.txt)

# PATCH ON THE GRADE'S DATABASE
# The copy brings the grade's scan record, scan-stage DEF and extracted SPEF along, for the
# scan chains, the outline check and the output delay cells.
$(FIT_ECO_PNR)/start_scan_chains.txt: $(FIT_ECO_PNR)/start.odb ;

$(FIT_ECO_PNR)/start.odb: $(FIT_ECO_START)/final.odb $(FIT_ECO_START)/final.spef
	@mkdir -p $(@D)
	cp $< $@
	cp $(FIT_ECO_START)/scan_chains.txt $(@D)/start_scan_chains.txt
	cp $(FIT_ECO_START)/scan.def $(@D)/
	cp $(FIT_ECO_START)/final.spef $(@D)/start.spef

# The added flops join the scan chains that hold flops of their clock (flow/eco_chain_share.tcl),
# since three of the grade's chains hold axi_clk flops alone. The outputs' delay cells are sized
# once the added flops have their own clock leaves, since 4,522 flops on their neighbours'
# leaves put 92 outputs 60 ps short of hold that they are not short of.
$(FIT_ECO_PNR)/routed.sha256: $(FIT_ECO_PNR)/start.odb $(FIT_ECO_PNR)/start_scan_chains.txt $(FIT_ECO_PNR)/eco_cones.tcl \
  flow/eco_patch.tcl flow/eco_outputs.tcl flow/eco_chain_share.tcl $(LAYOUT_SETTINGS) $(GRADE_SETTINGS_FILE) \
  $(FIT_ECO_SYNTH)/$(DESIGN_TOP).v $(FIT_ECO_EQ)/passed FORCE
	$(call stamp,$(LAYOUT_LIBS) $(FIT_ECO_UNITS))

$(FIT_ECO_PNR)/routed.odb: $(FIT_ECO_PNR)/routed.sha256
	PNR_DIR=$(FIT_ECO_PNR) NETLIST=$(FIT_ECO_SYNTH)/$(DESIGN_TOP).v GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	  ECO_CONES=flow/eco_chain_share.tcl ECO_PATCH_CONES=$(FIT_ECO_PNR)/eco_cones.tcl ECO_UNITS="$(FIT_ECO_UNITS)" ECO_OUTPUT_HOLD_AFTER_LEAVES=1 \
	  $(PNR) flow/eco_patch.tcl > $(FIT_ECO_PNR)/routed.log 2>&1 || { tail -n 30 $(FIT_ECO_PNR)/routed.log; exit 1; }

fit-eco-layout: $(FIT_ECO_PNR)/routed.odb

# REPAIR, FILL, GDS AND VIEWS
fit-eco-final: $(FIT_ECO_PNR)/routed.odb $(FIT_ECO_DIR)/netlist/$(DESIGN_TOP).v
	$(FIT_ECO_MAKE) gds views

# FROZEN EXCEPTIONS
# Written into signoff/iqc_1200_fit_eco.toml: the unit patterns of FIT_ECO_UNITS and, by rule
# from the patch's own records, the start cells that it removed, start cells on changed nets
# that legalization moved, and the scan inputs of the chain neighbours of added and removed flops.
fit-eco-except: fit-eco-final
	cd flow && python3 eco_except.py --start $(abspath $(FIT_ECO_START)/final.def) --final $(abspath $(FIT_ECO_PNR)/final.def) \
	  --start-netlist $(abspath $(FIT_ECO_START)/final.v) --final-netlist $(abspath $(FIT_ECO_PNR)/final.v) --lef $(FIT_ECO_LEFS) \
	  --removed $(abspath $(FIT_ECO_PNR)/eco_removed.txt) --changed-nets $(abspath $(FIT_ECO_PNR)/eco_changed_nets.txt) \
	  --units $(FIT_ECO_UNITS) --unit-patterns $(FIT_ECO_FROZEN_PATTERNS) --target fit-eco-except --config $(abspath signoff/$(FIT_ECO).toml) \
	  --report $(abspath $(FIT_ECO_PNR)/eco_except.txt)

fit-eco-update-views: fit-eco-final
	mkdir -p views/$(FIT_ECO)
	cp $(addprefix $(FIT_ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/$(FIT_ECO)/

fit-eco-picture: fit-eco-final flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --start $(FIT_ECO_START)/final.def --final $(FIT_ECO_PNR)/final.def \
	  --lef $(FIT_ECO_LEFS) --start-name iqc_1200 --out doc/$(FIT_ECO)_layout.png \
	  --title "$(FIT_ECO) at $(shell git log -1 --format=%h)"

# The power table reads the ECO's sign-off report, so a whole sign-off of it comes first.
FIT_ECO_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(FIT_ECO)
fit-eco-tables: fit-eco-final
	$(FIT_ECO_MAKE) integration-tables macro-clock-table GENERATED_DOCS=doc/generated/$(FIT_ECO) \
	  PIN_MAP_LEF=$(FIT_ECO_DIR)/views/$(DESIGN_TOP).lef SIGNOFF_REPORT=$(FIT_ECO_SIGNOFF_REPORT)

# SLACK BEFORE AND AFTER
# Every endpoint's setup and hold in func at each corner, on the grade's database and on the
# ECO's, inside and outside the changed units.
FIT_ECO_SLACK := $(FIT_ECO_DIR)/slack

fit-eco-slack: fit-eco-final
	@mkdir -p $(FIT_ECO_SLACK)/start $(FIT_ECO_SLACK)/final
	for corner in SS TT FF; do \
	  for side in start final; do \
	    database=$(FIT_ECO_START)/final.odb; \
	    if [ $$side = final ]; then database=$(FIT_ECO_PNR)/final.odb; fi; \
	    CHECK_DB=$$database CHECK_CORNER=$$corner CHECK_SDC_DIR=$(abspath $(GRADE_SDC_DIR)) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	      SLACK_TABLE=$(abspath $(FIT_ECO_SLACK))/$$side/endpoint_slack_$$corner.tsv \
	      $(PNR) scripts/endpoint_slack.tcl > $(FIT_ECO_SLACK)/$$side/$$corner.log 2>&1 \
	      || { tail -n 20 $(FIT_ECO_SLACK)/$$side/$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/eco_slack.py --corners SS TT FF --start $(FIT_ECO_SLACK)/start --final $(FIT_ECO_SLACK)/final \
	  --start-label iqc_1200 --units $(FIT_ECO_UNITS) --out $(FIT_ECO_SLACK)/report.txt

# OWN CHECKS ON THE ECO'S DATABASE
fit-eco-checks: fit-eco-final
	$(FIT_ECO_MAKE) own-checks

# Any one target of the flow or of the checks, in the ECO's folders. The faults of
# signoff/iqc_1200_fit_eco.toml damage the ECO's layout through fit-eco-fault-NAME and run its
# checks through fit-eco-do-CHECK.
fit-eco-do-%:
	$(FIT_ECO_MAKE) $*

fit-eco-fault-%:
	$(FIT_ECO_MAKE) -f tests/faults/faults.mk fault-$*

# BENCH
FIT_ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
fit-eco-signoff-bench: fit-eco-sources
	signoff run signoff/$(FIT_ECO).toml -j $(SIGNOFF_JOBS) --only $(FIT_ECO_BENCH_CHECKS) --out $(BUILD)/signoff/$(FIT_ECO).bench

# ESTIMATOR ERRORS AT MANY SEEDS
# test=est_errors at seeds 1 to FIT_SEEDS on the ECO's patched sources, outside sign-off, since the
# lag fit now searches each case's own feedback. Each seed's log is kept in FIT_SEEDS_DIR.
FIT_SEEDS ?= 100
FIT_SEEDS_TEST ?= est_errors
FIT_SEEDS_DIR := $(FIT_ECO_DIR)/seeds
FIT_SEEDS_JOBS ?= 4
FIT_SEEDS_PERIOD := 0.83333

.PHONY: fit-eco-seeds

fit-eco-seeds: fit-eco-sources
	@rm -rf $(FIT_SEEDS_DIR); mkdir -p $(FIT_SEEDS_DIR)
	@rtl="$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(FIT_ECO_RTL_FILES)"; \
	seq 1 $(FIT_SEEDS) | xargs -P $(FIT_SEEDS_JOBS) -I SEED sh -c \
	  'timeout 600 $(SIM) $(call SIM_THREADS,1) '"$$rtl"' $(FIT_ECO_SRC)/tb/iqc_model.sv $(FIT_ECO_SRC)/tb/iqc_tb.sv \
	    $(call SIM_TOP,iqc_tb) $(call SIM_SEED,SEED) +test=$(FIT_SEEDS_TEST) +period_ns=$(FIT_SEEDS_PERIOD) > $(FIT_SEEDS_DIR)/seed_SEED.log 2>&1; true'
	@failed=""; for seed in $$(seq 1 $(FIT_SEEDS)); do grep -q '^BENCH PASS' $(FIT_SEEDS_DIR)/seed_$$seed.log || failed="$$failed $$seed"; done; \
	if [ -n "$$failed" ]; then echo "FAIL test=$(FIT_SEEDS_TEST): $$(echo $$failed | wc -w) of $(FIT_SEEDS) seeds failed:$$failed"; exit 1; fi; \
	echo "PASS test=$(FIT_SEEDS_TEST): $(FIT_SEEDS) seeds"

endif
