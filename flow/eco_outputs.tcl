# OUTPUT HOLD AS THE TOP READS IT
# The DAC and envelope outputs count their port delays from a reference register inside the
# block, and the timer credits the clock path that this register shares with the launching one.
# A top gets no such credit, so hold repair, which counts it, can leave an output below its aim
# as the top reads it. Each output bit that falls short of the aim at FF without the credit gets
# delay cells ahead of its port buffer, which keeps driving the pin.
set output_ports {dac0_* dac1_* env0_* env1_*}
set output_hold_scenes {ff shift_ff}
set output_setup_scenes {ss shift_ss}
set output_cells $hold_cells       ;# shortest delay first
set output_chain_limit 4           ;# cells on one port

# Aimed at as hold repair aims before routing, so that the routed figure keeps the 10 ps of
# the routed hold margin after the patch has placed and wired the new cells.
set output_hold_aim $hold_margin

# PARASITICS AND REFERENCE
# The patch sizes the cells twice (flow/eco_patch.tcl). Before its routing (output_pass start)
# the wires of these paths are those of the start database, which sign-off extracted beside it,
# the patch's new and moved nets have none yet and are timed on their pins alone, and the port
# delays count from the start's reference register. After its routing and repair (output_pass
# routed) the wires are the patch's own extracted ones, already loaded, and the constraints are
# read again behind them, so that the port delays count from the register nearest the mean
# clock arrival of the patched tree, as sign-off picks it on its extracted wires. Only the
# delay cells of that pass are timed on their pins alone.
if {![info exists output_pass]} {
  set output_pass start
}
if {$output_pass eq "start"} {
  set start_spef $build_dir/start.spef
  if {![file exists $start_spef]} {
    error "$start_spef does not exist: the output hold cells are sized on the start database's parasitics"
  }
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $start_spef
  }
  set output_report_file $build_dir/reports/eco_outputs.txt
} elseif {$output_pass eq "routed"} {
  read_constraints
  set output_report_file $build_dir/reports/eco_outputs_routed.txt
} else {
  error "unknown output pass '$output_pass'"
}
set crpr_before $sta_crpr_enabled
set sta_crpr_enabled 0

proc output_slack {port scenes delay} {
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -to $port -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# DELAY CELLS
# Each cell is tried from the shortest to the longest, and another goes in ahead of it where
# the longest is not enough. A cell that would break the setup budget at SS is not taken.
set output_report {}
set output_added {}
foreach port [get_ports $output_ports] {
  set name [get_full_name $port]
  set hold [output_slack $port $output_hold_scenes min]
  if {$hold eq "" || $hold >= $output_hold_aim} {
    continue
  }
  set start_hold $hold
  set start_setup [output_slack $port $output_setup_scenes max]

  set driver [[[[ord::get_db_block] findBTerm $name] getNet] getFirstOutput]
  set buffer [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  if {$buffer eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "$name has no port buffer to put delay cells ahead of"
  }
  set load [get_pins $buffer/A]
  set label eco_out_hold_[string trim [regsub -all {\W+} $name _] _]_

  # In the routed pass the port buffer is among the frozen start cells, which insert_buffer
  # refuses to put a cell ahead of. The buffer itself stays as it is, and frozen again after.
  set frozen_buffer [[$driver getInst] isDoNotTouch]
  if {$frozen_buffer} {
    unset_dont_touch [get_cells $buffer]
  }
  set chain {}
  set setup_met 1
  while {$hold < $output_hold_aim && $setup_met && [llength $chain] < $output_chain_limit} {
    set cell [insert_buffer -buffer_cell [lindex $output_cells 0] -load_pins $load \
      -buffer_name $label -net_name $label]
    set cell_name [get_full_name $cell]
    set taken ""
    foreach master $output_cells {
      replace_cell $cell $master
      if {[output_slack $port $output_setup_scenes max] < $setup_margin} {
        set setup_met 0
        break
      }
      set taken $master
      set hold [output_slack $port $output_hold_scenes min]
      if {$hold >= $output_hold_aim} {
        break
      }
    }
    if {$taken eq ""} {
      remove_buffers [get_cells $cell_name]
      break
    }
    replace_cell $cell $taken
    lappend chain [list $cell_name $taken]
    set load [get_pins $cell_name/A]
  }
  if {$frozen_buffer} {
    set_dont_touch [get_cells $buffer]
  }
  set hold [output_slack $port $output_hold_scenes min]
  set setup [output_slack $port $output_setup_scenes max]
  lappend output_report [list $name $start_hold $hold $start_setup $setup $chain]
  lappend output_added {*}[lmap entry $chain {lindex $entry 0}]
}

# The cells stay where insert_buffer put them, beside the port buffer, neither legal nor locked,
# so that the patch places and wires them with its own new cells. They are kept from repair,
# which would otherwise take them out again as buffers put in by hand.
foreach cell $output_added {
  set_dont_touch [get_cells $cell]
}
set sta_crpr_enabled $crpr_before

# REPORT
file mkdir $build_dir/reports
set out [open $output_report_file w]
puts $out [format "%-16s %10s %10s %10s %10s  %s" port hold_ff hold_ff_new setup_ss setup_ss_new cells]
foreach row $output_report {
  lassign $row name start_hold hold start_setup setup chain
  puts $out [format "%-16s %10.1f %10.1f %10.1f %10.1f  %s" $name $start_hold $hold $start_setup $setup \
    [join [lmap entry $chain {join $entry " "}] ", "]]
}
close $out
foreach row $output_report {
  lassign $row name start_hold hold
  if {$hold < $output_hold_aim} {
    set kept [format %.1f $hold]
    puts "eco: $name keeps $kept ps of hold at FF without the clock path credit, short of $output_hold_aim ps.\
      The top's clock at its far device may arrive at most $kept ps after the block's mean clock arrival."
  }
}
puts "eco: $output_pass pass: [llength $output_added] delay cells on [llength $output_report] outputs below $output_hold_aim ps of hold at FF"
