source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/placed.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/scan.def"}]
set chain_record [expr {[info exists ::env(CHAIN_RECORD)] ? $::env(CHAIN_RECORD) : "$build_dir/scan_chains.txt"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc check {name passed detail} {
  puts [format "%-4s %-24s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / $::dbu}
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $aspect_ratio) <= 0.05}] \
  [format "core %.2f x %.2f um, %.3f against %.2f +- 0.05" $core_width $core_height $aspect $aspect_ratio]

# The starting utilization is that of the floorplan after the scan swap, before placement
# adds buffers. It counts standard cells other than taps, and macros, over the core.
set area 0.0
set in_components 0
set source [open $floorplan_def]
while {[gets $source line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $source
set utilization [expr {$area / ($core_width * $core_height)}]
check utilization [expr {abs($utilization - $start_utilization) <= 0.02}] \
  [format "%.1f %% at the floorplan against %.0f %% +- 2" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check "macro count" [expr {[llength $macros] == 6}] "[llength $macros] SRAM macros"

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set grid [expr {int(round([[$db getTech] getManufacturingGrid]))}]
set channel_depth [expr {int(12.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign [$inst getLocation] x y
  set legal [expr {[inside $box $core_box] && $x % $grid == 0 && $y % $grid == 0 && [$inst isFixed]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of $other]]} {
      set legal 0
    }
  }
  check "macro legal" $legal "$name inside the core, on the manufacturing grid, fixed, overlapping nothing"

  # The signal pins decide which edge faces the logic. A 12 um channel in front of it must
  # lie in the core, hold rows and meet no other macro.
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
  }
  lassign $box x0 y0 x1 y1
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set side [expr {$mean - $x0 < $x1 - $mean ? "west" : "east"}]
  set orient [$inst getOrient]
  check "macro orientation" [expr {$orient in {R0 MY}}] "$name $orient, pins on its $side edge"
  if {$side eq "west"} {
    set channel [list [expr {$x0 - $channel_depth}] $y0 $x0 $y1]
  } else {
    set channel [list $x1 $y0 [expr {$x1 + $channel_depth}] $y1]
  }
  set clear [inside $channel $core_box]
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [box_of $other]]} {
      set clear 0
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $channel [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
      incr rows
    }
  }
  check "pin channel" [expr {$clear && $rows > 0}] "$name $side edge faces 12 um of free core with $rows rows"
}

# Rows stop a halo short of every macro, so no standard cell may lie closer.
set halo [expr {int(round($macro_halo * $dbu)) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of $inst]
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      incr intruders
    }
  }
}
check "macro halo" [expr {$intruders == 0}] "$intruders standard cells within $macro_halo um of a macro"

# PINS
set middle_bottom 1e12
set middle_top -1e12
set fifo_span [dict create]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set middle_bottom [expr {min($middle_bottom, $y0)}]
  set middle_top [expr {max($middle_top, $y1)}]
  if {[regexp {^u_chain([01])\.(?:.*\.)?u_fb_ram\.u_macro$} [$inst getName] -> chain]} {
    dict set fifo_span $chain [list $x0 $x1]
  }
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc expected_place {name} {
  if {[regexp {^(dfe|dac|env|fb)([01])_} $name -> interface chain]} {
    set band [expr {$chain == 0 ? "north" : "south"}]
    switch $interface {
      dfe {return [list west $band $chain]}
      fb {return [list south fifo $chain]}
      default {return [list east $band $chain]}
    }
  }
  list north any {}
}

set misplaced {}
set layers {}
set clock_offset 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  dict set layers [[$box getTechLayer] getName] 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  lassign [expected_place $name] want_edge want_band chain
  set good [expr {$edge eq $want_edge}]
  if {$want_band eq "north" && $y < $middle_top} {
    set good 0
  }
  if {$want_band eq "south" && $y > $middle_bottom} {
    set good 0
  }
  if {$want_band eq "fifo"} {
    lassign [dict get $fifo_span $chain] x0 x1
    set reach [expr {20.0 * $dbu}]
    if {$x < $x0 - $reach || $x > $x1 + $reach} {
      set good 0
    }
  }
  if {$name in {core_clk axi_clk fb_clk}} {
    set clock_offset [expr {max($clock_offset, abs($x - $die_centre))}]
  }
  if {!$good} {
    lappend misplaced "$name ($edge)"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge or band [lrange $misplaced 0 5]"
check "clock pins" [expr {$clock_offset <= 5.0 * $dbu}] \
  [format "within %.2f um of the north edge's centre" [microns $clock_offset]]
check "pin layers" [expr {[lsort [dict keys $layers]] eq [lsort [list $pin_layer_horizontal $pin_layer_vertical]]}] \
  "pins on [lsort [dict keys $layers]]"

# ROUTING LAYERS
proc layer_number {name} {
  string range $name 1 end
}
lassign [split $signal_layers -] low high
lassign [split $clock_layers -] clock_low clock_high
check "signal layers" [expr {[layer_number $high] <= 7 && [layer_number $clock_high] <= 7}] \
  "signals $signal_layers, clocks $clock_layers"
set grid_found [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_found $net_name [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set found [lsort [dict keys [dict get $grid_found $net_name]]]
  set top_layers [lsearch -all -inline -regexp $found {^M[89]$}]
  check "grid layers" [expr {$top_layers eq $grid_layers && [lsearch -regexp $found {^M(1[0-9]|Pad)}] < 0}] \
    "$net_name on $found"
}

# SCAN CHAINS
# Clocks and the scan enable are traced back through buffers, inverters and clock gates.
proc source_of {net} {
  global traced
  if {[info exists traced($net)]} {
    return $traced($net)
  }
  set result ""
  foreach bterm [$net getBTerms] {
    set result [$bterm getName]
  }
  if {$result eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set inputs [[$input getMTerm] getName] [$input getNet]
        }
      }
      if {[dict exists $inputs CLK]} {
        set result [source_of [dict get $inputs CLK]]
      } elseif {[dict size $inputs] == 1} {
        set result [source_of [lindex [dict values $inputs] 0]]
      }
    }
  }
  set traced($net) $result
}

set scan_flops [dict create]
set stray_enable 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr stray_enable
    }
  }
}
check "scan enable" [expr {$stray_enable == 0}] "$stray_enable of [dict size $scan_flops] scan flops not on scan_en"

# Repairs may have put buffers on the shift path, so the next element is searched through
# any buffers and inverters on the net.
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc next_element {net} {
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found [list inst $inst $inversions]
      } elseif {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [string match *INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set inverting {}
set broken {}
set domain_faults {}
set end_faults {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken $index
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set clock ""
  set after_latch 0
  set last ""
  set ending ""
  while {1} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      break
    }
    lassign [lindex $found 0] kind element steps
    incr inversions $steps
    if {$kind eq "port"} {
      set ending $element
      break
    }
    set master [[$element getMaster] getName]
    set element_clock [source_of [[$element findITerm CLK] getNet]]
    if {[string match DLL* $master]} {
      set after_latch 1
      set net [[$element findITerm Q] getNet]
      continue
    }
    if {$clock ne "" && $element_clock ne $clock && !$after_latch} {
      lappend domain_faults [$element getName]
    }
    set clock $element_clock
    set after_latch 0
    dict incr scan_flops [$element getName]
    incr length
    incr inversions
    set last [$element getName]
    set net [[$element findITerm QN] getNet]
    if {$net eq "NULL" || $length > [dict size $scan_flops]} {
      break
    }
  }
  if {$ending ne "scan_out\[$index\]"} {
    lappend broken $index
  }
  if {[regexp {\.(meta(\\?\[\d+\\?\])?|stage\\?\[0\\?\])\$} $last]} {
    lappend end_faults $last
  }
  lappend lengths $length
  lappend inverting [expr {$inversions % 2}]
}
set unchained 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr unchained
  }
}
check "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chain_count}] \
  "[llength $lengths] chains from scan_in to scan_out, broken: [expr {[llength $broken] ? $broken : "none"}]"
set longest [tcl::mathfunc::max {*}$lengths 0]
set shortest [tcl::mathfunc::min {*}$lengths $longest]
check "chain balance" [expr {$unchained == 0 && $longest - $shortest <= 0.05 * $longest}] \
  "lengths $shortest to $longest, $unchained scan flops on no chain or on several"
check "chain clocks" [expr {[llength $domain_faults] == 0}] \
  "[llength $domain_faults] changes of clock without a lockup latch [lrange $domain_faults 0 2]"
check "chain ends" [expr {[llength $end_faults] == 0}] \
  "[llength $end_faults] chains end on a synchronizer's first stage [lrange $end_faults 0 2]"

set recorded {}
if {[file exists $chain_record]} {
  set source [open $chain_record]
  while {[gets $source line] >= 0} {
    if {[regexp {^chain \d+ \S+ \S+ flops (\d+) inverting ([01])} $line -> count flag]} {
      lappend recorded $count $flag
    }
  }
  close $source
}
set placed {}
foreach length $lengths flag $inverting {
  lappend placed $length $flag
}
check "chain record" [expr {$recorded eq $placed}] \
  "[expr {[llength $recorded] / 2}] chains in $chain_record, lengths and inversion as traced"

puts "$failures checks failed"
exit [expr {$failures > 0}]
