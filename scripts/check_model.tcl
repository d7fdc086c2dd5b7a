source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set model $::env(MODEL_LIB)
set model_sdc $::env(MODEL_SDC)
set tolerance $::env(MODEL_TOLERANCE)
set name model_${mode}_$corner

open_report $name
foreach file [list $model $model_sdc $check_work/flat_margins_${mode}_$corner.tcl $check_work/${top}_top.v] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
source $check_work/flat_margins_${mode}_$corner.tcl

# SMALL TOP
# The block stands alone in a top that carries its ports out, with the port driver from the
# corner's own library.
set driver_lib [lsearch -inline -glob [dict get [list SS $::env(LIB_FILES_SLOW) TT $::env(LIB_FILES_TYP) \
  FF $::env(LIB_FILES_FAST)] $corner] *INVBUF_RVT*]
read_liberty $driver_lib
read_liberty $model
read_verilog $check_work/${top}_top.v
link_design ${top}_top

# BUDGETS
# The committed constraints of the mode are read with the names that the top lacks left out. A
# port delay counts from the block's reference register, whose arrival the flat timing gives,
# so it is added to the budget. Constraints on the block's inner pins and cells have no object
# in the top and are dropped.
proc commands {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

set budgets {}
foreach command [commands $model_sdc] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
      $command -> direction value clock side options objects]} {
    set reference [dict get $flat_references $clock]
    set arrival [dict get $reference [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend budgets "set_${direction}_delay [format %.3f $value] -clock $clock -$side $options$objects"
  } elseif {[regexp {^current_design } $command] || [regexp {get_(pins|cells|lib_cells|nets)} $command]} {
    continue
  } else {
    lappend budgets $command
  }
}
set budget_sdc $check_work/${name}.sdc
set out [open $budget_sdc w]
puts $out [join $budgets \n]
close $out
read_sdc $budget_sdc

# The modes are timed as the timing models are written: scan_en free in func, test_mode free
# in shift.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
} else {
  unset_case_analysis [get_ports test_mode]
}

# SLACKS
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# COMPARISON
# A port whose flat path has a margin must have one in the top, within the tolerance. The flat
# figure without the credit for a shared clock path is the one compared, because the top shares
# no clock path with the block's reference register. The credit is reported apart.
set failures {}
set rows {}
set unbudgeted {}
set idle {}
set worst_difference 0.0
set worst_port ""
set compared 0
dict for {port delays} $flat_margins {
  set direction [get_property [get_ports $port] direction]
  dict for {delay flat} $delays {
    set top_slack [port_slack [get_ports $port] $direction $delay]
    set flat_slack [dict get $flat slack]
    set plain [dict get $flat plain]
    if {$flat_slack eq "" && $top_slack eq ""} {
      lappend idle "$port $delay"
      continue
    }
    if {$flat_slack eq ""} {
      lappend unbudgeted "$port $delay"
      continue
    }
    if {$top_slack eq ""} {
      lappend failures "$port $delay has no arc in the model (flat margin [format %.1f $flat_slack] ps)"
      continue
    }
    incr compared
    set difference [expr {$top_slack - $plain}]
    lappend rows [format "%-20s %-3s %-7s %9.1f %9.1f %9.1f %7.1f" $port $delay [dict get $flat kind] \
      $flat_slack $plain $top_slack $difference]
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_port "$port $delay"
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %+.1f ps (top %.1f ps, flat %.1f ps)" $port $delay \
        $difference $top_slack $plain]
    }
  }
}

# INSERTION
# The model's clock pins give the earliest and latest sink arrival behind them as tables of the
# pin's slew. They are read from the Liberty file and added to the clock's arrival at the pin,
# since the top sees no insertion behind a pin that has checks alone.
proc table_value {text group kind slew} {
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \[\{\]\\s*values\\(\"(\[^\"\]*)\""
  if {![regexp $pattern $group -> template values]} {
    return ""
  }
  if {![regexp "lu_table_template\\($template\\) \[\{\]\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
    error "no table template $template in the model"
  }
  set xs [split $index ,]
  set ys [split $values ,]
  set last [expr {[llength $xs] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $xs $i+1]} {incr i} {}
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc pin_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set channel [open $model]
set model_text [read $channel]
close $channel
set insertion_lines {}
dict for {clock flat} $flat_insertion {
  set earliest ""
  set latest ""
  foreach source [get_property [get_clocks $clock] sources] {
    set port [get_full_name $source]
    set start [string first "pin(\"$port\")" $model_text]
    set end [string first "pin(" $model_text [expr {$start + 4}]]
    set group [expr {$start < 0 ? "" : [string range $model_text $start [expr {$end < 0 ? "end" : $end}]]}]
    set pin [get_pins u_block/$port]
    lassign [pin_arrival $pin $clock] early late
    set inner_early [table_value $model_text $group min [get_property $pin slew_min]]
    set inner_late [table_value $model_text $group max [get_property $pin slew_max]]
    if {$inner_early eq "" || $inner_late eq ""} {
      lappend failures "$port has no clock insertion in the model"
      continue
    }
    set earliest [expr {$earliest eq "" ? $early + $inner_early : min($earliest, $early + $inner_early)}]
    set latest [expr {$latest eq "" ? $late + $inner_late : max($latest, $late + $inner_late)}]
  }
  if {$earliest eq ""} {
    continue
  }
  lappend insertion_lines [format "%s %.1f to %.1f ps (flat %.1f to %.1f)" $clock $earliest $latest {*}$flat]
  foreach top_time [list $earliest $latest] flat_time $flat side {earliest latest} {
    if {abs($top_time - $flat_time) > $tolerance} {
      lappend failures [format "%s %s insertion differs by %+.1f ps (top %.1f ps, flat %.1f ps)" $clock $side \
        [expr {$top_time - $flat_time}] $top_time $flat_time]
    }
  }
}

# REPORT
set out [open $check_reports/$name.rows w]
puts $out [format "%-20s %-3s %-7s %9s %9s %9s %7s" port side kind flat flat_plain top difference]
puts $out [join $rows \n]
close $out

set credits [lmap row $rows {expr {[lindex $row 3] - [lindex $row 4]}}]
say "Model [file tail $model] in $mode at $corner against the flat margins of [file tail $flat_database]"
say "Budgets from [file tail $model_sdc], counted from the reference registers: [join [lmap {clock reference} $flat_references {format "%s %.1f/%.1f ps" $clock [dict get $reference early] [dict get $reference late]}] {, }]"
say "Insertion, earliest to latest sink: [join $insertion_lines {, }]"
say "[llength $idle] port sides are constrained neither in the block nor in the top in $mode: [join $idle {, }]"
say "[llength $unbudgeted] port sides are constrained in the top alone: [join $unbudgeted {, }]"
say [format "Flat margins include up to %.1f ps of credit for a clock path shared with the reference register" \
  [tcl::mathfunc::max 0 {*}$credits]]
say [format "%d port sides compared, worst difference %+.1f ps at %s, tolerance %.1f ps" $compared $worst_difference $worst_port $tolerance]
foreach failure [lrange $failures 0 19] {
  say "  $failure"
}
report_line [expr {[llength $failures] == 0}] "$mode $corner: [llength $failures] differences beyond $tolerance ps or missing arcs"
exit [expr {[llength $failures] > 0}]
