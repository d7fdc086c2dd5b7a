source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_scenes repaired
load_modes
set reports $build_dir/reports

# FILL
# Every gap in the rows is filled, around the taps that placement left.
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
check_supplies

save_stage final
write_verilog $build_dir/final.v

# TIMING ON EXTRACTED WIRES
# The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_timing_summary $reports/final_timing.txt
report_clocks $reports/final_clocks.txt
report_hold_cells $reports/final_hold_cells.txt
report_design_area
file delete $reports/final_paths.txt
foreach scene [get_scenes] {
  report_checks -scenes [get_name $scene] -path_delay min_max -group_path_count 3 -digits 1 \
    >> $reports/final_paths.txt
}
