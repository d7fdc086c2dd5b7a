# CAPTURE START AROUND A FEEDBACK RESET
# The case of tests/fb_start/fb_start.svh accepts EST_CMD.START at planned axi_clk edges
# against the fall of fb_rst_n, and requires every capture that starts after the feedback side
# has taken the reset to wait for the clear and give the model's coefficients bit for bit.
# tests/fb_start/hook.patch adds it to the test selection of a copy of each configuration's
# patched bench, and each run takes the core period of its design file, as sign-off does. At
# 1.2 GHz the bench runs fb_clk at half core_clk, so the case runs once more there with
# +slot_gaps, which puts fb_clk at 15/8 core periods and moves its phase against core_clk. A
# run passes when its last BENCH line is BENCH PASS. FB_START_PATCH is applied to every copy
# after the configuration's patches, so that a former arrangement can be run against the case:
#   make fb-start FB_START_PATCH=tests/faults/capture_no_restart.patch FB_START_DIR=build/fb_start/former
ifeq ($(GRADE_INNER)$(ECO_INNER)$(FIT_ECO_INNER),)

FB_START_DIR ?= $(BUILD)/fb_start
FB_START_PATCH ?=
FB_START_CONFIGS := iqc iqc_lag_eco iqc_1200 iqc_1200_fit_eco
FB_START_HOOK := tests/fb_start/hook.patch
FB_START_INCLUDE := tests/fb_start
FB_START_THREADS := 1
FB_START_TIMEOUT := timeout 900
SIGNOFF_CHECKS += fb-start

# patches, design file and runs of each configuration
fb_start_patches_iqc :=
fb_start_patches_iqc_lag_eco = $(ECO_PATCHES)
fb_start_patches_iqc_1200 = $(GRADE_PATCHES)
fb_start_patches_iqc_1200_fit_eco = $(FIT_ECO_PATCHES)
fb_start_design_iqc := design.json
fb_start_design_iqc_lag_eco := designs/iqc_lag_eco.json
fb_start_design_iqc_1200 := designs/iqc_1200.json
fb_start_design_iqc_1200_fit_eco := designs/iqc_1200_fit_eco.json
fb_start_runs_iqc := plain
fb_start_runs_iqc_lag_eco := plain
fb_start_runs_iqc_1200 := plain slot_gaps
fb_start_runs_iqc_1200_fit_eco := plain slot_gaps

fb_start_arguments_given = $(if $(and $(value SIM_TOP),$(value SIM_THREADS),$(value SIM_SEED),$(value SIM_INCLUDE)),,\
	$(error tools/tools.mk must define SIM_TOP, SIM_THREADS, SIM_SEED and SIM_INCLUDE for make fb-start))

.PHONY: fb-start $(addprefix fb-start-,$(FB_START_CONFIGS))

fb-start: $(addprefix fb-start-,$(FB_START_CONFIGS))

$(addprefix fb-start-,$(FB_START_CONFIGS)): fb-start-%: $(FB_START_HOOK) $(FB_START_INCLUDE)/fb_start.svh
	$(fb_start_arguments_given)
	@rm -rf $(FB_START_DIR)/$*; mkdir -p $(FB_START_DIR)/$*/src
	@cp -r rtl tb $(FB_START_DIR)/$*/src/
	@for patch in $(fb_start_patches_$*) $(FB_START_HOOK) $(FB_START_PATCH); do patch -s -p1 -d $(FB_START_DIR)/$*/src < $$patch || exit 1; done
	@start=$$(date +%s); failed=0; \
	src=$(FB_START_DIR)/$*/src; \
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(fb_start_design_$*)); \
	rtl="$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(patsubst rtl/%,$$src/rtl/%,$(RTL_FILES))"; \
	for run in $(fb_start_runs_$*); do \
		log=$(FB_START_DIR)/$*/$$run.log; status=0; \
		extra=; [ $$run = slot_gaps ] && extra=+slot_gaps; \
		$(FB_START_TIMEOUT) $(SIM) $(call SIM_THREADS,$(FB_START_THREADS)) $(call SIM_INCLUDE,$(FB_START_INCLUDE)) $$rtl $$src/tb/iqc_model.sv $$src/tb/iqc_tb.sv \
			$(call SIM_TOP,iqc_tb) $(call SIM_SEED,1) +test=fb_start $$extra +period_ns=$$period > $$log 2>&1 || status=$$?; \
		summary=$$(grep -h 'START around a feedback reset: [0-9]' $$log | tail -1 | sed 's/^.*reset: //' || true); \
		bench=$$(grep -h '^BENCH ' $$log | tail -1 || true); \
		verdict=PASS; why=; \
		if [ $$status -ne 0 ]; then verdict=FAIL; why="simulator exit $$status"; \
		elif [ "$$bench" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
			verdict=FAIL; why="$${bench:-no BENCH line}, $$(grep -h -m1 '^ERROR' $$log || true)"; \
		elif [ -z "$$summary" ]; then verdict=FAIL; why="no summary line"; fi; \
		echo "$$verdict $* fb_start $$run: $${summary:-no summary}$${why:+ ($$why)}"; \
		[ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -ne 0 ]; then echo "FAIL fb-start-$*: $$failed of $(words $(fb_start_runs_$*)) runs failed at $$period ns ($$seconds s)"; exit 1; fi; \
	echo "PASS fb-start-$*: $(words $(fb_start_runs_$*)) runs at $$period ns ($$seconds s)"

endif
