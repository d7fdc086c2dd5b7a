source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_scenes cts
load_modes
set reports $build_dir/reports

# LAYERS
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Cells stay where they are, since a repair that moves them also reworks the clock tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt

# ANTENNAS
# The kit has neither antenna rules nor a diode cell, so only bridges could cure a violation.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

check_placement
save_stage grouted

# REPORTS
estimate_parasitics -global_routing
report_timing_summary $reports/groute_timing.txt
report_clocks $reports/groute_clocks.txt
report_hold_cells $reports/groute_hold_cells.txt
