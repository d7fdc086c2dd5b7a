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

# The parasitics come first, as in sign-off, so that each port delay counts from the register
# nearest the mean clock arrival on the extracted wires. Read behind the constraints, they left
# the reference register to be chosen on wires without delay, which moved the input margins by
# up to 11 ps. They are read again behind the constraints, which set the port loads.
set routed [load_parasitics port_margins_$run]
read_sdc $constraints_dir/iqc_$mode.sdc
load_parasitics port_margins_$run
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

# PORT BITS
# Each bus with its bits that carry logic and have a budget.
set buses {}
set unconstrained [dict create]
set idle {}
dict for {interface patterns} $interfaces {
  set found [dict create]
  foreach port [get_ports $patterns] {
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend found $bus $port
  }
  if {[dict size $found] == 0} {
    error "no port matches $patterns"
  }
  foreach bus [lsort -dictionary [dict keys $found]] {
    set bits [dict get $found $bus]
    set direction [get_property [lindex $bits 0] direction]
    set timed {}
    set bus_idle {}
    foreach bit $bits {
      set name [get_full_name $bit]
      if {![carries_logic $bit $direction]} {
        lappend idle $name
        lappend bus_idle $name
      } elseif {![dict exists $budgets $name clock]} {
        dict lappend unconstrained $name "no external delay"
      } else {
        lappend timed $name
      }
    }
    lappend buses [list $interface $bus [llength $bits] $direction $timed $bus_idle]
  }
}

# CLOCK PATH CREDIT
# Every bit is timed twice, with and without the removal of clock reconvergence pessimism.
# Each port delay counts from a reference register inside the block, so the timer credits the
# clock path that this register shares with the register at the other end of the port path.
# A top shares no clock path with the far device inside the block and gets no such credit. The
# margin without it is the one handed to the top, and the credit is given apart.
set slacks [dict create]
foreach crpr {1 0} {
  set sta_crpr_enabled $crpr
  foreach entry $buses {
    lassign $entry interface bus width direction timed
    foreach name $timed {
      foreach delay {max min} {
        dict set slacks $name $delay $crpr [worst_slack [get_ports $name] $direction $delay]
      }
    }
  }
}
set sta_crpr_enabled 1

# HOLD FLOOR
# The block's own repair leaves every endpoint with the routed hold margin, but counts the
# credit. From release 1.2 a port bit must keep that margin without it, since that is all the
# top can count on. Each configuration sets the bits that the floor covers in
# PORT_HOLD_FLOOR_SCOPE: every port bit in both modes (all), as release 1.2 was signed off, or
# the DAC and envelope outputs alone (outputs, the default), as the grade was. Release 1.0 sets
# no floor and is checked as it was released, with 1.8 ps on dac1_i[10].
set hold_floor [expr {[info exists ::env(PORT_HOLD_FLOOR)] ? $::env(PORT_HOLD_FLOOR) : -1e9}]
set floor_scope [expr {[info exists ::env(PORT_HOLD_FLOOR_SCOPE)] ? $::env(PORT_HOLD_FLOOR_SCOPE) : "outputs"}]
if {$floor_scope ni {all outputs}} {
  error "PORT_HOLD_FLOOR_SCOPE must be all or outputs, not '$floor_scope'"
}
set floor_bits [expr {$floor_scope eq "outputs" ? "DAC and envelope output bits" : "port bits"}]

# BUS ROWS
# A bus gives its worst bit without the credit, and the credit of that bit.
set rows {}
set bit_rows {}
set negative {}
set below_floor {}
foreach entry $buses {
  lassign $entry interface bus width direction timed bus_idle
  set clocks {}
  set external [dict create max {} min {}]
  set worst [dict create max {} min {}]
  foreach name $timed {
    lappend clocks [dict get $budgets $name clock]
    foreach delay {max min} {
      if {[dict exists $budgets $name $delay]} {
        dict lappend external $delay [dict get $budgets $name $delay]
      }
      set slack [dict get $slacks $name $delay 1]
      set plain [dict get $slacks $name $delay 0]
      if {$slack eq "" || $plain eq ""} {
        dict lappend unconstrained $name "no $delay path"
        continue
      }
      set credit [expr {$slack - $plain}]
      lappend bit_rows [list $name $direction $delay $slack $credit $plain]
      if {$plain < 0} {
        lappend negative [format "%s %s %.1f ps (%.1f ps with %.1f ps credit)" $name \
          [expr {$delay eq "max" ? "setup" : "hold"}] $plain $slack $credit]
      }
      set floored [expr {$floor_scope ne "outputs" || ($direction eq "output" && $interface in {DAC Envelope})}]
      if {$delay eq "min" && $floored && $plain < $hold_floor} {
        lappend below_floor [format "%s hold %.1f ps (%.1f ps with %.1f ps credit)" $name $plain $slack $credit]
      }
      if {[dict get $worst $delay] eq "" || $plain < [lindex [dict get $worst $delay] 0]} {
        dict set worst $delay [list $plain $credit $name]
      }
    }
  }
  set span [expr {$width > 1 ? "$bus\[[expr {$width - 1}]:0\]" : $bus}]
  set setup [dict get $worst max]
  set hold [dict get $worst min]
  if {$setup eq ""} {
    set setup {"" "" ""}
  }
  if {$hold eq ""} {
    set hold {"" "" ""}
  }
  lappend rows [list $interface $span $direction [join [lsort -unique $clocks] ,] \
    [span [dict get $external max]] [span [dict get $external min]] {*}$setup {*}$hold [join $bus_idle ,]]
}

# RESULTS
# One row a bus, tab separated, for the table that joins the four sessions, and one row a port
# bit and check beside it.
set parasitics [expr {$routed ? "extracted" : "estimated from placement"}]
set clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]
set tsv [open $check_reports/port_margins_$run.tsv w]
puts $tsv "# database\t[database_identity]"
puts $tsv "# run\t$mode\t$corner\t$parasitics\t$clocks"
foreach row $rows {
  puts $tsv [join $row \t]
}
close $tsv

set out [open $check_reports/port_margins_$run.bits w]
puts $out [join {port direction delay slack credit margin} \t]
foreach row $bit_rows {
  lassign $row name direction delay slack credit plain
  puts $out [join [list $name $direction $delay [format %.2f $slack] [format %.2f $credit] [format %.2f $plain]] \t]
}
close $out

proc cell {value} {
  expr {$value eq "" ? "none" : [format "%.1f" $value]}
}

say "Database: [database_identity]"
say "Mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
say "Margins without the clock path credit, and the credit of the same bit"
say [format "%-10s %-22s %-7s %-9s %7s %7s %8s %7s %8s %7s" Interface Port Dir Clock Max Min Setup Credit Hold Credit]
foreach row $rows {
  lassign $row interface port direction clock max min setup setup_credit setup_bit hold hold_credit hold_bit
  say [format "%-10s %-22s %-7s %-9s %7s %7s %8s %7s %8s %7s" $interface $port $direction $clock $max $min \
    [cell $setup] [cell $setup_credit] [cell $hold] [cell $hold_credit]]
}
say "[llength $idle] port bits carry no logic: [join $idle {, }]"
set examples [lmap bit [lrange [dict keys $unconstrained] 0 3] {string cat "$bit ([join [dict get $unconstrained $bit] {, }])"}]
report_line [expr {[dict size $unconstrained] == 0}] \
  "$mode $corner: [dict size $unconstrained] port bits with logic but without a budget or a constrained path [join $examples {; }]"
foreach line $negative {
  say "  $line"
}
report_line [expr {[llength $negative] == 0}] \
  "$mode $corner: [llength $negative] port checks with a negative margin without the clock path credit"
foreach line $below_floor {
  say "  $line"
}
if {[info exists ::env(PORT_HOLD_FLOOR)]} {
  report_line [expr {[llength $below_floor] == 0}] \
    "$mode $corner: [llength $below_floor] $floor_bits with less than $hold_floor ps of hold without the clock path credit"
}
exit [expr {[dict size $unconstrained] > 0 || [llength $negative] > 0 || [llength $below_floor] > 0}]
