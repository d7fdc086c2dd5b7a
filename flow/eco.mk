# FUNCTIONAL ECO
# The lag-search ECO (releases 1.1 and 1.2) changes the lag search of iqc as a functional ECO on
# its final database.
# The RTL and testbench changes are patches in eco/, applied to copies in the build folder. The
# patched RTL is synthesized as iqc's was, the register and macro inputs whose logic differs are
# found by a combinational comparison of the two netlists, their new fan-in is copied into iqc's
# database, and the database then goes through iqc's own hold repair, fill, GDS and views, in a
# folder of its own. iqc's build is left as it is.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/lag_rtl.patch eco/lag_bench.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR := $(ECO_DIR)/pnr
ECO_LEFS := $(SC_LEF_FILES) $(MACRO_LEF_FILES)

# The units whose RTL the patches change. Logic outside them stays iqc's.
ECO_UNITS := u_chain0.u_pair.u_lag u_chain1.u_pair.u_lag u_est.u_solve

# The same Makefile, pointed at the ECO's folders. Its layout starts at routed.odb, which the
# patch below writes, so that stage is never remade there. The port-margin check holds every port
# bit, in both modes, to 10 ps of hold without the clock-path credit, as release 1.2 was signed off.
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) \
  SYNTH_DIR=$(ECO_SYNTH) PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_DIR)/views EQ_DIR=$(ECO_DIR)/eq \
  NETLIST=$(ECO_SYNTH)/$(DESIGN_TOP).v RTL_FILES="$(ECO_RTL_FILES)" \
  CHECK_REPORTS=$(abspath $(ECO_DIR)/checks) CHECK_WORK=$(abspath $(ECO_DIR)/checks/work) \
  SIGNOFF_REPORT=$(BUILD)/signoff/iqc_lag_eco EQUIV_UNKNOWNS=free PORT_HOLD_FLOOR=10 PORT_HOLD_FLOOR_SCOPE=all ECO_INNER=1 -o $(ECO_PNR)/routed.odb

# The rules below belong to the outer make alone, not to the ECO's or the speed grade's.
ifeq ($(ECO_INNER)$(GRADE_INNER),)

.PHONY: eco-sources eco-synth eco-netlist eco-goals eco-layout eco-final eco-views eco-except eco-slack eco-update-views eco-checks eco-picture eco-tables

# PATCHED SOURCES
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# SYNTHESIS AND ITS EQUIVALENCE
eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) synth eq-synth

$(ECO_SYNTH)/$(DESIGN_TOP).v: $(ECO_SRC)/applied FORCE
	$(ECO_MAKE) synth

# CHANGED LOGIC
# The netlists are compared with registers and macros cut out, and the inputs whose logic
# differs are listed. Their fan-in in the new netlist becomes the patch, written as Tcl. Only
# inputs inside the changed units may change; one outside them that the comparison leaves open
# keeps iqc's logic, and the equivalence check below must prove it.
$(ECO_DIR)/diff/inputs.sha256: $(BUILD)/synth/$(DESIGN_TOP).v $(ECO_SYNTH)/$(DESIGN_TOP).v flow/eco_diff.py flow/eco_netlist.py FORCE
	$(call stamp,$(ECO_LEFS) $(LIB_FILES_SLOW) $(ECO_UNITS))

$(ECO_DIR)/diff/changed.txt: $(ECO_DIR)/diff/inputs.sha256
	cd flow && python3 eco_diff.py --old $(abspath $(BUILD)/synth/$(DESIGN_TOP).v) --new $(abspath $(ECO_SYNTH)/$(DESIGN_TOP).v) \
	  --lef $(ECO_LEFS) --lib $(LIB_FILES_SLOW) --work $(abspath $(ECO_DIR)/diff) --out $(abspath $@) \
	  --units $(ECO_UNITS) --outside $(abspath $(ECO_DIR)/diff/outside.txt)

$(ECO_PNR)/eco_cones.tcl: $(ECO_DIR)/diff/changed.txt $(PNR_DIR)/final.v flow/eco_cones.py flow/eco_diff.py flow/eco_netlist.py
	@mkdir -p $(@D)
	cd flow && python3 eco_cones.py --old $(abspath $(BUILD)/synth/$(DESIGN_TOP).v) --new $(abspath $(ECO_SYNTH)/$(DESIGN_TOP).v) \
	  --database $(abspath $(PNR_DIR)/final.v) --changed $(abspath $<) --lef $(ECO_LEFS) \
	  --lib $(LIB_FILES_SLOW) --units $(ECO_UNITS) --tcl $(abspath $@) --report $(abspath $(ECO_PNR)/eco_cones.txt)

# The same patch on iqc's synthesized netlist gives the ECO's netlist for sign-off's
# equivalence check: the patched RTL's logic in the changed cones, and iqc's elsewhere, so that
# it differs from the final database only by what layout did.
$(ECO_DIR)/netlist/$(DESIGN_TOP).v: $(ECO_DIR)/diff/changed.txt flow/eco_cones.py flow/eco_diff.py flow/eco_netlist.py
	@mkdir -p $(@D)
	cd flow && python3 eco_cones.py --old $(abspath $(BUILD)/synth/$(DESIGN_TOP).v) --new $(abspath $(ECO_SYNTH)/$(DESIGN_TOP).v) \
	  --database $(abspath $(BUILD)/synth/$(DESIGN_TOP).v) --changed $(abspath $<) --lef $(ECO_LEFS) \
	  --lib $(LIB_FILES_SLOW) --units $(ECO_UNITS) --verilog $(abspath $@) --report $(abspath $(@D)/eco_cones.txt)

# The patched netlist is proved equal to the patched RTL, with the RTL's unknowns free, before
# the patch goes into the layout. This proof also settles the inputs outside the changed units
# that the comparison above left open, and every net that the patch took from 1.0 by function.
ECO_EQ := $(ECO_DIR)/eq/netlist

$(ECO_EQ)/inputs.sha256: $(ECO_DIR)/netlist/$(DESIGN_TOP).v $(ECO_RTL_FILES) tools/equiv.sh $(EQUIV_JOB) FORCE
	$(call stamp,$(POLY_ORDER) $(EQUIV_WALL_S) $(LIB_FILES_SLOW) $(MACRO_LIB_FILES))

$(ECO_EQ)/passed: $(ECO_EQ)/inputs.sha256
	rm -f $@
	SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_UNKNOWNS=free \
	  $(EQUIV_RUN) $(ECO_DIR)/netlist/$(DESIGN_TOP).v $(@D) > $(@D).log 2>&1 || { tail -n 30 $(@D).log; exit 1; }
	touch $@

eco-netlist: $(ECO_EQ)/passed

# SIZE GOALS
# Derived from the cone report before the layout, for the goals of signoff/iqc_lag_eco.toml.
# ECO_OUTPUT_BITS counts the output bits that iqc's database leaves short of the patch's hold
# aim at FF (the patch's report, pnr/reports/eco_outputs.txt), each of which may take four delay
# cells.
ECO_OUTPUT_BITS ?= 1

eco-goals: $(ECO_PNR)/eco_cones.tcl flow/eco_goals.py
	cd flow && python3 eco_goals.py --cones $(abspath $(ECO_PNR)/eco_cones.txt) --start-netlist $(abspath $(PNR_DIR)/final.v) \
	  --lef $(ECO_LEFS) --units $(ECO_UNITS) --output-bits $(ECO_OUTPUT_BITS) --out $(abspath $(ECO_PNR)/eco_goals.txt)

# PATCH ON 1.0'S DATABASE
$(ECO_PNR)/start_scan_chains.txt: $(ECO_PNR)/start.odb ;
# The scan record and the scan-stage DEF come along, since the scan chains and the outline are
# iqc's and the checks read them there. So does the SPEF that sign-off extracts, on which the
# delay cells of the outputs are sized.
$(ECO_PNR)/start.odb: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@
	cp $(PNR_DIR)/scan_chains.txt $(@D)/start_scan_chains.txt
	cp $(PNR_DIR)/scan.def $(@D)/
	cp $(PNR_DIR)/final.spef $(@D)/start.spef

$(ECO_PNR)/routed.sha256: $(ECO_PNR)/start.odb $(ECO_PNR)/start_scan_chains.txt $(ECO_PNR)/eco_cones.tcl flow/eco_patch.tcl flow/eco_outputs.tcl $(LAYOUT_SETTINGS) $(ECO_SYNTH)/$(DESIGN_TOP).v $(ECO_EQ)/passed FORCE
	$(call stamp,$(LAYOUT_LIBS) $(ECO_UNITS))

$(ECO_PNR)/routed.odb: $(ECO_PNR)/routed.sha256
	PNR_DIR=$(ECO_PNR) NETLIST=$(ECO_SYNTH)/$(DESIGN_TOP).v ECO_CONES=$(ECO_PNR)/eco_cones.tcl ECO_UNITS="$(ECO_UNITS)" \
	  $(PNR) flow/eco_patch.tcl > $(ECO_PNR)/routed.log 2>&1 || { tail -n 30 $(ECO_PNR)/routed.log; exit 1; }

eco-layout: $(ECO_PNR)/routed.odb

# REPAIR, FILL, GDS AND VIEWS
# iqc's own stages, in the ECO's folder.
eco-final: $(ECO_PNR)/routed.odb $(ECO_DIR)/netlist/$(DESIGN_TOP).v
	$(ECO_MAKE) gds views

eco-views: eco-final

# The frozen exceptions that follow from the patch's own records: start cells that it removed,
# start cells on changed nets that legalization moved, and the scan inputs of the chain
# neighbours of added and removed flops. Any other change stays out, and fails sign-off.
eco-except: eco-final
	cd flow && python3 eco_except.py --start $(abspath $(PNR_DIR)/final.def) --final $(abspath $(ECO_PNR)/final.def) \
	  --start-netlist $(abspath $(PNR_DIR)/final.v) --final-netlist $(abspath $(ECO_PNR)/final.v) --lef $(ECO_LEFS) \
	  --removed $(abspath $(ECO_PNR)/eco_removed.txt) --changed-nets $(abspath $(ECO_PNR)/eco_changed_nets.txt) \
	  --units $(ECO_UNITS) --config $(abspath signoff/iqc_lag_eco.toml) --report $(abspath $(ECO_PNR)/eco_except.txt)

eco-update-views: eco-final
	mkdir -p views/iqc_lag_eco
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/iqc_lag_eco/

# A picture of the ECO's cells against iqc's, for its review
eco-picture: eco-final flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --start $(PNR_DIR)/final.def --final $(ECO_PNR)/final.def \
	  --lef $(ECO_LEFS) --start-name iqc --out doc/eco_layout.png --title "iqc_lag_eco at $(shell git log -1 --format=%h)"

# The integration tables of the ECO's database, beside iqc's. The power table reads the
# sign-off report of iqc_lag_eco, so a whole sign-off of it comes first.
ECO_SIGNOFF_REPORT ?= $(BUILD)/signoff/iqc_lag_eco
eco-tables: eco-final
	$(ECO_MAKE) integration-tables macro-clock-table GENERATED_DOCS=doc/generated/iqc_lag_eco \
	  PIN_MAP_LEF=$(ECO_DIR)/views/$(DESIGN_TOP).lef SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)

# SLACK BEFORE AND AFTER
# Every endpoint's setup and hold in func at each corner, on iqc's database and on the
# ECO's, inside and outside the changed units, for the ECO's run record.
ECO_SLACK := $(ECO_DIR)/slack

eco-slack: eco-final
	@mkdir -p $(ECO_SLACK)/start $(ECO_SLACK)/final
	for corner in SS TT FF; do \
	  CHECK_DB=$(PNR_DIR)/final.odb CHECK_CORNER=$$corner SLACK_TABLE=$(abspath $(ECO_SLACK))/start/endpoint_slack_$$corner.tsv \
	    $(PNR) scripts/endpoint_slack.tcl > $(ECO_SLACK)/start/$$corner.log 2>&1 || { tail -n 20 $(ECO_SLACK)/start/$$corner.log; exit 1; }; \
	  CHECK_DB=$(ECO_PNR)/final.odb CHECK_CORNER=$$corner SLACK_TABLE=$(abspath $(ECO_SLACK))/final/endpoint_slack_$$corner.tsv \
	    $(PNR) scripts/endpoint_slack.tcl > $(ECO_SLACK)/final/$$corner.log 2>&1 || { tail -n 20 $(ECO_SLACK)/final/$$corner.log; exit 1; }; \
	done
	python3 scripts/eco_slack.py --corners SS TT FF --start $(ECO_SLACK)/start --final $(ECO_SLACK)/final \
	  --units $(ECO_UNITS) --out $(ECO_SLACK)/report.txt

# OWN CHECKS ON THE ECO'S DATABASE
eco-checks: eco-final
	$(ECO_MAKE) own-checks MODEL_DIR=views/iqc_lag_eco

endif
