# THE 1.2 GHZ GRADE (iqc_1200)
# Release 1.2's function, rtl/ and tb/ with the lag patches of eco/ and the grade's own patches
# after them, implemented from synthesis to GDS with core_clk at 833.33 ps, axi_clk at
# 1666.67 ps and fb_clk at 1666.67 ps.
# The sources are patched copies in the grade's folder, and the flow is release 1.0's, pointed
# at that folder, with the grade's constraints (constraints/iqc_1200) and its layout settings
# (flow/iqc_1200.tcl). Release 1.0's and 1.2's builds are left as they are.
GRADE := iqc_1200
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
# The grade's own patches follow the lag patches: its RTL patch (the pairing unit's take in the
# grant cycle) and its bench patch (fb_clk at two core periods with every slot valid).
GRADE_RTL_PATCH := eco/iqc_1200_rtl.patch
GRADE_BENCH_PATCH := eco/iqc_1200_bench.patch
GRADE_PATCHES := eco/lag_rtl.patch eco/lag_bench.patch $(GRADE_RTL_PATCH) $(GRADE_BENCH_PATCH)
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_SDC_DIR := constraints/iqc_1200
GRADE_SETTINGS_FILE := flow/iqc_1200.tcl
GRADE_PNR := $(GRADE_DIR)/pnr

# The same Makefile, pointed at the grade's folders. The port-margin check holds the DAC and
# envelope outputs alone to 10 ps of hold without the clock-path credit, the scope under which
# the grade was signed off. GRADE_MAKE_ARGS passes
# more, such as -o for a database that a fault has damaged in place.
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) \
  SYNTH_DIR=$(GRADE_DIR)/synth PNR_DIR=$(GRADE_PNR) VIEWS_DIR=$(GRADE_DIR)/views EQ_DIR=$(GRADE_DIR)/eq \
  NETLIST=$(GRADE_DIR)/synth/$(DESIGN_TOP).v PLACED_DB=$(GRADE_PNR)/placed.odb PLACED_DEF=$(GRADE_PNR)/placed.def \
  RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC_DIR)/iqc_func.sdc \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) CHECK_SDC_DIR=$(abspath $(GRADE_SDC_DIR)) \
  CHECK_REPORTS=$(abspath $(GRADE_DIR)/checks) CHECK_WORK=$(abspath $(GRADE_DIR)/checks/work) \
  SIGNOFF_REPORT=$(BUILD)/signoff/$(GRADE) MODEL_DIR=views/$(GRADE) PORT_HOLD_FLOOR=10 PORT_HOLD_FLOOR_SCOPE=outputs GRADE_INNER=1 $(GRADE_MAKE_ARGS)

# The rules below belong to the outer make alone, not to the grade's or the ECO's.
ifeq ($(GRADE_INNER)$(ECO_INNER),)

.PHONY: grade-sources grade-synth grade-eq grade-place grade-layout-check grade-early grade-final \
  grade-checks grade-update-views grade-signoff-bench grade-picture grade-tables

# PATCHED SOURCES
grade-sources: $(GRADE_SRC)/applied

$(GRADE_SRC)/inputs.sha256: $(RTL_FILES) $(wildcard tb/*.sv) $(GRADE_PATCHES) FORCE
	$(call stamp,$(GRADE_PATCHES))

$(GRADE_SRC)/applied: $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $@
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	touch $@

$(GRADE_RTL_FILES): $(GRADE_SRC)/applied ;

# SYNTHESIS, LAYOUT AND EQUIVALENCE
grade-synth: grade-sources
	$(GRADE_MAKE) synth

grade-eq: grade-sources
	$(GRADE_MAKE) eq

grade-place: grade-sources
	$(GRADE_MAKE) place

grade-layout-check: grade-place
	$(GRADE_MAKE) layout-check

grade-early: grade-place
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) --early $(GRADE_PNR)/placed.def --out $(BUILD)/signoff/$(GRADE).early

grade-final: grade-sources
	$(GRADE_MAKE) $(RELEASE_1_0)

GRADE_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
grade-signoff-bench: grade-sources
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) --only $(GRADE_BENCH_CHECKS) --out $(BUILD)/signoff/$(GRADE).bench

# OWN CHECKS ON THE GRADE'S DATABASE
grade-checks: grade-final
	$(GRADE_MAKE) own-checks

# Any one target of the flow or of the checks, in the grade's folders, such as
# make grade-do-port-margins. The faults of signoff/iqc_1200.toml damage the grade's layout
# through grade-fault-NAME and run its checks through grade-do-CHECK.
grade-do-%:
	$(GRADE_MAKE) $*

grade-fault-%:
	$(GRADE_MAKE) -f tests/faults/faults.mk fault-$*

grade-update-views: grade-final
	mkdir -p views/$(GRADE)
	cp $(addprefix $(GRADE_DIR)/views/,$(COMMITTED_VIEWS)) views/$(GRADE)/

grade-picture: grade-final
	$(GRADE_MAKE) floorplan-picture FLOORPLAN_PICTURE=doc/iqc_1200_floorplan.png PICTURE_TITLE="iqc_1200 at $(shell git log -1 --format=%h)"

GRADE_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(GRADE)
grade-tables: grade-final
	$(GRADE_MAKE) integration-tables macro-clock-table GENERATED_DOCS=doc/generated/$(GRADE) \
	  PIN_MAP_LEF=$(GRADE_DIR)/views/$(DESIGN_TOP).lef SIGNOFF_REPORT=$(GRADE_SIGNOFF_REPORT)

endif
