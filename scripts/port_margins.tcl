source [file join [file dirname [file normalize [info script]]] common.tcl]

set corners {SS FF}
set interfaces {
  dfe   {dfe0_* dfe1_*}
  dac   {dac0_* dac1_*}
  env   {env0_* env1_*}
  fb    {fb0_* fb1_*}
  s_axi {s_axi_*}
  irq   {irq}
}

open_report port_margins
load_database $corners

# Clocks are propagated where a tree has been built. Before that a clock pin still drives
# its registers directly, and its clocks are left ideal.
set clock_tree_built 1
foreach port {core_clk axi_clk fb_clk} {
  if {[llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]] > 100} {
    set clock_tree_built 0
  }
}
read_sdc $constraints_dir/iqc_func.sdc
set routed [load_parasitics port_margins]

# MARGINS
# The margin of a port bit is the worst slack of the paths that start at an input or end at an
# output. A bit with no such path has no margin and fails.
proc worst_slack {port direction delay corner} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $port -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A bit that only buffers connect to nothing, or to a tie cell, carries no logic. Such bits
# (the ignored AXI address bits) are listed apart and have no margin.
proc carries_logic {port direction} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set wanted [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return 1
      }
      foreach other [[$iterm getInst] getITerms] {
        if {($direction eq "input" && [$other isOutputSignal]) || ($direction ne "input" && [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return 0
}

set rows {}
set unconstrained [dict create]
set idle {}
dict for {interface patterns} $interfaces {
  set buses [dict create]
  foreach port [get_ports $patterns] {
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend buses $bus $port
  }
  if {[dict size $buses] == 0} {
    error "no port matches $patterns"
  }
  dict for {bus bits} $buses {
    set direction [get_property [lindex $bits 0] direction]
    set margins {}
    foreach corner $corners {
      foreach delay {max min} {
        set worst ""
        foreach bit $bits {
          if {![carries_logic $bit $direction]} {
            if {$corner eq "SS" && $delay eq "max"} {
              lappend idle [get_full_name $bit]
            }
            continue
          }
          set slack [worst_slack $bit $direction $delay $corner]
          if {$slack eq ""} {
            dict lappend unconstrained [get_full_name $bit] "$delay $corner"
            continue
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend margins $worst
      }
    }
    set width [expr {[llength $bits] > 1 ? "$bus\[[expr {[llength $bits] - 1}]:0\]" : $bus}]
    lappend rows [list $interface $width $direction {*}$margins]
  }
}

# TABLE
proc cell {value} {
  expr {$value eq "" ? "none" : [format "%.0f" $value]}
}

file mkdir $check_reports
set table_path $check_reports/port_margins.rst
set table [open $table_path w]
set parasitics [expr {$routed ? "extracted parasitics" : "parasitics estimated from placement"}]
set clocks [expr {$clock_tree_built ? "clocks propagated through their trees" : "ideal clocks"}]
puts $table "Setup and hold margins in ps at each port of [file tail $database], with $parasitics, $clocks,"
puts $table "5% OCV and the uncertainties of the functional constraints. Each figure is the worst bit of the port."
if {[llength $idle]} {
  puts $table "These bits carry no logic and have no margin: [join [lmap bit $idle {string cat ``$bit``}] {, }]."
}
puts $table ""
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {Interface Port Direction "Setup SS" "Hold SS" "Setup FF" "Hold FF"} {
  puts $table "   [expr {$heading eq "Interface" ? "*" : " "}] - $heading"
}
set previous ""
foreach row $rows {
  lassign $row interface port direction setup_ss hold_ss setup_ff hold_ff
  puts $table "   * - [expr {$interface eq $previous ? "" : "``$interface``"}]"
  puts $table "     - ``$port``"
  puts $table "     - $direction"
  foreach value [list $setup_ss $hold_ss $setup_ff $hold_ff] {
    puts $table "     - [cell $value]"
  }
  set previous $interface
}
close $table

# SUMMARY
say "Clocks: [expr {$clock_tree_built ? "propagated" : "ideal, since no tree is built"}]"
say [format "%-6s %-22s %-9s %9s %9s %9s %9s" Interface Port Direction "Setup SS" "Hold SS" "Setup FF" "Hold FF"]
foreach row $rows {
  lassign $row interface port direction setup_ss hold_ss setup_ff hold_ff
  say [format "%-6s %-22s %-9s %9s %9s %9s %9s" $interface $port $direction \
    [cell $setup_ss] [cell $hold_ss] [cell $setup_ff] [cell $hold_ff]]
}
say "Wrote $table_path"
say "[llength $idle] port bits carry no logic: [join $idle {, }]"
set examples [lmap bit [lrange [dict keys $unconstrained] 0 3] {string cat "$bit ([join [dict get $unconstrained $bit] {, }])"}]
report_line [expr {[dict size $unconstrained] == 0}] \
  "[dict size $unconstrained] port bits with logic but without a constrained path [join $examples {; }]"
exit [expr {[dict size $unconstrained] > 0}]
