source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] common.tcl]

# Two delay cells in series between chain 0's snapshot RAM and its clock leaf, about 90 ps at
# the fast corner, past the skew limit at every corner. Extraction refuses a layout with open
# nets, so the cells are legalized and routed like an ECO, with every other cell locked.
set stages 2
open_layout
set sink [[instance u_chain0.u_snapshot.u_snap_ram.u_macro] findITerm clk]
set driver [[[$sink getNet] getFirstOutput] getInst]
set added {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set inst [insert_cell fault_clock_delay_$stage HB4xp67_ASAP7_75t_L $sink]
  $inst setLocation {*}[$driver getLocation]
  lappend added $inst
}
puts "$stages delay cells on the clock of u_chain0.u_snapshot.u_snap_ram.u_macro"

# LEGALIZE AND ROUTE
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
filler_placement $fill_cells
global_connect
save_layout
