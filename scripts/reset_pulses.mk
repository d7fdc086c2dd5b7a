# RESET PULSES SAMPLED BY ONE CLOCK
# The cases of tests/resets/reset_pulses.svh hold a reset pin low around one edge of one clock
# and no edge of another. tests/resets/hook.patch adds them to the test selection of a copy of
# each configuration's patched bench, and each run takes the core period of its design file,
# as sign-off does. A run passes when its last BENCH line is BENCH PASS. RESET_PULSES_CLKRST
# puts another iqc_clkrst.sv into every copy, so that a former synchronizer arrangement can be
# run against the cases:
#   git show <commit>:rtl/iqc_clkrst.sv > /tmp/clkrst.sv
#   make reset-pulses RESET_PULSES_CLKRST=/tmp/clkrst.sv RESET_PULSES_DIR=build/reset_pulses/former
ifeq ($(GRADE_INNER)$(ECO_INNER)$(FIT_ECO_INNER),)

RESET_PULSES_DIR ?= $(BUILD)/reset_pulses
RESET_PULSES_CLKRST ?=
RESET_PULSES_TESTS := pulse_core_only pulse_axi_core_only pulse_fb_only
RESET_PULSES_CONFIGS := iqc iqc_lag_eco iqc_1200 iqc_1200_fit_eco
RESET_PULSES_HOOK := tests/resets/hook.patch
RESET_PULSES_INCLUDE := tests/resets
RESET_PULSES_THREADS := 1
RESET_PULSES_TIMEOUT := timeout 900
SIGNOFF_CHECKS += reset-pulses

# patches and design file of each configuration
reset_pulses_patches_iqc :=
reset_pulses_patches_iqc_lag_eco = $(ECO_PATCHES)
reset_pulses_patches_iqc_1200 = $(GRADE_PATCHES)
reset_pulses_patches_iqc_1200_fit_eco = $(FIT_ECO_PATCHES)
reset_pulses_design_iqc := design.json
reset_pulses_design_iqc_lag_eco := designs/iqc_lag_eco.json
reset_pulses_design_iqc_1200 := designs/iqc_1200.json
reset_pulses_design_iqc_1200_fit_eco := designs/iqc_1200_fit_eco.json

reset_pulses_arguments_given = $(if $(and $(value SIM_TOP),$(value SIM_THREADS),$(value SIM_SEED),$(value SIM_INCLUDE)),,\
	$(error tools/tools.mk must define SIM_TOP, SIM_THREADS, SIM_SEED and SIM_INCLUDE for make reset-pulses))

.PHONY: reset-pulses $(addprefix reset-pulses-,$(RESET_PULSES_CONFIGS))

reset-pulses: $(addprefix reset-pulses-,$(RESET_PULSES_CONFIGS))

$(addprefix reset-pulses-,$(RESET_PULSES_CONFIGS)): reset-pulses-%: $(RESET_PULSES_HOOK) $(RESET_PULSES_INCLUDE)/reset_pulses.svh
	$(reset_pulses_arguments_given)
	@rm -rf $(RESET_PULSES_DIR)/$*; mkdir -p $(RESET_PULSES_DIR)/$*/src
	@cp -r rtl tb $(RESET_PULSES_DIR)/$*/src/
	@for patch in $(reset_pulses_patches_$*) $(RESET_PULSES_HOOK); do patch -s -p1 -d $(RESET_PULSES_DIR)/$*/src < $$patch || exit 1; done
	@if [ -n "$(RESET_PULSES_CLKRST)" ]; then cp $(RESET_PULSES_CLKRST) $(RESET_PULSES_DIR)/$*/src/rtl/iqc_clkrst.sv; fi
	@start=$$(date +%s); failed=0; \
	src=$(RESET_PULSES_DIR)/$*/src; \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(reset_pulses_design_$*)); \
	rtl="$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(patsubst rtl/%,$$src/rtl/%,$(RTL_FILES))"; \
	for test in $(RESET_PULSES_TESTS); do \
		log=$(RESET_PULSES_DIR)/$*/$$test.log; status=0; \
		$(RESET_PULSES_TIMEOUT) $(SIM) $(call SIM_THREADS,$(RESET_PULSES_THREADS)) $(call SIM_INCLUDE,$(RESET_PULSES_INCLUDE)) $$rtl $$src/tb/iqc_model.sv $$src/tb/iqc_tb.sv \
			$(call SIM_TOP,iqc_tb) $(call SIM_SEED,1) +test=$$test +period_ns=$$period > $$log 2>&1 || status=$$?; \
		summary=$$(grep -h '^PULSE ' $$log | tail -1 || true); \
		bench=$$(grep -h '^BENCH ' $$log | tail -1 || true); \
		verdict=PASS; why=; \
		if [ $$status -ne 0 ]; then verdict=FAIL; why="simulator exit $$status"; \
		elif [ "$$bench" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
			verdict=FAIL; why="$${bench:-no BENCH line}, $$(grep -h -m1 '^ERROR' $$log || true)"; \
		elif [ -z "$$summary" ]; then verdict=FAIL; why="no summary line"; fi; \
		echo "$$verdict $* $$test: $${summary:-no summary}$${why:+ ($$why)}"; \
		[ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -ne 0 ]; then echo "FAIL reset-pulses-$*: $$failed of $(words $(RESET_PULSES_TESTS)) runs failed at $$period ns ($$seconds s)"; exit 1; fi; \
	echo "PASS reset-pulses-$*: $(words $(RESET_PULSES_TESTS)) runs at $$period ns ($$seconds s)"

endif
