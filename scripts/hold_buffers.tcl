source [file join [file dirname [file normalize [info script]]] common.tcl]

set budget 0.08                    ;# of standard-cell area
set hold_names [expr {[info exists ::env(HOLD_BUFFER_NAMES)] ? $::env(HOLD_BUFFER_NAMES) : "hold*"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "FF"}]

open_report hold_buffers
load_database $corner
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Standard cells are the logic cells with their tie cells. Fill, decaps, taps, antenna cells
# and macros are left out. Port buffers that repair sized to delay cells are no hold buffers,
# but are listed beside them.
proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set cell_count 0
set holds {}
set hold_area 0.0
set hold_masters [dict create]
set sized {}
set sized_area 0.0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr left_out $type
    continue
  }
  set area [area_of $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  set hold 0
  foreach pattern $hold_names {
    if {[string match $pattern $name]} {
      set hold 1
      break
    }
  }
  if {$hold} {
    lappend holds $inst
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif {[$master getName] in $hold_cells} {
    lappend sized $inst
    set sized_area [expr {$sized_area + $area}]
  }
}

say [format "Standard cells: %d cells, %.1f um2 (left out: %s)" $cell_count $cell_area \
  [join [lmap {type count} $left_out {string cat "$count $type"}] ", "]]
say [format "Hold buffers named %s: %d cells, %.1f um2" $hold_names [llength $holds] $hold_area]
foreach master [lsort [dict keys $hold_masters]] {
  say [format "  %-26s %6d" $master [dict get $hold_masters $master]]
}

# A database without any hold buffer comes from before hold repair and is not judged.
if {[llength $holds] == 0} {
  report_line 0 "no instance of [file tail $database] matches $hold_names, so hold repair has not run on it"
  exit 1
}

# VERDICT
# The area is judged before the buffers are timed. A database over its budget is not timed,
# since its figures would describe a layout that is refused anyway.
set share [expr {$hold_area / $cell_area}]
set passed [expr {$share <= $budget}]
report_line $passed [format "hold buffers %.1f um2 are %.2f %% of standard-cell area, budget %.0f %% (%.1f um2)" \
  $hold_area [expr {100 * $share}] [expr {100 * $budget}] [expr {$budget * $cell_area}]]
if {!$passed} {
  exit 1
}

# WHAT EACH BUFFER SERVES
# A buffer is counted with the worst hold path through it in func, with scan_en left free as at
# repair, so that shift paths count too. The feedback crossings, reset pins and scan inputs are
# timed for hold only in shift, so a buffer without a func path is counted by the start points
# of its fan-in.
set clock_tree_built 1
read_sdc $constraints_dir/iqc_func.sdc
unset_case_analysis [get_ports scan_en]
load_parasitics hold_buffers
set budgets [port_budgets hold_buffers]

proc bus_of {name} {
  regsub {^((dfe|dac|env|fb)\d|s_axi)_.*} [regsub {\[\d+\]$} $name {}] {\1_*}
}

set shares [dict create]
foreach inst $holds {
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -sort_by_slack]
  set where ""
  if {$paths eq ""} {
    set starts [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]
    set ports [lsort -unique [lmap pin $starts {expr {[string first / [get_full_name $pin]] < 0 ? [bus_of [get_full_name $pin]] : [continue]}}]]
    if {[llength $ports]} {
      set kind "Timed in shift only: reset and scan inputs"
      set where [join $ports ", "]
    } else {
      set kind "Timed in shift only: fb_clk and core_clk crossings"
    }
  } else {
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $end] >= 0 && [get_property [get_cells -of_objects [get_pins $end]] ref_name] in $macro_masters} {
      set kind "SRAM inputs"
      set where [get_property [get_cells -of_objects [get_pins $end]] ref_name]
    } elseif {[string first / $start] < 0} {
      set kind [format "Inputs, minimum input delay %.0f ps" [dict get $budgets $start min]]
      set where [bus_of $start]
    } elseif {[string first / $end] < 0} {
      set kind [format "Outputs, minimum output delay %.0f ps" [dict get $budgets $end min]]
      set where [bus_of $end]
    } elseif {[string match */SI $end]} {
      set kind "Scan shift, flop to flop"
    } else {
      set launch [get_full_name [get_property $path startpoint_clock]]
      set capture [get_full_name [get_property $path endpoint_clock]]
      if {$launch eq $capture} {
        set kind "Register to register, one clock"
        set where $launch
      } else {
        set kind "Register to register, between clocks"
        set where "$launch to $capture"
      }
    }
  }
  set entry [expr {[dict exists $shares $kind] ? [dict get $shares $kind] : {count 0 area 0.0 where {}}}]
  dict incr entry count
  dict set entry area [expr {[dict get $entry area] + [area_of [$inst getMaster]]}]
  if {$where ne ""} {
    dict set entry where $where 1
  }
  dict set shares $kind $entry
}

set sized_ports {}
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      foreach bterm [$net getBTerms] {
        lappend sized_ports [bus_of [$bterm getName]]
      }
    }
  }
}
set sized_ports [lsort -unique $sized_ports]

# TABLE
proc thousands {value} {
  while {[regsub {^(\d+)(\d{3})} $value {\1,\2} value]} {}
  return $value
}

set table_path $check_reports/hold_buffers.rst
set table [open $table_path w]
puts $table ".. Generated by make hold-buffers from [database_identity]. Do not edit; make the target again."
puts $table ""
puts $table ".. list-table:: Hold-buffer area against its budget"
puts $table "   :header-rows: 1"
puts $table "   :widths: 40 60"
puts $table ""
puts $table "   * - Figure"
puts $table "     - Value"
puts $table "   * - Standard-cell area"
puts $table "     - [thousands [format %.1f $cell_area]] um2 in [thousands $cell_count] cells, without macros, taps and fill"
puts $table "   * - Budget, [format %.0f [expr {100 * $budget}]] % of it"
puts $table "     - [format %.1f [expr {$budget * $cell_area}]] um2"
puts $table "   * - Hold buffers"
puts $table "     - [thousands [llength $holds]] cells, [format %.1f $hold_area] um2, [format %.2f [expr {100 * $share}]] % of standard-cell area"
puts $table "   * - Port buffers sized to delay cells by repair, not counted above"
puts $table "     - [llength $sized] cells, [format %.1f $sized_area] um2, on [join [lmap bus $sized_ports {string cat ``$bus``}] {, }]"
puts $table ""

puts $table ".. list-table:: Cells used as hold buffers"
puts $table "   :header-rows: 1"
puts $table "   :widths: 40 30 30"
puts $table ""
puts $table "   * - Cell"
puts $table "     - Count"
puts $table "     - Area (um2)"
foreach master [lsort [dict keys $hold_masters]] {
  set area [expr {[dict get $hold_masters $master] * [area_of [[ord::get_db] findMaster $master]]}]
  puts $table "   * - $master"
  puts $table "     - [thousands [dict get $hold_masters $master]]"
  puts $table "     - [format %.1f $area]"
}
puts $table ""

puts $table ".. list-table:: What the hold buffers serve, by the worst hold path through each at $corner"
puts $table "   :header-rows: 1"
puts $table "   :widths: 36 28 12 12 12"
puts $table ""
puts $table "   * - Path"
puts $table "     - Where"
puts $table "     - Buffers"
puts $table "     - Area (um2)"
puts $table "     - Share of buffer area"
set order {SRAM* Inputs* Outputs* Scan* "Register*one*" Register* Timed*}
set ranked {}
foreach kind [dict keys $shares] {
  set rank [llength $order]
  foreach pattern $order {
    if {[string match $pattern $kind]} {
      set rank [lsearch -exact $order $pattern]
      break
    }
  }
  lappend ranked [list $rank $kind]
}
set kinds [lmap item [lsort -integer -index 0 [lsort -dictionary -index 1 $ranked]] {lindex $item 1}]
foreach kind $kinds {
  set where [join [lsort -dictionary [dict keys [dict get $shares $kind where]]] ", "]
  if {[string match *put* $kind] || [string match *scan* $kind]} {
    set where [join [lmap item [split $where ,] {string cat ``[string trim $item]``}] ", "]
  }
  set area [dict get $shares $kind area]
  puts $table "   * - $kind"
  puts $table [string trimright "     - $where"]
  puts $table "     - [thousands [dict get $shares $kind count]]"
  puts $table "     - [format %.1f $area]"
  puts $table "     - [format %.1f [expr {100 * $area / $hold_area}]] %"
  say [format "  %-52s %5d buffers %7.1f um2 %5.1f %%  %s" $kind [dict get $shares $kind count] $area [expr {100 * $area / $hold_area}] $where]
}
close $table
say [format "Port buffers sized to delay cells: %d cells, %.1f um2, on %s" [llength $sized] $sized_area [join $sized_ports {, }]]
say "Wrote $table_path"

exit 0
