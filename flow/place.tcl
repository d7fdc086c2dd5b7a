source [file join [file dirname [info script]] settings.tcl]

load_stage stitched
load_timing
set reports $build_dir/reports
file mkdir $reports

# REGIONS
# The regions have done their work in global placement. They go before legalization, which
# would keep every cell of no region out of them, and the repair, clock and hold buffers
# that come later join none.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every switching port drives or loads exactly one buffer beside its pin, so that the port's
# load and slew stay those of one cell, whatever logic sits behind it.
buffer_ports

# buffer_ports leaves out the inputs that case analysis holds, test_mode among them. Each input
# listed in case_port_buffers gets the same buffer, moved to its pin and kept from repair, so
# that the port sees one cell's input and the wire behind it is timed inside the block, as RC.
set core [[ord::get_db_block] getCoreArea]
foreach name $case_port_buffers {
  set port [get_ports $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    error "case_port_buffers: $name is not one input port"
  }
  set label portbuf_[string trim [regsub -all {\W+} $name _] _]
  set buffer [insert_buffer -buffer_cell $case_port_buffer_cell -net [get_nets -of_objects $port] \
    -buffer_name $label -net_name $label]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst setLocation $x $y
  # Setup repair after the tree takes out buffers on paths that it does not time, as this one is
  # in func, so the buffer is kept from it.
  $inst setDoNotTouch 1
  puts "$name: port buffer [get_full_name $buffer] ($case_port_buffer_cell) beside its pin"
}

# REPAIR
# scan_en now reaches every flop, so it gets its buffer tree here with the other long nets.
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage placed

# TIMING AT SS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set setup_report $reports/place_setup.txt
file delete $setup_report
foreach group {core_clk axi_clk fb_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $setup_report
}

# Failing endpoints are summed by unit, which is the top instance or, within a chain, its
# sub-unit.
set units [dict create]
set summary [open $reports/place_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0 -sort_by_slack] {
  set slack [expr {[$path slack] * 1e12}]
  set endpoint [get_full_name [$path endpoint]]
  set levels [split [string map {\\ {}} $endpoint] .]
  set unit [lindex $levels 0]
  if {[string match u_chain* $unit] && [string match u_* [lindex $levels 1]]} {
    append unit .[lindex $levels 1]
  }
  dict incr units $unit
  if {![info exists worst($unit)] || $slack < $worst($unit)} {
    set worst($unit) $slack
  }
  puts $summary [format "%8.1f  %-70s -> %s" $slack [get_full_name [$path startpoint]] $endpoint]
}
close $summary
foreach unit [lsort [dict keys $units]] {
  puts [format "%-32s %6d failing endpoints, worst %7.1f ps" $unit [dict get $units $unit] $worst($unit)]
}

# ROUTING ESTIMATE
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# UNCONSTRAINED ENDPOINTS
# Endpoints reached only from the reset and scan input pins show here, since those carry a
# set_max_delay and no input delay. Any other unconstrained endpoint stops the flow.
check_setup -verbose -unconstrained_endpoints > $reports/place_unconstrained.txt
set bounded_inputs [get_ports {core_rst_n axi_rst_n fb_rst_n scan_in*}]
set bounded_names [lmap port $bounded_inputs {get_full_name $port}]
set strays {}
set report [open $reports/place_unconstrained.txt]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend strays $name
    continue
  }
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_full_name $start] ni $bounded_names} {
      lappend strays $name
      break
    }
  }
}
close $report
if {[llength $strays] > 0} {
  error "[llength $strays] endpoints are unconstrained, such as [lrange $strays 0 4]"
}
