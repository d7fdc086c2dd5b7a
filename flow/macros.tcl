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
set datapath_area 0.0
set capture_area 0.0
set control_area 0.0
set macro_area 0.0
dict for {inst owned} $owner {
  set unit [lindex $owned 1]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$unit in $datapath_units} {
    set datapath_area [expr {$datapath_area + $area / 2}]
  } elseif {$unit in $capture_units} {
    set capture_area [expr {$capture_area + $area}]
  } elseif {$unit in $control_units} {
    set control_area [expr {$control_area + $area}]
  }
}

# BANDS
# Each chain band holds one datapath at the starting utilization. Macro corners go on a
# 2.16 um pitch in y, where rows (0.27 um) and M4 tracks (0.048 um) meet, so that the pins
# land on tracks. In x they go on the site width.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
set chain_band [grid_up [expr {max($chain_band_min, $datapath_area / $start_utilization / $core_width)}] 2.16]
set middle_bottom [expr {$core_y + $chain_band}]
set middle_top [expr {$core_y + $core_height - $chain_band}]
set middle_band [expr {$middle_top - $middle_bottom}]
if {$middle_band < $ram_height + $fifo_height + 2 * $macro_halo} {
  error "middle band of $middle_band um holds no macro group"
}
set ram_top [expr {floor(($middle_top - $ram_height) / 2.16) * 2.16}]
set fifo_top [expr {floor(($middle_top - $fifo_height) / 2.16) * 2.16}]

# GROUPS
# The reference ring (MY, pins east) and the bin RAM (R0, pins west) of a chain face each
# other across one channel that holds their pairing logic. Chain 0's pair hangs from the top
# of the middle band with its FIFO under the bin RAM, its pins facing the pairing area below
# the ring. Chain 1's pair stands on the bottom of the band, back to back with chain 0's bin
# RAM, and its FIFO sits above its bin RAM. The two pairs overlap in height, so they take
# different columns.
set channel [grid_up $pin_channel 0.054]

set places [dict create]
set x $core_x
dict set places 0 snap [list $x $ram_top MY]
set x [grid_up [expr {$x + $ram_width + $channel}] 0.054]
dict set places 0 bin [list $x $ram_top R0]
dict set places 0 fb [list [expr {$x + $ram_width - $fifo_width}] $middle_bottom R0]

set x [expr {$x + $ram_width}]
dict set places 1 snap [list $x $middle_bottom MY]
set x [grid_up [expr {$x + $ram_width + $channel}] 0.054]
dict set places 1 bin [list $x $middle_bottom R0]
dict set places 1 fb [list [expr {$x + $ram_width - $fifo_width}] $fifo_top R0]
set groups_east [expr {$x + $ram_width}]

foreach chain {0 1} {
  foreach role {snap bin fb} {
    lassign [dict get $places $chain $role] x y orient
    set inst [dict get $macros $chain $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# REGIONS
# The capture units of each chain (feedback, snapshot, pairing, binning) keep to the columns
# of their own macro group, and the estimator and AXI registers have a region of their own
# east of both groups, under the AXI pins. Together they are sized for their area at the
# starting utilization. Only the registers of these units are bound, so the logic between
# them follows by wire length, and other cells may still enter.
proc bind_region {name box chain units} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {int(round($value * $::dbu))}}]
  set group [odb::dbGroup_create $region $name]
  dict for {inst owned} $::owner {
    if {[lindex $owned 0] eq $chain && [lindex $owned 1] in $units && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

set capture_width [expr {($capture_area / $start_utilization + $macro_area) / $middle_band}]
set capture_east [grid_up [expr {max($groups_east, $core_x + $capture_width)}] 0.054]
set capture_split [lindex [dict get $places 1 snap] 0]
bind_region capture0 [list $core_x $middle_bottom $capture_split $middle_top] 0 $capture_units
bind_region capture1 [list $capture_split $middle_bottom $capture_east $middle_top] 1 $capture_units

set control_width [expr {$control_area / $start_utilization / $middle_band}]
set control_east [grid_up [expr {$capture_east + $control_width}] 0.054]
bind_region control [list $capture_east $middle_bottom $control_east $middle_top] {} $control_units

puts [format "Datapath %.0f um2 a chain, capture %.0f um2, estimator and registers %.0f um2" \
  $datapath_area $capture_area $control_area]
puts [format "Chain bands %.2f um, middle band %.2f to %.2f um, capture to x %.2f um, control to %.2f um" \
  $chain_band $middle_bottom $middle_top $capture_east $control_east]

save_stage macros
