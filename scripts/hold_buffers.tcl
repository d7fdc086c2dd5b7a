source [file join [file dirname [file normalize [info script]]] common.tcl]

set budget 0.08                    ;# of standard-cell area
set hold_names [expr {[info exists ::env(HOLD_BUFFER_NAMES)] ? $::env(HOLD_BUFFER_NAMES) : "hold*"}]

open_report hold_buffers
if {![file exists $database]} {
  error "database $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Standard cells are the logic cells with their tie cells. Fill, decaps, taps, antenna cells
# and macros are left out.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr left_out $type
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  foreach pattern $hold_names {
    if {[string match $pattern $name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr hold_masters [$master getName]
      break
    }
  }
}

# REPORT
say [format "Standard cells: %d cells, %.1f um2 (left out: %s)" $cell_count $cell_area \
  [join [lmap {type count} $left_out {string cat "$count $type"}] ", "]]
say [format "Hold buffers named %s: %d cells, %.1f um2" $hold_names $hold_count $hold_area]
foreach master [lsort [dict keys $hold_masters]] {
  say [format "  %-26s %6d" $master [dict get $hold_masters $master]]
}

# A database without any hold buffer comes from before hold repair and is not judged.
if {$hold_count == 0} {
  report_line 0 "no instance of [file tail $database] matches $hold_names, so hold repair has not run on it"
  exit 1
}
set share [expr {$hold_area / $cell_area}]
set passed [expr {$share <= $budget}]
report_line $passed [format "hold buffers %.1f um2 are %.2f %% of standard-cell area, budget %.0f %% (%.1f um2)" \
  $hold_area [expr {100 * $share}] [expr {100 * $budget}] [expr {$budget * $cell_area}]]
exit [expr {!$passed}]
