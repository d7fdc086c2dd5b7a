source [file join [file dirname [file normalize [info script]]] common.tcl]

# Every second LVT logic cell becomes its SLVT twin, which puts about half of the standard
# cells on SLVT.
open_layout
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped of $seen LVT cells swapped to SLVT"
save_layout
