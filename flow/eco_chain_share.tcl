# SCAN CHAIN SHARE BY CLOCK
# flow/eco_patch.tcl sources this file as its patch (ECO_CONES) where the patch itself is
# ECO_PATCH_CONES. eco_patch.tcl lets every chain grow by an even share of the added flops, which
# leaves too little room where some chains hold no flop of their clock: three of the grade's
# sixteen chains hold axi_clk flops alone, so added core_clk flops find room in thirteen. Here
# the added flops of each clock are shared among the chains that hold two flops of that clock in
# a row, and no chain may grow past the longest by more than the largest such share.
set patch_file $::env(ECO_PATCH_CONES)
set source [open $patch_file]
set patch_lines [split [read $source] \n]
close $source

# Each added flop takes the clock of its first candidate that lies in a chain.
set added_by_clock [dict create]
foreach line $patch_lines {
  if {![regexp {^eco_register } $line]} {
    continue
  }
  set clock ""
  foreach candidate [lindex $line 3] {
    set place [chain_position $candidate]
    if {$place ne ""} {
      set clock [lindex $chains [lindex $place 0] 1 [lindex $place 1] 2]
      break
    }
  }
  if {$clock eq ""} {
    error "no candidate for [lindex $line 1] lies in a scan chain"
  }
  dict incr added_by_clock $clock
}

set longest [tcl::mathfunc::max {*}[lmap index [lsearch -all $chains *] {chain_flops $index}]]
set chain_limit $longest
dict for {clock count} $added_by_clock {
  set open_chains 0
  foreach chain $chains {
    set items [lindex $chain 1]
    foreach item [lrange $items 0 end-1] next [lrange $items 1 end] {
      if {[lindex $item 0] eq "flop" && [lindex $next 0] eq "flop"
          && [lindex $item 2] eq $clock && [lindex $next 2] eq $clock} {
        incr open_chains
        break
      }
    }
  }
  if {$open_chains == 0} {
    error "no chain holds two $clock flops in a row"
  }
  set share [expr {($count + $open_chains - 1) / $open_chains}]
  set chain_limit [expr {max($chain_limit, $longest + $share)}]
  puts "eco: $count $clock flops to add, shared among $open_chains chains"
}
puts "eco: no chain longer than $chain_limit flops"

# A removed flop that ends its chain hands the scan output's buffers to the flop or lockup latch
# ahead of it, whose output is the removed flop's scan input. Every other removal is
# eco_patch.tcl's own.
rename eco_remove_register eco_remove_inner_register
proc reaches_port {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]
        && [reaches_port [[[$load getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc eco_remove_register {name} {
  set place [chain_position $name]
  if {$place ne ""} {
    lassign $place index position
    if {$position == [llength [lindex $::chains $index 1]] - 1} {
      set inst [eco_find $name]
      set output [[$inst findITerm QN] getNet]
      set link [[$inst findITerm SI] getNet]
      set moved 0
      foreach load [$output getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[$load isOutputSignal] || ![regexp {^BUF} $master]} {
          continue
        }
        if {![reaches_port [[[$load getInst] findITerm Y] getNet]]} {
          continue
        }
        $load disconnect
        $load connect $link
        dict set ::touched [$link getName] 1
        incr moved
      }
      if {$moved != 1} {
        error "$name ends its chain, and $moved port buffers read it"
      }
      set items [lindex $::chains $index 1]
      lset ::chains $index 1 [lreplace $items $position $position]
      chain_count $index -1
      set data [[$inst findITerm D] getNet]
      lappend ::released $data
      dict set ::touched [$data getName] 1
      lappend ::released $output
      lappend ::removed_outputs [$output getName]
      foreach pin {CLK SE SI} {
        dict set ::touched [[[$inst findITerm $pin] getNet] getName] 1
      }
      dict set ::touched [$output getName] 1
      lappend ::removed_cells $name
      odb::dbInst_destroy $inst
      return
    }
  }
  eco_remove_inner_register $name
}

source $patch_file
