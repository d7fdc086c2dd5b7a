source [file join [file dirname [file normalize [info script]]] common.tcl]

# The starting utilization is read from the floorplan after the scan swap, before placement
# adds buffers. The outline is read from the checked database, whose die must be the same.
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$build_dir/scan.def"}]
set target_aspect 1.4               ;# core width over height
set aspect_tolerance 0.05
set target_utilization 0.54
set utilization_tolerance 0.02

open_report outline
foreach path [list $database $start_def] {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Standard cells are the logic cells with their tie cells, and macros count with them. Fill,
# decaps, taps and antenna cells are left out.
proc counted_area {master} {
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    return 0.0
  }
  expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

# OUTLINE
set failures 0
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
set passed [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}]
report_line $passed [format "aspect %.3f against %.2f +- %.2f, core %.2f x %.2f um, die %.2f x %.2f um" \
  $aspect $target_aspect $aspect_tolerance $core_width $core_height [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
incr failures [expr {!$passed}]

# START
set start_die ""
set start_area 0.0
set components 0
set section ""
set source [open $start_def]
while {[gets $source line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
    set start_dbu $units
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set start_die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
    set section components
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$start_def places a $master_name, which the libraries lack"
    }
    set start_area [expr {$start_area + [counted_area $master]}]
    incr components
  }
}
close $source
if {$start_die eq "" || ![info exists start_dbu] || ![info exists declared] || $components != $declared} {
  error "$start_def has no die, units or complete component list"
}

set final_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
set same [expr {[lmap value $start_die {expr {$value / double($start_dbu)}}] eq $final_die}]
report_line $same "die of [file tail $database] [expr {$same ? "equals" : "differs from"}] that of [file tail $start_def]"
incr failures [expr {!$same}]

# UTILIZATION
set utilization [expr {$start_area / $core_area}]
set passed [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
report_line $passed [format "starting utilization %.1f %% against %.0f %% +- %.0f, %.0f um2 of cells and macros in %s over %.0f um2" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
  $start_area [file tail $start_def] $core_area]
incr failures [expr {!$passed}]

set final_area 0.0
foreach inst [$block getInsts] {
  set final_area [expr {$final_area + [counted_area [$inst getMaster]]}]
}
say [format "     utilization of %s %.1f %%, %.0f um2 of cells and macros" [file tail $database] \
  [expr {100 * $final_area / $core_area}] $final_area]

exit [expr {$failures > 0}]
