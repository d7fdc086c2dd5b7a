source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner $::env(CHECK_CORNER)
set out $::env(SLACK_TABLE)
load_database $corner
set clock_tree_built 1
load_parasitics endpoint_slack_$corner
read_sdc $constraints_dir/iqc_func.sdc
load_parasitics endpoint_slack_$corner

# ENDPOINTS
# The setup and hold slack of every register and macro data pin and every output, in func.
set table [open $out w]
puts $table "endpoint\tsetup_ps\thold_ps"
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  set name [get_full_name $pin]
  if {[regexp {/(CLK|SE|SI|clk)$} $name]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" && $hold eq "INF"} {
    continue
  }
  puts $table "$name\t$setup\t$hold"
}
close $table
puts "endpoint slack: [file tail $out] written"
