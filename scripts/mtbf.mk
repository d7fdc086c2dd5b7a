# SYNCHRONIZER MTBF
# Setup slack of each synchronizer's first stage into its second, read at SS from the final
# databases of the grade and of release 1.0, and the first stage's flop simulated in ngspice
# near its metastable point at SS and TT. The tables go to doc/generated/mtbf.rst. It takes
# some minutes on four ngspice processes and is not part of sign-off or CI. MTBF_ARGS passes
# more options to scripts/mtbf.py.
MTBF_WORK ?= $(abspath $(BUILD)/mtbf)
MTBF_ARGS ?=
MTBF_OUT := doc/generated/mtbf.rst
MTBF_GRADE_DB ?= $(GRADE_PNR)/final.odb
MTBF_RELEASE_DB ?= $(PNR_DIR)/final.odb

# The observation receiver runs fb_clk at 600 MHz, which the grade's constraints also time from
# release 2.3, and the last two columns of the grade's table use that period.
MTBF_SYSTEM_PERIODS := fb_clk=1666.667

# Synchronizer slack of one database: name, database, folder of its constraints
define sync_slack
	CHECK_DB=$(2) CHECK_SDC_DIR=$(abspath $(3)) CHECK_REPORTS=$(MTBF_WORK) CHECK_WORK=$(MTBF_WORK)/work \
	SYNC_SLACK_NAME=$(1) $(CHECK_TIMEOUT) $(PNR) scripts/sync_slack.tcl > $(MTBF_WORK)/$(1).log 2>&1 || \
		{ echo "FAIL sync_slack on $(2):"; tail -n 15 $(MTBF_WORK)/$(1).log; exit 1; }
	grep -E '^(Database|Synchronizer slack)' $(MTBF_WORK)/$(1).log
endef

.PHONY: mtbf
mtbf:
	mkdir -p $(MTBF_WORK)
	$(call sync_slack,sync_slack_1200,$(MTBF_GRADE_DB),$(GRADE_SDC_DIR))
	$(call sync_slack,sync_slack_1000,$(MTBF_RELEASE_DB),constraints)
	python3 scripts/mtbf.py --work $(MTBF_WORK)/spice --jobs 4 \
		--slack "1.2 GHz grade=$(MTBF_WORK)/sync_slack_1200.tsv" \
		--slack "release 1.0=$(MTBF_WORK)/sync_slack_1000.tsv" \
		$(addprefix --system-period ,$(MTBF_SYSTEM_PERIODS)) \
		--out $(MTBF_OUT) --command "make mtbf" $(MTBF_ARGS)
