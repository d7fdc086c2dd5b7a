# The lag-fit ECO on release 2.3 of the 1.2 GHz grade: the limits of iqc_1200, unchanged.
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 logic cells

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "M7"                 # signals and clocks on M1 to M7
top_supply_layer = "M9"          # power grid on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_64x64 = 1.0 }

[timing]
max_delay_ns = 0.833             # one core_clk period bounds every crossing and asynchronous input

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.83333              # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.66667              # 600 MHz, half of core_clk from the same PLL
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fb_clk"
modes = ["func"]
period_ns = 1.66667              # 600 MHz, asynchronous
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                 # 100 MHz, scan shift only
uncertainty_ns = [0.008, 0.025]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["dfe0_*", "dfe1_*"]      # front-end samples, west edge, core_clk
modes = ["func"]
input_ns = [0.06, 0.36]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["dac0_*", "dac1_*"]      # corrected samples, east edge, core_clk
modes = ["func"]
output_ns = [-0.03, 0.44]        # 30 ps DAC hold
load_ff = 10

[[timing.port]]
name = ["env0_*", "env1_*"]      # envelope level, east edge, core_clk
modes = ["func"]
output_ns = [0.0, 0.49]
load_ff = 10

[[timing.port]]
name = ["fb0_*", "fb1_*"]        # observation samples, south edge, fb_clk
modes = ["func"]
input_ns = [0.10, 0.75]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["s_axi_*", "irq"]        # AXI4-Lite and interrupt, north edge, axi_clk
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.71]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                       # clocks, resets and test controls
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"                       # scan_clk, 10 ns
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_samples_per_cycle"          # corrected samples per chain per core_clk cycle, sustained workload
min = 1.0

[[goal]]
figure = "bench_envelope_latency_cycles"    # sample in to envelope out
max = 10

[[goal]]
figure = "bench_output_latency_cycles"      # sample in to corrected sample out
max = 22

# OUTLINE
# The die that 54 % starting utilization at 1.4:1 gives the six macros (3,277 um2) and a
# standard-cell area from release 1.0's (11,342 um2) to 15 % above it, with 1.0's 2.16 um
# core margin. The project's floorplan check holds the 54 %, so the outline is not grown
# to ease closure.
[[goal]]
figure = "die_area_um2"
min = 28000
max = 31770
