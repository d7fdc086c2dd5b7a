source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY CHAIN
# Each chain has a reference ring and a bin RAM (256x64) and a feedback FIFO (64x64).
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_chain([01])\.(?:.*\.)?u_(snap|bin|fb)_ram\.u_macro$} [$inst getName] -> chain role]} {
    error "macro [$inst getName] belongs to no chain"
  }
  dict set macros $chain $role $inst
}
foreach chain {0 1} {
  foreach role {snap bin fb} {
    if {![dict exists $macros $chain $role]} {
      error "chain $chain has no $role macro"
    }
  }
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [size_of [dict get $macros 0 snap]] ram_width ram_height
lassign [size_of [dict get $macros 0 fb]] fifo_width fifo_height

# UNIT AREAS
# Synthesis keeps the hierarchy in register names only, so every other cell is counted with
# the first register or macro whose input cone holds it.
set owner [dict create]
set front {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set path [split [string map {\\ {}} [$inst getName]] .]
  set unit [list {} [lindex $path 0]]
  if {[regexp {^u_chain(\d)$} [lindex $path 0] -> chain]} {
    set unit [list $chain [expr {[llength $path] > 2 ? [lindex $path 1] : "chain"}]]
  }
  dict set owner $inst $unit
  lappend front $inst
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set unit [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && ![dict exists $owner $cell]} {
          dict set owner $cell $unit
          lappend next $cell
        }
      }
    }
  }
  set front $next
}

# Flops are counted at the size of the scan twins that replace them after this step.
set db [ord::get_db]
proc cell_area {master} {
  set name [$master getName]
  foreach {flop twin} $::scan_twins {
    if {[string match "${flop}_*" $name]} {
      set master [$::db findMaster [string map [list $flop $twin] $name]]
    }
  }
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set datapath_area 0.0
set capture_area 0.0
set control_area 0.0
dict for {inst owned} $owner {
  set unit [lindex $owned 1]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [cell_area $master]
  if {$unit in $datapath_units} {
    set datapath_area [expr {$datapath_area + $area / 2}]
  } elseif {$unit in $capture_units} {
    set capture_area [expr {$capture_area + $area / 2}]
  } elseif {$unit in $control_units} {
    set control_area [expr {$control_area + $area}]
  }
}
set cell_total 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_total [expr {$cell_total + [cell_area [$inst getMaster]]}]
  }
}

# BANDS
# Every region is sized at the mean cell density of the core outside the macro halos. Each
# chain band holds one datapath, rounded to the 2.16 um pitch on which macro corners go in y,
# where rows (0.27 um) and M4 tracks (0.048 um) meet, so that the pins land on tracks. In x
# they go on the site width.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_east [expr {$core_x + $core_width}]

proc keepout {width height} {
  expr {($width + 2 * $::macro_halo) * ($height + 2 * $::macro_halo)}
}
set group_keepout [expr {2 * [keepout $ram_width $ram_height] + [keepout $fifo_width $fifo_height]}]
set density [expr {$cell_total / ($core_width * $core_height - 2 * $group_keepout)}]

proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc grid_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
proc grid_near {value step} {
  expr {round($value / $step) * $step}
}
set chain_band [grid_near [expr {max($chain_band_min, $datapath_area / $density / $core_width)}] 2.16]
set middle_bottom [expr {$core_y + $chain_band}]
set middle_top [expr {$core_y + $core_height - $chain_band}]
set middle_band [expr {$middle_top - $middle_bottom}]
if {$middle_band < 2 * ($ram_height + 2 * $macro_halo) + 2.16} {
  error "middle band of $middle_band um holds no two macro groups"
}
set ram_top [expr {floor(($middle_top - $ram_height) / 2.16) * 2.16}]
set fifo_top [expr {floor(($middle_top - $fifo_height) / 2.16) * 2.16}]

# GROUPS
# Each chain's three macros sit in the half of the middle band next to its own datapath band,
# chain 0 hanging from the top at the west end and chain 1 standing on the bottom at the east
# end, mirrored. In each group the reference ring and the FIFO face one channel, which holds
# the pairing logic that reads both, and the bin RAM faces a second channel for the bin unit.
set channel [grid_up $pin_channel 0.054]

set places [dict create]
set x $core_x
dict set places 0 snap [list $x $ram_top MY]
set x [grid_up [expr {$x + $ram_width + $channel}] 0.054]
dict set places 0 fb [list $x $fifo_top R0]
set x [grid_up [expr {$x + $fifo_width + $channel}] 0.054]
dict set places 0 bin [list $x $ram_top R0]
set group0_east [expr {$x + $ram_width}]

set x [grid_down [expr {$core_east - $ram_width}] 0.054]
dict set places 1 snap [list $x $middle_bottom R0]
set x [grid_down [expr {$x - $channel - $fifo_width}] 0.054]
dict set places 1 fb [list $x $middle_bottom MY]
set x [grid_down [expr {$x - $channel - $ram_width}] 0.054]
dict set places 1 bin [list $x $middle_bottom MY]
set group1_west $x

foreach chain {0 1} {
  foreach role {snap bin fb} {
    lassign [dict get $places $chain $role] x y orient
    set inst [dict get $macros $chain $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# REGIONS
# The middle band is shared among the capture units of each chain and the estimator with the
# AXI registers in proportion to their cells. A chain's capture region covers its macro
# columns to the macros' halo and a strip along its own datapath band across the rest of the
# width, and the control region takes the centre, under the AXI pins. Global placement keeps
# every cell of no region out of all regions, so the chain bands take the datapaths.
proc bind_region {name boxes chain units} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {int(round($value * $::dbu))}}]
  }
  set group [odb::dbGroup_create $region $name]
  dict for {inst owned} $::owner {
    if {[lindex $owned 0] eq $chain && [lindex $owned 1] in $units && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

set middle_free [expr {$core_width * $middle_band - 2 * $group_keepout}]
set middle_density [expr {(2 * $capture_area + $control_area) / $middle_free}]
set column_depth [expr {$middle_top - $ram_top + $macro_halo}]
set column_area [expr {($group0_east - $core_x) * $column_depth}]
set strip_area [expr {$capture_area / $middle_density + $group_keepout - $column_area}]
set strip [expr {max(0.0, $strip_area / ($core_east - $group0_east))}]
set strip [expr {ceil($strip / 0.27) * 0.27}]
set column_top [expr {$middle_bottom + $column_depth}]

bind_region capture0 [list \
  [list $core_x [expr {$middle_top - $column_depth}] $group0_east $middle_top] \
  [list $group0_east [expr {$middle_top - $strip}] $core_east $middle_top]] 0 $capture_units
bind_region capture1 [list \
  [list $group1_west $middle_bottom $core_east $column_top] \
  [list $core_x $middle_bottom $group1_west [expr {$middle_bottom + $strip}]]] 1 $capture_units
bind_region control [list \
  [list $core_x [expr {$middle_bottom + $strip}] $group0_east [expr {$middle_top - $column_depth}]] \
  [list $group0_east [expr {$middle_bottom + $strip}] $group1_west [expr {$middle_top - $strip}]] \
  [list $group1_west $column_top $core_east [expr {$middle_top - $strip}]]] {} $control_units

puts [format "Cells %.0f um2 at a mean density of %.1f %%, middle band %.1f %%" \
  $cell_total [expr {100 * $density}] [expr {100 * $middle_density}]]
puts [format "Datapath %.0f um2 a chain, capture %.0f um2 a chain, estimator and registers %.0f um2" \
  $datapath_area $capture_area $control_area]
puts [format "Chain bands %.2f um, middle band %.2f to %.2f um, capture strips %.2f um, macro columns %.2f um deep" \
  $chain_band $middle_bottom $middle_top $strip $column_depth]

save_stage macros
