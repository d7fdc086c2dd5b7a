source [file join [file dirname [info script]] settings.tcl]

# NETLIST
load_libraries
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops are counted at the size of their scan twins, which replace them right after this step.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_twins {
    if {[string match "${flop}_*" $name]} {
      set twin_master [$db findMaster [string map [list $flop $twin] $name]]
      set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The core is never lower than one macro column of the middle band (a 256x64 RAM over a FIFO
# macro, with halos) and the two narrowest datapath bands.
set ram [$db findMaster fakeram_256x64]
set fifo [$db findMaster fakeregfile_64x64]
set macro_column [expr {([$ram getHeight] + [$fifo getHeight]) / double($dbu) + 2 * $macro_halo}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set height [expr {sqrt($core_area / $aspect_ratio)}]
set height [expr {max($height, $macro_column + 2 * $chain_band_min)}]
set row_height 0.27
set site_width 0.054
set rows [expr {int(round($height / $row_height / 2)) * 2}]
set sites [expr {int(round($height * $aspect_ratio / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

puts [format "Standard cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, %d rows, utilization %.1f %%" \
  $core_width $core_height $rows [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

save_stage floorplan
