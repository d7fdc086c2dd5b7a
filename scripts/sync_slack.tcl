source [file join [file dirname [file normalize [info script]]] common.tcl]

set name [expr {[info exists ::env(SYNC_SLACK_NAME)] ? $::env(SYNC_SLACK_NAME) : "sync_slack"}]

open_report $name
load_database SS
set clock_tree_built 1
read_sdc $constraints_dir/iqc_func.sdc
load_parasitics $name
say "Database: [database_identity]"
say "Constraints: $constraints_dir/iqc_func.sdc"

# SYNCHRONIZERS
# A two-flop synchronizer starts at its meta flops, a reset synchronizer at stage[0]. The
# core_clk to axi_clk reset registers are timed as synchronous paths and are not instances of
# the synchronizer, so the pattern leaves them out.
set groups {}
foreach cell [get_cells -hierarchical *_sync.meta*] {
  regexp {^(.*)\.meta} [get_full_name $cell] -> group
  dict lappend groups $group [get_full_name $cell]
}
foreach cell [get_cells -hierarchical {u_clkrst.u_*.stage\[0\]*}] {
  regexp {^(.*)\.stage} [get_full_name $cell] -> group
  dict lappend groups $group [get_full_name $cell]
}
if {![dict size $groups]} {
  error "no synchronizer flops found in $database"
}

# Worst setup path from a set of flops to the D pins of the stage that follows each, as a list
# of slack, end pin and capturing clock. Paths into the scan inputs are left out, because
# scan_en holds those inputs off in func.
proc next_stage {cell} {
  string map [list .meta .q {stage[0]} {stage[1]} {stage[1]} {stage[2]}] $cell
}

proc worst_from {cells} {
  set worst ""
  foreach cell $cells {
    set end [get_pins [next_stage $cell]/D]
    foreach path [find_timing_paths -from [get_pins $cell/CLK] -to $end -path_delay max -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    error "no setup path from $cells to the next stage"
  }
  list [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [get_name [get_property $worst endpoint_clock]]
}

proc pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  return $worst
}

file mkdir $check_reports
set table [open $check_reports/$name.tsv w]
puts $table "# [database_identity], [file tail $constraints_dir]/iqc_func.sdc"
puts $table "synchronizer\tclock\tperiod_ps\tflops\tmaster\tslack_ps\tnext_slack_ps\tclock_slew_ps\tdata_slew_ps\tend"
dict for {group cells} $groups {
  set masters [lsort -unique [lmap cell $cells {get_property [get_cells $cell] ref_name}]]
  lassign [worst_from $cells] slack end clock

  # The third flop of a reset synchronizer gives the second its own resolution time.
  set next_slack ""
  if {[string match *stage* [lindex $cells 0]]} {
    set next_slack [format %.1f [lindex [worst_from [lmap cell $cells {next_stage $cell}]] 0]]
  }
  set clock_slew [pin_slew [lmap cell $cells {string cat $cell /CLK}]]
  set data_slew [pin_slew [lmap cell $cells {string cat $cell /D}]]
  set period [get_property [get_clocks $clock] period]
  puts $table [join [list $group $clock [format %.3f $period] [llength $cells] [join $masters ,] \
    [format %.1f $slack] $next_slack [format %.1f $clock_slew] [format %.1f $data_slew] $end] \t]
  say [format "%-40s %-8s %2d  %-20s slack %7.1f ps  next %7s  to %s" $group $clock \
    [llength $cells] [join $masters ,] $slack $next_slack $end]
}
close $table
say "Synchronizer slack: [dict size $groups] synchronizers written to $name.tsv"
