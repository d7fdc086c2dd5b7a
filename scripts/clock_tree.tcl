source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set insertion_limit 350.0          ;# ps
set skew_limit 80.0                ;# ps
set leaf_fanout_limit 100          ;# clock pins on one net, above which no tree was built

open_report clock_tree_${mode}_$corner
load_database $corner
set clock_tree_built 1
read_sdc $constraints_dir/iqc_$mode.sdc
load_parasitics clock_tree_${mode}_$corner

# The port budgets count from the mean arrival that the constraints take, midway between early
# and late with their derates. The trees are then measured without the 5% OCV derates, which
# sign-off applies to the paths.
set budget_reference [dict create]
foreach clock [all_clocks] {
  dict set budget_reference [get_name $clock] [mean_clock_arrival [get_name $clock]]
}
unset_timing_derate

# SINKS
# Every register, latch and macro clock pin counts. Clock gates are nodes of the tree.
set failures 0
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks 0
  set fanout [dict create]
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$name reaches [get_full_name $pin] without an arrival"
    }
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    incr sinks
  }
  if {$sinks == 0} {
    error "$name reaches no register or macro clock pin"
  }

  set widest 0
  dict for {net count} $fanout {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  if {$widest > $leaf_fanout_limit} {
    report_line 0 "$name $mode $corner: net $widest_net drives $widest clock pins, so the tree is not built"
    incr failures
    continue
  }

  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set mean [dict get $budget_reference $name]
  set passed [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  report_line $passed [format "%-8s %-5s %s  insertion %6.1f ps (limit %.0f)  skew %5.1f ps (limit %.0f)  %5d sinks" \
    $name $mode $corner $insertion $insertion_limit $skew $skew_limit $sinks]
  say [format "       latest %s, earliest %s at %.1f ps, mean of the port budgets %.1f ps" \
    [lindex $latest 1] [lindex $earliest 1] [lindex $earliest 0] $mean]
  lappend rows [list $name $mode $corner $sinks [lindex $earliest 0] $mean $insertion $skew [lindex $latest 1]]
  if {!$passed} {
    incr failures
  }
}

# RESULTS
# One row a clock, tab separated, for the table of every mode and corner.
set tsv [open $check_reports/clock_tree_${mode}_$corner.tsv w]
puts $tsv "# database\t[database_identity]"
foreach row $rows {
  puts $tsv [join $row \t]
}
close $tsv

exit [expr {$failures > 0}]
