source [file join [file dirname [file normalize [info script]]] common.tcl]

set chain_record [expr {[info exists ::env(CHAIN_RECORD)] ? $::env(CHAIN_RECORD) : "$build_dir/scan_chains.txt"}]
set work $check_work/scan_shift
file mkdir $work
open_report scan_shift_netlist

# CHAIN RECORD
set chains [dict create]
set current -1
set source [open $chain_record]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) inverting ([01])$} $line -> index in out count flag]} {
    if {$in != $index || $out != $index || [dict exists $chains $index]} {
      error "chain record: chain $index is not on scan_in\[$index\] and scan_out\[$index\] alone"
    }
    dict set chains $index [dict create count $count inverting $flag flops 0 latches 0]
    set current $index
  } elseif {$current >= 0 && [regexp {^  (flop|lockup) \S+ (core_clk|axi_clk|fb_clk)$} $line -> kind]} {
    dict update chains $current chain {
      dict incr chain [expr {$kind eq "flop" ? "flops" : "latches"}]
    }
  } else {
    error "chain record: cannot read line '$line'"
  }
}
close $source
if {[dict size $chains] != $scan_chain_count} {
  error "chain record holds [dict size $chains] chains, not $scan_chain_count"
}
set expected {}
dict for {index chain} $chains {
  if {[dict get $chain flops] != [dict get $chain count]} {
    error "chain record: chain $index lists [dict get $chain flops] flops but counts [dict get $chain count]"
  }
  lappend expected "+length$index=[dict get $chain count]" "+invert$index=[dict get $chain inverting]"
}

# NETLIST
load_libraries
read_db $database
set written $work/written.v
write_verilog $written

# The kit's simulation models exist for the RVT flavour only. LVT and SLVT cells have the
# same function, so every instance is mapped to its RVT twin.
set netlist $work/netlist.v
set input [open $written]
set output [open $netlist w]
set renamed 0
while {[gets $input line] >= 0} {
  if {[regsub {^(\s+[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)} $line {\1R\3} line]} {
    incr renamed
  }
  puts $output $line
}
close $input
close $output
file delete $written
say "Wrote $netlist from $database, $renamed instances mapped to RVT models"

# EXPECTED CHAINS
set plusargs [open $work/plusargs.txt w]
puts $plusargs [join $expected \n]
close $plusargs
say "Wrote $work/plusargs.txt for [dict size $chains] chains"
