source [file join [file dirname [file normalize [info script]]] common.tcl]

# The valid input of chain 0's front end leaves the west edge for the east edge, at the
# same height and on the same layer.
open_layout
set bterm [$block findBTerm dfe0_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y0 [$box yMin]
set y1 [$box yMax]
set die [$block getDieArea]
odb::dbBPin_destroy $pin

set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$pin setPlacementStatus PLACED
puts "dfe0_valid moved to the east edge at y [expr {$y0 / double([$block getDbUnitsPerMicron])}] um"
save_layout
