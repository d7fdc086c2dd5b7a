source [file join [file dirname [file normalize [info script]]] common.tcl]

# Two neighbouring flops of chain 3 exchange their scan inputs. The first then shifts from
# its own output and drops out of the chain, which becomes one flop shorter.
open_layout
set flops [chain_flops 3]
set middle [expr {[llength $flops] / 2}]
set first [[instance [lindex $flops $middle]] findITerm SI]
set second [[instance [lindex $flops [expr {$middle + 1}]]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs of [lindex $flops $middle] and [lindex $flops [expr {$middle + 1}]] exchanged"
save_layout
