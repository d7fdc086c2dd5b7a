source [file join [file dirname [info script]] settings.tcl]

load_stage global
load_timing
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
# In shift the three clock pins carry one scan clock, but each still drives its own tree, so a
# chain that passes from one tree to another needs a lockup latch there.
set clock_of [dict create]
set domains {fb_clk core_clk axi_clk}
foreach clock $domains {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    error "scan flop $name has no functional clock"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop $name is already stitched"
  }
  regsub {\$.*$} [string map {\\ {}} $name] {} base
  dict set flops $base $inst
}

# SYNCHRONIZERS
# The stages of a synchronizer stay together and in order, so that no chain ends on a first
# stage, whose output would then also leave through a scan port or another domain's flop.
set units [dict create]
set taken [dict create]
dict for {base inst} $flops {
  set stages {}
  if {[regexp {^(.*)\.meta(\[\d+\])?$} $base -> prefix bit]} {
    set stages [list $base $prefix.q$bit]
  } elseif {[regexp {^(.*)\.stage\[0\]$} $base -> prefix]} {
    set stages [list $base $prefix.stage\[1\] $prefix.stage\[2\]]
  }
  if {$stages eq ""} {
    continue
  }
  set members {}
  foreach stage $stages {
    if {![dict exists $flops $stage]} {
      error "synchronizer stage $stage is missing"
    }
    lappend members [dict get $flops $stage]
    dict set taken $stage 1
  }
  dict set units $base $members
}
dict for {base inst} $flops {
  if {![dict exists $taken $base]} {
    dict set units $base [list $inst]
  }
}

# ORDER
# Within each clock the units run in strips across the die, west to east and back, so each
# chain covers a compact stretch. The clocks follow one another, so at most two chains cross
# between trees.
set sequence {}
foreach clock $domains {
  set keyed {}
  dict for {base members} $units {
    set first [lindex $members 0]
    if {[dict get $clock_of [$first getName]] ne $clock} {
      continue
    }
    lassign [$first getLocation] x y
    set strip [expr {int($y / ($scan_strip * $dbu))}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $key $members]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [list $clock [lindex $item 2]]
  }
}

# CHAINS
# Chains are cut between units when they reach their share of the flops.
set total [dict size $flops]
set chains {}
set chain {}
set count 0
foreach unit $sequence {
  lassign $unit clock members
  foreach inst $members {
    lappend chain [list $clock $inst]
  }
  incr count [llength $members]
  if {$count >= $total * ([llength $chains] + 1) / double($scan_chain_count) && [llength $chains] < $scan_chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# STITCH
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return $bterm
}

set record [open $build_dir/scan_chains.txt w]
set index 0
set lockups 0
foreach chain $chains {
  set scan_in [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]
  set net [$scan_in getNet]
  set previous ""
  set elements {}
  foreach item $chain {
    lassign $item clock inst
    if {$previous ne "" && [lindex $previous 0] ne $clock} {
      # The latch opens while the launching clock is low, so the next tree captures the
      # value that was launched on the same edge whatever the skew between the trees.
      lassign $previous last_clock last_inst
      regexp {_ASAP7_75t_([A-Z]+)$} [[$last_inst getMaster] getName] -> vt
      set latch_name "scan_lockup_${index}_$lockups"
      set latch [odb::dbInst_create $block [$db findMaster ${lockup_cell}_ASAP7_75t_$vt] $latch_name]
      lassign [$last_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      lappend elements [list lockup $latch_name $last_clock]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    lappend elements [list flop [string map {\\ {}} [$inst getName]] $clock]
    set previous $item
  }

  # Synthesis tied the scan output off. It now takes the last flop of the chain.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$driver getITerms]] <= 4} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  set flop_count [expr {[llength $chain]}]
  puts $record "chain $index scan_in\[$index\] scan_out\[$index\] flops $flop_count inverting [expr {$flop_count % 2}]"
  foreach element $elements {
    puts $record "  [join $element { }]"
  }
  incr index
}
close $record
global_connect

puts "Stitched $total flops into [llength $chains] chains with $lockups lockup latches"
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "Chain lengths: $lengths"

save_stage stitched
