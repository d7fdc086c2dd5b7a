source [file join [file dirname [file normalize [info script]]] common.tcl]

# The scan input of the middle flop of chain 5 is left open.
open_layout
set flops [chain_flops 5]
set flop [instance [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
puts "chain 5 cut at the scan input of [$flop getName]"
save_layout
