source [file join [file dirname [info script]] settings.tcl]

load_stage grid
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both drive the
# inverted data on QN, which leaves the function unchanged. SI stays open until the chains
# are stitched after global placement, and each new flop keeps the region of the old one.
set swapped 0
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match SDFH* $name] || [string match ICG* $name]} {
    continue
  }
  set twin ""
  foreach {flop scan} $scan_twins {
    if {[string match "${flop}_*" $name]} {
      set twin [$db findMaster [string map [list $flop $scan] $name]]
    }
  }
  if {$twin eq ""} {
    lappend strays "[$inst getName] ($name)"
    continue
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
if {[llength $strays]} {
  error "[llength $strays] registers have no scan twin, such as [lrange $strays 0 4]"
}
global_connect
puts "Swapped $swapped flops to scan flops"

save_stage scan
