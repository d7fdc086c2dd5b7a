set out $env(SYNTH_DIR)
set top $env(DESIGN_TOP)

# LIBRARIES
# The first library sets the time unit, so the LVT sequential view leads and the macros,
# whose views are in ns, come last.
foreach lib [concat $env(LIB_FILES_SLOW) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x4) for the swap after the floorplan, so
# every other flop, latch and scan cell is barred. Flops stay LVT. RVT is read only for the
# port driver of the constraints and for the clock gate that the RTL instantiates.
set_dont_use [concat $env(KIT_DONT_USE) {DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF* ICG* *_ASAP7_75t_R}]
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SETTINGS
# Registers keep their names and polarity and none is merged or dropped as constant, so that
# the register-by-register checks against the RTL can pair them.
set_thread_count $env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n axi_rst_n fb_rst_n}
if {[info exists env(SYNTH_KEEP)]} {
    set_keep_hierarchy {*}$env(SYNTH_KEEP)
}

# Port budgets count from the mean clock arrival at the port registers, which cancels the
# delay of the tree. Without this the estimate charges the tree to every output port twice.
set_layout_estimate -figures {latency 0}

# DESIGN
read_rtl -top $top -parameter POLY_ORDER=$env(POLY_ORDER) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis times ideal wires, plain flops and no derate. Placed paths of the core clock came
# out about 200 ps slower (scan flop setup, wires, 5 % derate), so its setup target is tightened
# here, in synthesis alone. The estimator's axi_clk paths get a smaller margin for the same reason.
set_clock_uncertainty -setup 200 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks axi_clk]

# An always-enabled clock gate would be removed, and test_mode must still reach every gate.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v

# The flow takes the functional constraints with the netlist's names for negative indexes.
set source [open $env(SYNTH_SDC)]
set text [netlist_names [read $source]]
close $source
set copy [open $out/$top.sdc w]
puts -nonewline $copy $text
close $copy
