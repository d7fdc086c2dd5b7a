source [file join [file dirname [file normalize [info script]]] common.tcl]

set limit 0.28                     ;# of standard cells
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final.def"}]

open_report vt_share
if {![file exists $def_file]} {
  error "DEF $def_file does not exist"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# COUNT
# Standard cells are the logic cells with their tie cells. Fill, decaps, taps, antenna cells
# and macros are left out. The flavour is the suffix of the master name.
set counts [dict create L 0 SL 0 R 0]
set left_out [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr left_out $type
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    error "[$inst getName] is a [$master getName], of no known threshold voltage"
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  error "$def_file holds no standard cells"
}

# REPORT
say [format "Standard cells in %s: %d (left out: %s)" [file tail $def_file] $total \
  [join [lmap {type count} $left_out {string cat "$count $type"}] ", "]]
foreach {flavour name} {L LVT SL SLVT R RVT} {
  set count [dict get $counts $flavour]
  say [format "  %-5s %6d  %5.1f %%" $name $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
set passed [expr {$share <= $limit}]
report_line $passed [format "SLVT %d of %d standard cells, %.1f %% against at most %.0f %%" \
  [dict get $counts SL] $total [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {!$passed}]
