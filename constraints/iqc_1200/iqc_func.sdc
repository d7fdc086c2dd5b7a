# CLOCKS
create_clock -name core_clk -period 833.33 [get_ports core_clk]   ;# 1.2 GHz grade

# axi_clk comes from the transmit PLL with core_clk and rises with every second core_clk edge,
# so the two are left related and every transfer between them is timed both ways.
create_clock -name axi_clk -period 1666.66 [get_ports axi_clk]

# fb_clk is the observation receiver's 600 MHz, exactly two core periods at the grade, with a
# valid sample in every slot. It is asynchronous to both other clocks.
create_clock -name fb_clk -period 1666.67 [get_ports fb_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# FRONT END
set outside [at_mean_arrival core_clk]
set front_end [get_ports {dfe0_* dfe1_*}]
set_input_delay {*}$outside -max 360 $front_end
set_input_delay {*}$outside -min 60 $front_end

# DAC
set dac [get_ports {dac0_* dac1_*}]
set_output_delay {*}$outside -max 440 $dac
set_output_delay {*}$outside -min -30 $dac        ;# 30 ps hold time at the DAC

# ENVELOPE
set envelope [get_ports {env0_* env1_*}]
set_output_delay {*}$outside -max 490 $envelope
set_output_delay {*}$outside -min 0 $envelope

# FEEDBACK
set outside [at_mean_arrival fb_clk]
set feedback [get_ports {fb0_* fb1_*}]
set_input_delay {*}$outside -max 750 $feedback
set_input_delay {*}$outside -min 100 $feedback

# AXI4-LITE
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$outside -max 800 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 710 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESETS
# The reset pins are asynchronous, and each one reaches only the first stage of its own
# three-flop synchronizers. One core_clk period, rounded down to 833 ps, bounds that wire, and it
# has no hold check.
set resets [get_ports {core_rst_n axi_rst_n fb_rst_n}]
set_max_delay 833.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# TEST
# Scan data carries nothing in functional mode, where scan_en selects the data pin of every
# flop. One core_clk period bounds these ports so that no endpoint is left untimed. Before the
# chains are stitched the ports reach no flop, so the bounds are given only once scan flops exist.
if {[llength [get_pins -quiet */SI]] > 0} {
    set scan_in [get_ports scan_in*]
    set scan_out [get_ports scan_out*]
    set_max_delay 833.0 -ignore_clock_latency -from $scan_in
    set_max_delay 833.0 -ignore_clock_latency -to $scan_out
    set_false_path -hold -from $scan_in
    set_false_path -hold -to $scan_out
}

# FEEDBACK CROSSINGS
# fb_clk is asynchronous to core_clk. Gray pointers, toggles and reset levels cross through
# two-flop synchronizers, so each path is bounded by one core_clk period and has no hold check.
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]
