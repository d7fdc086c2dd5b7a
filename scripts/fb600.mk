# FEEDBACK AT 600 MHZ ON THE GRADE
# The grade's bench runs fb_clk at 15/8 of the core period with a gap slot in every 16. The copy
# made here runs it at exactly two core periods (600 MHz at 833.33 ps) with a sample in every
# slot, which is the receiver that the grade asks for.
ifeq ($(GRADE_INNER)$(ECO_INNER),)

FB600_DIR := $(GRADE_DIR)/fb600
FB600_PATCH := tests/cases/fb600_bench.patch
FB600_BENCH := $(FB600_DIR)/tb/applied
FB600_BENCH_FILES := $(FB600_DIR)/tb/iqc_model.sv $(FB600_DIR)/tb/iqc_tb.sv
FB600_PERIOD := 0.83333
FB600_THREADS := 4
FB600_JOBS := 2
FB600_TIMEOUT := timeout 900
FB600_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# fb_clk period in core periods. 2.02 gives a receiver 1 % slower than the transmit rate.
FB600_RATIO ?= 2

# RUNS
# The sign-off's runs that go through the feedback path. At exactly two core periods the
# phase of fb_clk to core_clk stays where the seed puts it, so each run is made at two seeds.
# The four seeded estimator runs take the simulator's seeds of the sign-off's numbers, which
# are not the stimulus that sign-off draws with them.
FB600_SEEDS ?= 1 2
FB600_TESTS := workload \
  corners+fb_sweep+fb_restart+fb_reset_long \
  reset_min+reset_short+resets+reset_lone \
  sources+est_exact+swap \
  est_errors+est_limits \
  axi+survivors+control+busy_snap+release_edge \
  capture+fb_stall \
  lag+lag_ramp+lag_image
FB600_RTL_RUNS := $(foreach seed,$(FB600_SEEDS),$(addsuffix .seed$(seed),$(FB600_TESTS))) \
  est_errors.seed10 est_errors.seed44 est_errors.seed69 est_errors.seed100
FB600_VERDICTS := $(patsubst %,$(FB600_DIR)/rtl/%.verdict,$(FB600_RTL_RUNS)) $(FB600_DIR)/netlist/workload.seed1.verdict

# The RTL instantiates the kit's clock gate. The netlist takes every cell model of the kit.
FB600_RTL = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(GRADE_RTL_FILES)
FB600_NETLIST := $(GRADE_DIR)/synth/$(DESIGN_TOP).v
FB600_GATES = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODELS)/empty.v $(MACRO_MODELS) \
  $(FB600_DIR)/netlist/netlist.v

fb600_arguments_given = $(if $(and $(value SIM_TOP),$(value SIM_THREADS),$(value SIM_SEED)),,\
	$(error tools/tools.mk must define SIM_TOP, SIM_THREADS and SIM_SEED for make grade-fb600))

.PHONY: grade-fb600

grade-fb600: grade-sources
	$(fb600_arguments_given)
	@start=$$(date +%s); \
	rm -rf $(FB600_DIR)/tb $(FB600_DIR)/rtl $(FB600_DIR)/netlist; \
	mkdir -p $(FB600_DIR)/rtl $(FB600_DIR)/netlist; \
	$(FB600_MAKE) -k -j $(FB600_JOBS) $(FB600_VERDICTS) > $(FB600_DIR)/make.log 2>&1 || true; \
	failed=""; \
	for verdict in $(FB600_VERDICTS); do \
		run=$$(basename $$(dirname $$verdict))/$$(basename $$verdict .verdict); \
		if [ -f $$verdict ]; then cat $$verdict; else echo "FAIL $$run: no result, see $(FB600_DIR)/make.log"; fi; \
		grep -q '^PASS' $$verdict 2> /dev/null || failed="$$failed $$run"; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then \
		grep -q 'Error' $(FB600_DIR)/make.log && tail -n 12 $(FB600_DIR)/make.log; \
		echo "FAIL grade-fb600: $$(echo $$failed | wc -w) of $(words $(FB600_VERDICTS)) runs failed at fb_clk = $(FB600_RATIO) core periods ($$seconds s):$$failed"; \
		exit 1; \
	fi; \
	echo "PASS grade-fb600: $(words $(FB600_VERDICTS)) runs at $(FB600_PERIOD) ns, fb_clk = $(FB600_RATIO) core periods, every slot valid ($$seconds s)"

# PATCHED BENCH
$(FB600_BENCH): $(GRADE_SRC)/applied $(FB600_PATCH)
	rm -rf $(FB600_DIR)/tb
	mkdir -p $(FB600_DIR)
	cp -r $(GRADE_SRC)/tb $(FB600_DIR)/
	patch -s -p1 -d $(FB600_DIR) < $(FB600_PATCH)
	touch $@

# The kit's simulation models exist for the RVT flavour only. LVT and SLVT cells have the same
# function, so every instance is mapped to its RVT twin.
$(FB600_DIR)/netlist/netlist.v:
	test -f $(FB600_NETLIST) || { echo "no synthesized netlist $(FB600_NETLIST)"; exit 1; }
	mkdir -p $(@D)
	sed -E 's/^(\s+[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(FB600_NETLIST) > $@

# ONE RUN
# A run passes on the simulator's exit 0 and the bench's BENCH PASS. test=workload must also
# show the feedback figure that only the patched bench prints. Arguments: design files, run.
define fb600_run
	@mkdir -p $(@D)
	@start=$$(date +%s); status=0; log=$(@:.verdict=.log); \
	$(FB600_TIMEOUT) $(SIM) $(call SIM_THREADS,$(FB600_THREADS)) $(1) $(FB600_BENCH_FILES) $(call SIM_TOP,iqc_tb) \
		$(call SIM_SEED,$(patsubst .seed%,%,$(suffix $(2)))) +test=$(basename $(2)) +period_ns=$(FB600_PERIOD) \
		+fb_ratio=$(FB600_RATIO) > $$log 2>&1 || status=$$?; \
	run="$(notdir $(@D))/$(2)"; \
	seconds=$$(( $$(date +%s) - start )); \
	figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ';' | sed 's/;/, /g' || true); \
	checked=$$(grep -o '[0-9]* DAC outputs checked' $$log | tail -n 1 || true); \
	if [ $$status -eq 124 ]; then \
		echo "FAIL $$run: time-out after $$seconds s"; \
	elif [ $$status -ne 0 ]; then \
		echo "FAIL $$run: simulator exit $$status, $$(grep -m 1 'error' $$log)"; \
	elif ! grep -q '^BENCH PASS' $$log; then \
		echo "FAIL $$run ($$seconds s): $$(grep -m 1 '^BENCH' $$log || echo 'no verdict of the bench'), $$(grep -c '^ERROR' $$log) error lines, first: $$(grep -m 1 '^ERROR' $$log)"; \
	elif [ "$(basename $(2))" = workload ] && ! grep -q '^FIGURE feedback_samples_per_slot' $$log; then \
		echo "FAIL $$run: no feedback figure, so the bench was not the patched one"; \
	else \
		echo "PASS $$run ($$seconds s): $$checked$${figures:+, $$figures}"; \
	fi > $@
endef

$(FB600_DIR)/rtl/%.verdict: $(FB600_BENCH)
	$(call fb600_run,$(FB600_RTL),$*)

$(FB600_DIR)/netlist/%.verdict: $(FB600_BENCH) $(FB600_DIR)/netlist/netlist.v
	$(call fb600_run,$(FB600_GATES),$*)

endif
