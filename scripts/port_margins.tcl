source [file join [file dirname [file normalize [info script]]] common.tcl]

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set run ${mode}_$corner

# The reset and scan ports carry no budget in func, where a max delay bounds them. In shift
# every port but the clocks and the mode pins has the scan budget.
set interfaces {
  "Front end" {dfe0_* dfe1_*}
  DAC         {dac0_* dac1_*}
  Envelope    {env0_* env1_*}
  Feedback    {fb0_* fb1_*}
  AXI4-Lite   {s_axi_*}
  Interrupt   {irq}
}
if {$mode eq "shift"} {
  lappend interfaces Resets {core_rst_n axi_rst_n fb_rst_n} Scan {scan_in* scan_out*}
}

open_report port_margins_$run
load_database $corner

# Clocks are propagated where a tree has been built. Before that a clock pin still drives
# its registers directly, and its clocks are left ideal.
set clock_tree_built 1
foreach port {core_clk axi_clk fb_clk} {
  if {[llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]] > 100} {
    set clock_tree_built 0
  }
}
read_sdc $constraints_dir/iqc_$mode.sdc
set routed [load_parasitics port_margins_$run]
set budgets [port_budgets port_margins_$run]

# MARGINS
# The margin of a port bit is the worst slack of the paths that start at an input or end at an
# output. A bit with no such path has no margin and fails.
proc worst_slack {port direction delay} {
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

# The budget of a bus is given as one value where all its bits share it.
proc span {values} {
  set values [lsort -real -unique $values]
  expr {[llength $values] > 1 ? "[lindex $values 0]..[lindex $values end]" : [lindex $values 0]}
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
  foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set direction [get_property [lindex $bits 0] direction]
    set clocks {}
    set external [dict create max {} min {}]
    set worst [dict create max {} min {}]
    set worst_bit [dict create max {} min {}]
    set bus_idle {}
    foreach bit $bits {
      set name [get_full_name $bit]
      if {![carries_logic $bit $direction]} {
        lappend idle $name
        lappend bus_idle $name
        continue
      }
      if {![dict exists $budgets $name clock]} {
        dict lappend unconstrained $name "no external delay"
        continue
      }
      lappend clocks [dict get $budgets $name clock]
      foreach delay {max min} {
        if {[dict exists $budgets $name $delay]} {
          dict lappend external $delay [dict get $budgets $name $delay]
        }
        set slack [worst_slack $bit $direction $delay]
        if {$slack eq ""} {
          dict lappend unconstrained $name "no $delay path"
          continue
        }
        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
          dict set worst $delay $slack
          dict set worst_bit $delay $name
        }
      }
    }
    set width [expr {[llength $bits] > 1 ? "$bus\[[expr {[llength $bits] - 1}]:0\]" : $bus}]
    lappend rows [list $interface $width $direction [join [lsort -unique $clocks] ,] \
      [span [dict get $external max]] [span [dict get $external min]] \
      [dict get $worst max] [dict get $worst_bit max] [dict get $worst min] [dict get $worst_bit min] [join $bus_idle ,]]
  }
}

# RESULTS
# One row a bus, tab separated, for the table that joins the four sessions.
set parasitics [expr {$routed ? "extracted" : "estimated from placement"}]
set clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]
set tsv [open $check_reports/port_margins_$run.tsv w]
puts $tsv "# database\t[database_identity]"
puts $tsv "# run\t$mode\t$corner\t$parasitics\t$clocks"
foreach row $rows {
  puts $tsv [join $row \t]
}
close $tsv

proc cell {value} {
  expr {$value eq "" ? "none" : [format "%.1f" $value]}
}

say "Database: [database_identity]"
say "Mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
say [format "%-10s %-22s %-7s %-9s %9s %9s %9s %9s" Interface Port Dir Clock "Max" "Min" Setup Hold]
foreach row $rows {
  lassign $row interface port direction clock max min setup setup_bit hold hold_bit
  say [format "%-10s %-22s %-7s %-9s %9s %9s %9s %9s" $interface $port $direction $clock $max $min [cell $setup] [cell $hold]]
}
say "[llength $idle] port bits carry no logic: [join $idle {, }]"
set examples [lmap bit [lrange [dict keys $unconstrained] 0 3] {string cat "$bit ([join [dict get $unconstrained $bit] {, }])"}]
report_line [expr {[dict size $unconstrained] == 0}] \
  "$mode $corner: [dict size $unconstrained] port bits with logic but without a budget or a constrained path [join $examples {; }]"
exit [expr {[dict size $unconstrained] > 0}]
