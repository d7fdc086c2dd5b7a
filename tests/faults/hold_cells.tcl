source [file join [file dirname [file normalize [info script]]] common.tcl]

# A hold cell in front of the data input of every flop, as a hold repair gone wrong would
# leave. The cells stay unrouted, since the check reads areas only.
open_layout
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  insert_cell hold_extra_$added HB4xp67_ASAP7_75t_L $data
  incr added
}
puts "$added hold cells added"
save_layout
