# FEEDBACK FIFO FILL ON THE GRADE
# tests/probes/fifo_fill.sv is bound to each feedback FIFO and prints the largest fill that its
# write side saw while it wrote, and the words that found it full. On the grade's sources and
# bench (fb_clk at two core periods, every slot valid, core_clk at 833.33 ps):
#  - the runs within the specified rates keep every FIFO at FIFO_FILL_SPEC_MAX words or fewer,
#    with no word dropped, so OVERFLOW stays out of reach in operation;
#  - each flood of test=capture+fb_stall fills both FIFOs to their FIFO_FILL_LEVEL words and
#    drops a word, so the overflow is reached at the FIFO's full depth.
# FIFO_FILL_PATCHES gives the sources. With release 2.2's RTL patch, whose FIFO counts as full
# at 32 words, the floods stop at 32 and the check fails.
# tests/probes/pair_monitor.sv is bound to each chain in the same runs. It checks every pair
# handed to the bins against the feedback at the chain's pins and the reference samples, and
# prints the pairs checked, those taken in the cycle after another take, and its errors. Every
# run must end with no error, and PAIR_CHECK_CONSECUTIVE_RUN, which runs the receiver at 1.99
# core periods, must have checked consecutive takes on both chains.
ifeq ($(GRADE_INNER)$(ECO_INNER),)

FIFO_FILL_DIR := $(GRADE_DIR)/fifo_fill
FIFO_FILL_PATCHES ?= $(GRADE_PATCHES)
FIFO_FILL_LEVEL := 64
FIFO_FILL_SPEC_MAX := 8
FIFO_FILL_PERIOD := 0.83333
FIFO_FILL_THREADS := 2
FIFO_FILL_TIMEOUT := timeout 600
FIFO_FILL_PROBE := tests/probes/fifo_fill.sv
PAIR_CHECK_PROBE := tests/probes/pair_monitor.sv
FIFO_FILL_FLOOD_RUN := est_errors+est_limits+capture+fb_stall
PAIR_CHECK_CONSECUTIVE_RUN := sources+est_exact+swap+pair_exact
FIFO_FILL_TESTS := workload pair_phase+gap_updates corners+fb_sweep+fb_restart+fb_reset_long \
	$(PAIR_CHECK_CONSECUTIVE_RUN) $(FIFO_FILL_FLOOD_RUN)

fifo_fill_arguments_given = $(if $(and $(value SIM_TOP),$(value SIM_THREADS),$(value SIM_SEED)),,\
	$(error tools/tools.mk must define SIM_TOP, SIM_THREADS and SIM_SEED for make grade-fifo-fill))

.PHONY: grade-fifo-fill

grade-fifo-fill: $(FIFO_FILL_PATCHES)
	$(fifo_fill_arguments_given)
	@rm -rf $(FIFO_FILL_DIR); mkdir -p $(FIFO_FILL_DIR)/src
	@cp -r rtl tb $(FIFO_FILL_DIR)/src/
	@for patch in $(FIFO_FILL_PATCHES); do patch -s -p1 -d $(FIFO_FILL_DIR)/src < $$patch || exit 1; done
	@start=$$(date +%s); failed=0; \
	rtl="$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(patsubst $(GRADE_SRC)/%,$(FIFO_FILL_DIR)/src/%,$(GRADE_RTL_FILES))"; \
	tb=$(FIFO_FILL_DIR)/src/tb; \
	for test in $(FIFO_FILL_TESTS); do \
		log=$(FIFO_FILL_DIR)/$$test.log; status=0; \
		$(FIFO_FILL_TIMEOUT) $(SIM) $(call SIM_THREADS,$(FIFO_FILL_THREADS)) $$rtl $(FIFO_FILL_PROBE) $(PAIR_CHECK_PROBE) $$tb/iqc_model.sv $$tb/iqc_tb.sv \
			$(call SIM_TOP,iqc_tb) $(call SIM_SEED,1) +test=$$test +period_ns=$(FIFO_FILL_PERIOD) > $$log 2>&1 || status=$$?; \
		lines=$$(grep -c '^FIFO_FILL .*u_chain[01]\.u_fb_fifo\.u_fifo_fill_probe largest [0-9]* dropped [0-9]*$$' $$log); \
		figures=$$(grep '^FIFO_FILL ' $$log | sed -E 's/^FIFO_FILL .*(u_chain[01])\..* largest ([0-9]+) dropped ([0-9]+)$$/\1 \2 words, \3 dropped/' | paste -sd ';' | sed 's/;/, /g'); \
		pair_lines=$$(grep -c '^PAIR_CHECK .*u_chain[01]\.u_pair_monitor words [0-9]* pairs [0-9]* consecutive [0-9]* errors [0-9]*$$' $$log); \
		pairs=$$(grep '^PAIR_CHECK ' $$log | sed -E 's/^PAIR_CHECK .*(u_chain[01])\..* pairs ([0-9]+) consecutive ([0-9]+) errors ([0-9]+)$$/\1 \2 pairs, \3 consecutive, \4 errors/' | paste -sd ';' | sed 's/;/, /g'); \
		verdict=PASS; why=; \
		if [ $$status -ne 0 ]; then verdict=FAIL; why="simulator exit $$status"; \
		elif [ "$$lines" != 2 ]; then verdict=FAIL; why="$$lines probe lines, not 2"; \
		elif [ $$test = $(FIFO_FILL_FLOOD_RUN) ]; then \
			grep '^FIFO_FILL ' $$log | awk '{ if ($$4 != $(FIFO_FILL_LEVEL) || $$6 < 1) bad = 1 } END { exit bad }' \
				|| { verdict=FAIL; why="the flood did not hold a FIFO at $(FIFO_FILL_LEVEL) words with a word dropped"; }; \
		else \
			grep '^FIFO_FILL ' $$log | awk '{ if ($$4 > $(FIFO_FILL_SPEC_MAX) || $$6 != 0) bad = 1 } END { exit bad }' \
				|| { verdict=FAIL; why="a FIFO held more than $(FIFO_FILL_SPEC_MAX) words or dropped one within the specified rates"; }; \
		fi; \
		if [ "$$pair_lines" != 2 ]; then verdict=FAIL; why="$${why:+$$why, }$$pair_lines pair probe lines, not 2"; \
		else \
			grep '^PAIR_CHECK ' $$log | awk '{ if ($$10 != 0) bad = 1 } END { exit bad }' \
				|| { verdict=FAIL; why="$${why:+$$why, }a pair handed to the bins differs from the feedback and reference streams"; }; \
			[ $$test != $(PAIR_CHECK_CONSECUTIVE_RUN) ] || grep '^PAIR_CHECK ' $$log | awk '{ if ($$8 == 0) bad = 1 } END { exit bad }' \
				|| { verdict=FAIL; why="$${why:+$$why, }no pair taken in the cycle after another take was checked on a chain"; }; \
		fi; \
		grep -q '^BENCH PASS' $$log || { verdict=FAIL; why="$${why:+$$why, }no BENCH PASS"; }; \
		echo "$$verdict $$test: $${figures:-no figures}; $${pairs:-no pair figures}$${why:+ ($$why)}"; \
		[ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -ne 0 ]; then echo "FAIL grade-fifo-fill: $$failed of $(words $(FIFO_FILL_TESTS)) runs failed ($$seconds s)"; exit 1; fi; \
	echo "PASS grade-fifo-fill: $(words $(FIFO_FILL_TESTS)) runs at $(FIFO_FILL_PERIOD) ns, full level $(FIFO_FILL_LEVEL), at most $(FIFO_FILL_SPEC_MAX) words within the specified rates, every pair as the streams give it ($$seconds s)"

endif
