source [file join [file dirname [info script]] settings.tcl]

load_scenes placed
load_modes
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the
# registers that feed them. With macro_clock_sinks at leaf_copy their clock pins leave the clock
# nets here and join the register tree at its nearest leaf once it is built. With tree they stay
# on the nets and the builder balances them with the registers.
set macro_clock_pins {}
if {$macro_clock_sinks eq "leaf_copy"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        lappend macro_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
  puts "Took [expr {[llength $macro_clock_pins] / 2}] macro clock pins off the tree"
} elseif {$macro_clock_sinks ne "tree"} {
  error "macro_clock_sinks is $macro_clock_sinks, not leaf_copy or tree"
}

# TREES
# The tree builder spends its skew bound on timing unless the bound is given. The net rule
# comes after the tree, since timing repair can stop on a rule that the builder set.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none

# SRAMS ON THE LEAVES
# Each macro clock pin gets a leaf buffer of its own, a copy of the nearest leaf driver of its
# clock that shares that driver's input, so that it is clocked with the registers and loads
# no register leaf with a long wire.
if {$macro_clock_sinks eq "leaf_copy"} {
  proc tree_leaf_drivers {root} {
    set drivers {}
    set front [list $root]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
          if {$cell eq "" || ![get_property $cell is_buffer]} {
            continue
          }
          set output [[$inst getFirstOutput] getNet]
          lappend next $output
          foreach load [$output getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
              lappend drivers $inst
              break
            }
          }
        }
      }
      set front $next
    }
    return [lsort -unique $drivers]
  }

  set dbu [$block getDbUnitsPerMicron]
  set leaf_drivers [dict create]
  foreach {iterm root_name} $macro_clock_pins {
    if {![dict exists $leaf_drivers $root_name]} {
      dict set leaf_drivers $root_name [tree_leaf_drivers [$block findNet $root_name]]
    }
  }
  set index 0
  foreach {iterm root_name} $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach driver [dict get $leaf_drivers $root_name] {
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $root_name reaches [[$iterm getInst] getName]"
    }
    foreach input [$best getITerms] {
      if {[$input isInputSignal]} {
        set input_net [$input getNet]
      }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_${index}_$root_name"]
    set output_net [odb::dbNet_create $block "clknet_macro_${index}_$root_name"]
    $output_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $input_net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output_net
      }
    }
    $iterm connect $output_net
    $buffer setLocation [expr {int($x) + 2 * $dbu}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on a copy of %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }
  global_connect
  detailed_placement
}

# ONE INSERTION TARGET
# In shift the three trees carry one clock, so each tree is brought to the mean latency of the
# latest one at SS. Buffers go between the clock pin and the root of an early tree, which
# delays every branch of it alike.
set_propagated_clock [all_clocks]

proc mean_latency {clock} {
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

set clocks {core_clk axi_clk fb_clk}
set target 0.0
foreach clock $clocks {
  set latency($clock) [mean_latency $clock]
  set target [expr {max($target, $latency($clock))}]
}
foreach clock $clocks {
  set step 0.0
  set added 0
  while {$target - $latency($clock) > max($clock_insertion_tolerance, $step / 2) && $added < 12} {
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets $clock] \
      -buffer_name clkdelay_$clock -net_name clknet_delay_$clock]
    incr added
    detailed_placement
    set before $latency($clock)
    set latency($clock) [mean_latency $clock]
    set step [expr {$latency($clock) - $before}]
  }
  puts [format "%s: %d delay buffers at the root, mean latency %.1f ps against %.1f ps" \
    $clock $added $latency($clock) $target]
}

# CLOCK NET RULE
create_ndr -name clock_double -width "$clock_ndr_layers *2" -spacing "$clock_ndr_layers *2"
assign_ndr -ndr clock_double -all_clocks
report_cts -out_file $reports/cts_tree.txt

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean clock arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD REPAIR
# Hold cells are freed for this step alone. The margin covers the difference between the
# estimate and extracted wires.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

save_stage cts

# REPORTS
estimate_parasitics -placement
report_clocks $reports/cts_clocks.txt
report_timing_summary $reports/cts_timing.txt
report_hold_cells $reports/cts_hold_cells.txt
file delete $reports/cts_skew.txt
foreach scene [get_scenes] {
  report_clock_skew -scenes [get_name $scene] >> $reports/cts_skew.txt
}
