source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name flat_margins_${mode}_$corner

open_report $name
load_database $corner

# CONSTRAINTS
# The parasitics are those that sign-off extracts, which the flow writes beside the database.
# They come first, so that the port delays count from the mean clock arrival on extracted wires,
# and are read again behind the constraints, which set the port loads.
set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
  error "$spef does not exist"
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $spef
read_sdc $constraints_dir/iqc_$mode.sdc
read_spef $spef
say "Parasitics: [file tail $spef], extracted from the routed wires as sign-off extracts them"

# The modes are timed as the timing models are written: scan_en free in func, test_mode free
# in shift.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
} else {
  unset_case_analysis [get_ports test_mode]
}

# REFERENCES
# The register that each clock's port delays count from, and its early and late arrival.
set references {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set words [at_mean_arrival $clock_name]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock_name at [get_full_name $pin]"
  }
  dict set references $clock_name [list early $early late $late pin [get_full_name $pin]]
  say [format "Reference of %-9s %8.1f early %8.1f late at %s" $clock_name $early $late [get_full_name $pin]]
}

# MARGINS
# The worst slack of the paths that start at an input bit or end at an output bit, with and
# without the credit for the clock path that the launching and the reference register share.
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [expr {[$path is_path_delay] ? "bound" : "clocked"}]]
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $clock_ports && [get_property $port direction] in {input output}} {
    lappend ports [list [get_full_name $port] [get_property $port direction]]
  }
}

set margins {}
foreach crpr {1 0} {
  set sta_crpr_enabled $crpr
  foreach entry $ports {
    lassign $entry port direction
    foreach delay {max min} {
      lassign [port_slack [get_ports $port] $direction $delay] slack kind
      dict set margins $port $delay [expr {$crpr ? "slack" : "plain"}] $slack
      if {$crpr} {
        dict set margins $port $delay kind $kind
      }
    }
  }
}
set sta_crpr_enabled 1

# INSERTION
# The earliest and latest clock arrival at any sink of each clock, latches and macros included,
# without derates, as the model's clock pins give it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set insertion [clock_insertion]

# RESULTS
# The margins and references go to a Tcl file for the check of the timing models, and a small
# top that holds the block alone with its ports goes beside it.
file mkdir $check_work
set out [open $check_work/$name.tcl w]
puts $out [list set flat_database $database]
puts $out [list set flat_references $references]
puts $out [list set flat_margins $margins]
puts $out [list set flat_insertion $insertion]
close $out

set buses {}
foreach entry $ports {
  lassign $entry port direction
  if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
    dict set buses $bus direction $direction
    dict set buses $bus width [expr {max($bit + 1, [dict exists $buses $bus width] ? [dict get $buses $bus width] : 0)}]
  } else {
    dict set buses $port direction $direction
  }
}
foreach port $clock_ports {
  dict set buses $port direction input
}
set declarations {}
set connections {}
dict for {bus info} $buses {
  set range [expr {[dict exists $info width] ? "\[[expr {[dict get $info width] - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $info direction] $range$bus"
  lappend connections "    .$bus\($bus\)"
}
set out [open $check_work/${top}_top.v w]
puts $out "module ${top}_top (\n[join [dict keys $buses] ",\n"]);\n"
puts $out "[join $declarations ";\n"];\n"
puts $out "  $top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $out

say "Flat margins of [llength $ports] port bits in $mode at $corner written to $check_work/$name.tcl"
