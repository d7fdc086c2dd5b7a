source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1

# Density to which the new cells are spread among the locked ones (the core is at 60 % with
# them, macros included)
set eco_place_density 0.70
load_scenes start
load_modes
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Cells and places before the patch, to tell new, resized and moved cells apart afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]

# The database holds a bracket inside a name with a backslash before it, as the netlist reader
# stored 1.0's names. A new cell or net is named the same way, or the timer's reading of the
# parasitics would not find it.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"[" "\\[" "]" "\\]"} $name]
}

# Register clock and scan-enable pins on every net before the patch, the leaves' capacity for
# the added flops
proc register_sinks {net pin} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin
        && [regexp {^(DFF|SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set leaf_sinks [dict create CLK {} SE {}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin {CLK SE} {
    set sinks [register_sinks $net $pin]
    if {$sinks > 0} {
      dict set leaf_sinks $pin [$net getName] $sinks
    }
  }
}

set start_cells $before

remove_fillers
global_route -start_incremental

# PATCH
# eco_cones.tcl lists the new cells with their connections and the register and macro inputs
# that move to new logic. A connection names a new net, a pin of a cell that was in the database
# (whose net it joins) or a port.
# Added flops are found by the names that the netlist gives them, whatever form the database
# stores a name in.
set added_cells [dict create]
proc eco_find {name} {
  if {[dict exists $::added_cells $name]} {
    return [dict get $::added_cells $name]
  }
  return [[ord::get_db_block] findInst $name]
}

proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
      }
    }
    pin {
      set inst [eco_find $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "pin $name/$pin is not connected"
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc eco_cell {name master connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}

set released {}
set removed_cells {}
proc eco_endpoint {name pin reference} {
  set inst [eco_find $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::released $old
    dict set ::touched [$old getName] 1
  }
  $iterm connect [eco_net $reference]
}

# SCAN CHAINS
# Release 1.0's stitching record, copied beside the start database, is written again with every
# added and removed flop, for the scan check. Each chain is a header and a list of its flops and lockup latches in shift order.
set chains {}
set source [open $build_dir/start_scan_chains.txt]
while {[gets $source line] >= 0} {
  if {[regexp {^chain } $line]} {
    lappend chains [list $line {}]
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}
close $source

proc chain_position {name} {
  set index 0
  foreach chain $::chains {
    set position [lsearch -exact -index 1 [lindex $chain 1] $name]
    if {$position >= 0} {
      return [list $index $position]
    }
    incr index
  }
  return {}
}

# Each flop inverts, so a chain's inversion flips with every flop added or removed.
proc chain_count {index change} {
  set header [lindex $::chains $index 0]
  if {![regexp {^(chain .* flops )(\d+) inverting ([01])$} $header -> head count inverting]} {
    error "chain record: cannot read '$header'"
  }
  set count [expr {$count + $change}]
  set inverting [expr {$change % 2 == 0 ? $inverting : 1 - $inverting}]
  lset ::chains $index 0 "$head$count inverting $inverting"
}

# The cell that drives a scan link, through the buffers and inverter pairs that repair put on it
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc chain_flops {index} {
  regexp {flops (\d+) inverting} [lindex $::chains $index 0] -> count
  return $count
}

# The added flops are shared among the chains: none may grow past 1.0's longest chain by more
# than its even share of them.
set source [open $::env(ECO_CONES)]
set added_flops [llength [regexp -all -inline -line {^eco_register } [read $source]]]
close $source
set chain_limit [expr {[tcl::mathfunc::max {*}[lmap index [lsearch -all $chains *] {chain_flops $index}]]
  + ($added_flops + [llength $chains] - 1) / [llength $chains]}]
puts "eco: $added_flops flops to add, no chain longer than $chain_limit flops"

# Flops of a clock in chains below the limit, nearest a place first
proc open_chain_flops {clock x y} {
  set found {}
  set index 0
  foreach chain $::chains {
    if {[chain_flops $index] < $::chain_limit} {
      foreach item [lindex $chain 1] {
        if {[lindex $item 0] eq "flop" && [lindex $item 2] eq $clock} {
          lassign [[eco_find [lindex $item 1]] getLocation] item_x item_y
          lappend found [list [expr {abs($item_x - $x) + abs($item_y - $y)}] [lindex $item 1]]
        }
      }
    }
    incr index
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# An added flop is the scan twin of the synthesized one. It takes the clock leaf and scan enable
# of the first candidate whose chain successor is a flop of the same clock and whose chain is
# below the limit, and is stitched between the two. Where every candidate's chain is full, the
# nearest flop of the same clock in a chain below the limit serves.
proc eco_register {name master candidates} {
  set block [ord::get_db_block]
  foreach {flop scan} $::scan_twins {
    set master [string map [list $flop $scan] $master]
  }
  set clock ""
  foreach candidate $candidates {
    set place [chain_position $candidate]
    if {$place ne ""} {
      set clock [lindex [lindex $::chains [lindex $place 0] 1 [lindex $place 1]] 2]
      lassign [[eco_find $candidate] getLocation] x y
      break
    }
  }
  if {$clock eq ""} {
    error "no candidate for $name lies in a scan chain: $candidates"
  }
  foreach round {candidates nearest} {
    if {$round eq "nearest"} {
      set candidates [open_chain_flops $clock $x $y]
    }
    foreach candidate $candidates {
      set place [chain_position $candidate]
      if {$place eq ""} {
        continue
      }
      lassign $place index position
      if {[chain_flops $index] >= $::chain_limit} {
        continue
      }
      set items [lindex $::chains $index 1]
      set next [lindex $items [expr {$position + 1}]]
      if {[lindex $next 0] ne "flop" || [lindex $next 2] ne $clock} {
        continue
      }
      set anchor [eco_find $candidate]
      set successor [[eco_find [lindex $next 1]] findITerm SI]
      if {[scan_source [$successor getNet]] ne $anchor} {
        error "chain record: [lindex $next 1] does not follow $candidate in the layout"
      }
      set link [$successor getNet]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
      dict set ::added_cells $name $inst
      [$inst findITerm CLK] connect [[$anchor findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
      [$inst findITerm SI] connect $link
      set output [odb::dbNet_create $block "eco_register_[incr ::added_registers]"]
      [$inst findITerm QN] connect $output
      $successor disconnect
      $successor connect $output
      $inst setLocation {*}[$anchor getLocation]
      $inst setPlacementStatus PLACED
      foreach net [list [[$anchor findITerm CLK] getNet] $link $output] {
        dict set ::touched [$net getName] 1
      }
      lset ::chains $index 1 [linsert $items [expr {$position + 1}] "  flop $name $clock"]
      chain_count $index 1
      return
    }
  }
  error "no flop of the clock of $name in a chain below $::chain_limit flops is followed by one of the same clock"
}
set added_registers 0

# A removed flop's successor in its chain takes the flop's own scan input.
set removed_outputs {}
proc eco_remove_register {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set place [chain_position $name]
  if {$place eq ""} {
    error "$name is in no scan chain"
  }
  lassign $place index position
  set items [lindex $::chains $index 1]
  set next [lindex $items [expr {$position + 1}]]
  switch [lindex $next 0] {
    flop {
      set successor [[eco_find [lindex $next 1]] findITerm SI]
    }
    lockup {
      set successor [[eco_find [lindex $next 1]] findITerm D]
    }
    default {
      error "$name ends its chain, which this patch does not handle"
    }
  }
  if {[scan_source [$successor getNet]] ne $inst} {
    error "chain record: [lindex $next 1] does not follow $name in the layout"
  }
  set link [[$inst findITerm SI] getNet]
  lappend ::released [$successor getNet]
  $successor disconnect
  $successor connect $link
  dict set ::touched [$link getName] 1
  set data [[$inst findITerm D] getNet]
  lappend ::released $data
  dict set ::touched [$data getName] 1
  set output [[$inst findITerm QN] getNet]
  lappend ::removed_outputs [$output getName]
  foreach pin {CLK SE} {
    dict set ::touched [[[$inst findITerm $pin] getNet] getName] 1
  }
  dict set ::touched [$output getName] 1
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
  lset ::chains $index 1 [lreplace $items $position $position]
  chain_count $index -1
}

source $::env(ECO_CONES)

set record [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  puts $record [lindex $chain 0]
  foreach item [lindex $chain 1] {
    puts $record $item
  }
}
close $record
puts "eco: $added_registers flops added to the scan chains"

# DEAD LOGIC
# Logic that no longer reaches a register, macro or port is removed, back from the inputs that
# were moved. Registers, macros and the clock tree are never removed.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set queue [lmap net $released {$net getName}]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|ICG|DLL|fake|TAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set dead 1
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$pin isOutputSignal]} {
        lappend outputs [$pin_net getName]
        if {[has_loads $pin_net]} {
          set dead 0
        }
      } elseif {[$pin isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$dead} {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
      foreach name $inputs {
        dict set touched $name 1
      }
      lappend queue {*}$inputs {*}$outputs
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: removed $removed cells that no longer reach a register, macro or port"

# Nothing may still read a removed flop.
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[has_loads $net]} {
    error "the removed flop's output $name still has loads"
  }
  odb::dbNet_destroy $net
}

# OUTPUT HOLD
# Release 1.2 sizes the outputs' delay cells here. An ECO that adds thousands of flops hangs
# them on their neighbours' clock leaves until the leaves are shared out below, which moves the
# clock of the outputs' reference register by tens of picoseconds, so it sizes them once the
# leaves stand (ECO_OUTPUT_HOLD_AFTER_LEAVES).
set outputs_after_leaves [info exists ::env(ECO_OUTPUT_HOLD_AFTER_LEAVES)]
if {!$outputs_after_leaves} {
  source [file join [file dirname [info script]] eco_outputs.tcl]
}

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to, taken a few times
# over so that chains of new cells spread between their ends. Only the new cells are legalized.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$cell getLocation] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# SPREADING
# The centroids pack the new logic into the nearest gaps, which the router could not wire (run
# 014). The new cells alone are placed globally from there, with every cell that was there
# before locked in place, to a density that the free room around the changed units allows.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -timing_driven -density $eco_place_density
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN-ENABLE LEAVES
# An added flop took the clock and scan-enable nets of its neighbour in the scan chain, which
# hangs a whole new register on one leaf. Each added flop now goes to the nearest leaf buffer
# under the same gate or port that still has fewer sinks than in release 1.0, within the reach
# of a leaf's own cluster, so that the leaves of removed flops take the new ones nearby. Past
# that reach it goes to the nearest leaf with fewer sinks than the largest leaf of the start
# tree. A far leaf would skew the flop against its neighbours and cost hold buffers, so a leaf
# loaded past the start tree's largest leaf of its own buffer size takes the smallest buffer
# whose largest leaf had as many sinks, since a small buffer loaded like the largest leaf breaks
# the clock slew limit. Leaves that drive a macro are left alone.
set leaf_reach [expr {10 * [$block getDbUnitsPerMicron]}]

proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc rehang {pin} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set count [dict create]
  set largest [dict create]
  dict for {name sinks} [dict get $::leaf_sinks $pin] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$macro} {
      set master [[[$driver getInst] getMaster] getName]
      dict set leaves $name [list [buffer_root $net] [[$driver getInst] getLocation] $sinks $master]
      dict set count $name [register_sinks $net $pin]
      if {![dict exists $largest $master] || [dict get $largest $master] < $sinks} {
        dict set largest $master $sinks
      }
    }
  }

  set moved 0
  set kept 0
  dict for {name inst} $::added_cells {
    set iterm [$inst findITerm $pin]
    set root [buffer_root [$iterm getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach limit {own largest} {
      dict for {leaf entry} $leaves {
        lassign $entry leaf_root location capacity master
        if {$leaf_root ne $root} {
          continue
        }
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$limit eq "own" && $distance > $::leaf_reach} {
          continue
        }
        if {$limit eq "largest"} {
          set capacity [tcl::mathfunc::max {*}[dict values $largest]]
        }
        if {[dict get $count $leaf] < $capacity && $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      incr kept
      continue
    }
    set old [$iterm getNet]
    if {[dict exists $count [$old getName]]} {
      dict incr count [$old getName] -1
    }
    dict incr count $best
    if {[$old getName] ne $best} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set ::touched [$old getName] 1
      dict set ::touched $best 1
      incr moved
    }
  }
  puts "eco: $moved added flops moved to the nearest $pin leaf with room, $kept kept on their neighbour's"

  # LEAVES LOADED PAST THEIR SIZE
  set sizes [lsort -stride 2 -index 1 -integer $largest]
  set resized 0
  dict for {name entry} $leaves {
    set master [lindex $entry 3]
    set sinks [dict get $count $name]
    if {$sinks <= [dict get $largest $master]} {
      continue
    }
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    foreach {size most} $sizes {
      if {$most >= $sinks} {
        $driver swapMaster [[ord::get_db] findMaster $size]
        dict set ::touched $name 1
        dict set ::touched [[[$driver findITerm A] getNet] getName] 1
        incr resized
        puts "eco: $pin leaf $name with $sinks sinks from $master to $size"
        break
      }
    }
  }
  puts "eco: resized $resized $pin leaf buffers loaded past their size"

  # A leaf buffer whose flops were all removed drives nothing now and goes.
  set idle 0
  dict for {name entry} $leaves {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[$net getFirstOutput] getInst]
      dict set ::touched [[[$driver findITerm A] getNet] getName] 1
      dict unset ::touched $name
      lappend ::removed_cells [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr idle
    }
  }
  puts "eco: removed $idle $pin leaf buffers left without sinks"
}
rehang CLK
rehang SE

if {$outputs_after_leaves} {
  source [file join [file dirname [info script]] eco_outputs.tcl]
}

# LEGALIZING AND ROUTING
# Cells that were there before, at the same place and size, stay locked while the new, resized
# and moved ones are legalized. Every net with a pin on one of those, or named in touched, is
# routed again.
proc route_changes {before stage} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $stage routes $rerouted nets again"
  global_route -end_incremental -congestion_report_file $::reports/${stage}_congestion.rpt

  detailed_route -output_drc $::reports/${stage}_drc.rpt -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer $::route_top_layer -verbose 1
  set markers [mend_route_markers]

  # Where new cells crowd a region, the router stops with markers left. Another run starts
  # from its wires and usually clears them.
  set round 1
  while {$markers > 0 && $round < 3} {
    incr round
    puts "eco: $stage detailed routing again, $markers markers left"
    detailed_route -output_drc $::reports/${stage}_drc.rpt -bottom_routing_layer $::route_bottom_layer \
      -top_routing_layer $::route_top_layer -verbose 1
    set markers [mend_route_markers]
  }
  check_routed_nets
  if {$markers > 0} {
    error "$markers router violations remain, listed in $::reports/${stage}_drc.rpt"
  }
  set ::touched [dict create]
}

puts "eco: added [llength $new_cells] cells"
set patched_nets [dict keys $touched]
route_changes $before eco_patch

# SLEW AND SETUP ON EXTRACTED WIRES
# The new nets come with synthesis's fanout, which the layout's repair has not yet buffered.
# The router's extraction reads about 10 % more capacitance than sign-off's, so repairing to no
# negative slack on it leaves a margin at sign-off. Hold is repaired by the stage that follows,
# as in release 1.0.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_timing_summary $reports/eco_patch_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_patch_setup_paths.txt

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Repair may add cells on the nets that the patch changed, resize the patch's own cells, the
# registers of the changed units and the logic cells of release 1.0 that drive a net that new
# cells read, which now carry their loads.
# No other cell of release 1.0 changes, and the clock tree not at all. The other cells stay
# marked in the database, so that the hold repair after routing keeps to the same rule.
set changed_nets [dict create]
set new_loads [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] 1
        if {[$iterm isInputSignal]} {
          dict set new_loads [$net getName] 1
        }
      }
    }
  }
}
foreach name $patched_nets {
  dict set changed_nets $name 1
}
set names {}
set resizable 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    continue
  }
  set drives_new 0
  foreach unit $::env(ECO_UNITS) {
    if {[string first "$unit." [$inst getName]] == 0 && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set drives_new 1
    }
  }
  if {![regexp {^(DFF|SDF|ICG|DLL|fake|TAP|FILL)} [[$inst getMaster] getName]]
      && ![string match clk* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $new_loads [$net getName]]
          && ![string match clknet* [$net getName]]} {
        set drives_new 1
      }
    }
  }
  if {$drives_new} {
    incr resizable
  } else {
    lappend names [$inst getName]
  }
}
set frozen_cells [get_cells $names]
puts "eco: [llength $frozen_cells] cells of the start kept from repair, $resizable registers of the units and drivers of new loads may be resized"
set_dont_touch $frozen_cells

# Repair legalizes the cells that it sizes up, and doing so it pushed frozen neighbours aside
# (run 044: two start cells of the lag-fit ECO, by one and four sites). The frozen cells are
# therefore locked in place until repair is done.
set frozen_names [dict create]
foreach name $names {
  dict set frozen_names $name 1
}
set frozen_locked {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_locked $inst
  }
}

# Case analysis holds scan_en in both modes, so the timer gives its nets no slew, and repair
# would leave the scan-enable leaves that the added flops joined as they are. It is lifted
# for the repair.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal -skip_last_gasp
foreach inst $frozen_locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $frozen_locked] frozen cells locked in place for repair"

# OUTPUT HOLD ON THE PATCHED TREE
# The output delays count from the register nearest the mean clock arrival, which the
# constraints picked on the start database. Added flops on their own leaves move that mean, and
# sign-off picks its register on the patched database. In run 044 the sizing above saw
# dac0_i[11] of the lag-fit ECO at 15.35 ps against the start's register; against a register
# picked on the patched tree the database at this point gives 10.8 ps, and the port-margin
# check gave 9.2 ps on sign-off's extraction. The outputs are therefore timed again here, on
# the patch's extracted wires with the constraints read again behind them, and a bit that is
# still short of the aim takes delay cells, which are placed and routed below with the repair's.
set output_pass routed
source [file join [file dirname [info script]] eco_outputs.tcl]

# Repair cells are named for the ECO, those on a net that the patch changed apart from any other.
set repairs 0
set strays 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [string match eco_out_hold_* [$inst getName]]} {
    continue
  }
  set on_changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $changed_nets [$net getName]]} {
      set on_changed 1
    }
  }
  if {$on_changed} {
    $inst rename "eco_repair_[incr repairs]"
  } else {
    $inst rename "eco_repair_outside_[incr strays]"
  }
}
puts "eco: repair added $repairs cells on changed nets and $strays elsewhere"
route_changes $before eco_setup
save_stage routed

# RECORDS
# The cells that the ECO removed and the nets that it changed, for the frozen exceptions
set record [open $build_dir/eco_removed.txt w]
puts $record [join [lsort $removed_cells] \n]
close $record
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set record [open $build_dir/eco_changed_nets.txt w]
puts $record [join [lsort [dict keys $changed_nets]] \n]
close $record

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_timing_summary $reports/eco_timing.txt
