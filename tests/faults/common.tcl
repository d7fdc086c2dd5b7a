set block ""

# An ECO's database keeps the cells that it did not change from repair, and the database then
# refuses to edit them. The damage is meant for them too.
proc open_layout {} {
  read_db $::env(FAULT_DB_IN)
  set ::block [ord::get_db_block]
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

proc save_layout {} {
  if {$::env(FAULT_DB_OUT) ne ""} {
    write_db $::env(FAULT_DB_OUT)
  }
  if {$::env(FAULT_DEF_OUT) ne ""} {
    write_def $::env(FAULT_DEF_OUT)
  }
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(FAULT_DB_IN)"
  }
  return $inst
}

# Flops of one chain in shift order, as the stitching record lists them
proc chain_flops {index} {
  set flops {}
  set current -1
  set source [open $::env(CHAIN_RECORD)]
  while {[gets $source line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
      set current $number
    } elseif {$current == $index && [regexp {^  flop (\S+) } $line -> name]} {
      lappend flops $name
    }
  }
  close $source
  if {[llength $flops] < 4} {
    error "chain $index has [llength $flops] flops in $::env(CHAIN_RECORD)"
  }
  return $flops
}

# A new cell between a net and one of its sink pins
proc insert_cell {name master_name sink} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [[$sink getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [$sink getNet]
  set output [odb::dbNet_create $::block ${name}_net]
  $sink disconnect
  $sink connect $output
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}
