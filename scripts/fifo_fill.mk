# FEEDBACK FIFO FILL ON THE GRADE
# The grade's feedback FIFO counts as full at 32 words (eco/iqc_1200_rtl.patch, specification,
# Speed grade at 1.2 GHz, RTL). tests/probes/fifo_fill.sv is bound to each FIFO and prints the
# largest fill that its write side saw while it wrote, and the words that found it full. At
# 833.33 ps, in sign-off's bench (fb_clk at 15/8 core periods, 15 valid slots in 16) and in the
# 600 MHz copy of make grade-fb600 (every slot valid):
#  - the runs within the specified rates keep every FIFO at FIFO_FILL_SPEC_MAX words or fewer,
#    with no word dropped, so the full level is far from operation;
#  - each flood of test=capture+fb_stall fills both FIFOs to FIFO_FILL_LEVEL and drops a word,
#    so the overflow is reached.
# FIFO_FILL_PATCHES gives the sources. With release 1.2's, whose FIFO fills at 64 words, the
# flood of sign-off's bench ends below the level, and the check fails.
ifeq ($(GRADE_INNER)$(ECO_INNER),)

FIFO_FILL_DIR := $(GRADE_DIR)/fifo_fill
FIFO_FILL_PATCHES ?= $(GRADE_PATCHES)
FIFO_FILL_LEVEL := 32
FIFO_FILL_SPEC_MAX := 8
FIFO_FILL_PERIOD := 0.83333
FIFO_FILL_THREADS := 2
FIFO_FILL_TIMEOUT := timeout 600
FIFO_FILL_PROBE := tests/probes/fifo_fill.sv
FIFO_FILL_TESTS := workload corners+fb_sweep+fb_restart+fb_reset_long capture+fb_stall
# Bench copies: sign-off's (the grade's patched tb/) and the 600 MHz one.
FIFO_FILL_BENCHES := signoff fb600

fifo_fill_arguments_given = $(if $(and $(value SIM_TOP),$(value SIM_THREADS),$(value SIM_SEED)),,\
	$(error tools/tools.mk must define SIM_TOP, SIM_THREADS and SIM_SEED for make grade-fifo-fill))

.PHONY: grade-fifo-fill

grade-fifo-fill: $(FB600_PATCH)
	$(fifo_fill_arguments_given)
	@rm -rf $(FIFO_FILL_DIR); mkdir -p $(FIFO_FILL_DIR)/src $(FIFO_FILL_DIR)/fb600
	@cp -r rtl tb $(FIFO_FILL_DIR)/src/
	@for patch in $(FIFO_FILL_PATCHES); do patch -s -p1 -d $(FIFO_FILL_DIR)/src < $$patch || exit 1; done
	@cp -r $(FIFO_FILL_DIR)/src/tb $(FIFO_FILL_DIR)/fb600/
	@patch -s -p1 -d $(FIFO_FILL_DIR)/fb600 < $(FB600_PATCH)
	@start=$$(date +%s); failed=0; \
	rtl="$(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(patsubst $(GRADE_SRC)/%,$(FIFO_FILL_DIR)/src/%,$(GRADE_RTL_FILES))"; \
	for bench in $(FIFO_FILL_BENCHES); do \
		if [ $$bench = signoff ]; then tb=$(FIFO_FILL_DIR)/src/tb; extra=; else tb=$(FIFO_FILL_DIR)/fb600/tb; extra=+fb_ratio=2; fi; \
		for test in $(FIFO_FILL_TESTS); do \
			log=$(FIFO_FILL_DIR)/$$bench.$$test.log; status=0; \
			$(FIFO_FILL_TIMEOUT) $(SIM) $(call SIM_THREADS,$(FIFO_FILL_THREADS)) $$rtl $(FIFO_FILL_PROBE) $$tb/iqc_model.sv $$tb/iqc_tb.sv \
				$(call SIM_TOP,iqc_tb) $(call SIM_SEED,1) +test=$$test +period_ns=$(FIFO_FILL_PERIOD) $$extra > $$log 2>&1 || status=$$?; \
			lines=$$(grep -c '^FIFO_FILL .*u_chain[01]\.u_fb_fifo\.u_fifo_fill_probe largest [0-9]* dropped [0-9]*$$' $$log); \
			figures=$$(grep '^FIFO_FILL ' $$log | sed -E 's/^FIFO_FILL .*(u_chain[01])\..* largest ([0-9]+) dropped ([0-9]+)$$/\1 \2 words, \3 dropped/' | paste -sd ';' | sed 's/;/, /g'); \
			verdict=PASS; why=; \
			if [ $$status -ne 0 ]; then verdict=FAIL; why="simulator exit $$status"; \
			elif [ "$$lines" != 2 ]; then verdict=FAIL; why="$$lines probe lines, not 2"; \
			elif [ $$test = capture+fb_stall ]; then \
				grep '^FIFO_FILL ' $$log | awk '{ if ($$4 != $(FIFO_FILL_LEVEL) || $$6 < 1) bad = 1 } END { exit bad }' \
					|| { verdict=FAIL; why="the flood did not hold a FIFO at $(FIFO_FILL_LEVEL) words with a word dropped"; }; \
			else \
				grep '^FIFO_FILL ' $$log | awk '{ if ($$4 > $(FIFO_FILL_SPEC_MAX) || $$6 != 0) bad = 1 } END { exit bad }' \
					|| { verdict=FAIL; why="a FIFO held more than $(FIFO_FILL_SPEC_MAX) words or dropped one within the specified rates"; }; \
			fi; \
			echo "$$verdict $$bench/$$test: $${figures:-no figures}$${why:+ ($$why)}"; \
			[ $$verdict = PASS ] || failed=$$((failed + 1)); \
		done; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -ne 0 ]; then echo "FAIL grade-fifo-fill: $$failed of 6 runs failed ($$seconds s)"; exit 1; fi; \
	echo "PASS grade-fifo-fill: 6 runs at $(FIFO_FILL_PERIOD) ns, full level $(FIFO_FILL_LEVEL), at most $(FIFO_FILL_SPEC_MAX) words within the specified rates ($$seconds s)"

endif
