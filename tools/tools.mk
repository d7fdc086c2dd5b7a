# SYNTHESIS
export SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
# The summary line of the run: cells, registers, area and the estimated clock.
SYNTH_SUMMARY = grep -h "FLOW-040" $(1)

# PLACE AND ROUTE
export PNR := laypnr -threads $(THREADS) -no_splash -exit
# The stamp line that the router writes into each file, which the hand-off views replace
export PNR_STAMP_PATTERN := *generated-by:*
# Procedures for the router's own commands, which the layout scripts call.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# SIMULATION
export SIM := poppy sim
SIM_TOP = --top $(1)
SIM_PARAMETER = -G $(1)
SIM_THREADS = --threads $(1)
# The seed of the testbench's random numbers. The simulator does not read +verilator+seed+N, so
# a seeded run of the project's own benches takes this option instead.
SIM_SEED = --seed $(1)
# A folder searched for `include files
SIM_INCLUDE = +incdir+$(1)

# EQUIVALENCE
export EQUIV_JOB := tools/eq_job.yaml
export EQUIV_WALL_S := 1800
EQUIV_RUN = bash tools/equiv.sh

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
