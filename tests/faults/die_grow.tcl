source [file join [file dirname [file normalize [info script]]] common.tcl]

# The die grows by 10.8 um to the east, rows and core staying where they are.
open_layout
set die [$block getDieArea]
set grow [expr {int(10.8 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
puts "die now [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]"
save_layout
