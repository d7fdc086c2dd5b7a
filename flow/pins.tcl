source [file join [file dirname [info script]] settings.tcl]

load_stage macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANDS FROM THE MACROS
set core [$block getCoreArea]
set middle_bottom 1e9
set middle_top -1e9
set fifo_centre [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle_bottom [expr {min($middle_bottom, [$box yMin] / double($dbu))}]
  set middle_top [expr {max($middle_top, [$box yMax] / double($dbu))}]
  if {[regexp {^u_chain([01])\.(?:.*\.)?u_fb_ram\.u_macro$} [$inst getName] -> chain]} {
    dict set fifo_centre $chain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_centre [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set bands [dict create 0 [list $middle_top $core_top] 1 [list $core_bottom $middle_bottom]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  lsort -dictionary -unique $names
}

proc pin_range {edge first last names} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $first $last]
  set_io_pin_constraint -pin_names $names -group -order
}

# CHAINS
# Each chain's front end enters on the west edge and its DAC and envelope leave on the east
# edge, both at the height of its own band, one band edge clear of the middle band.
foreach chain {0 1} {
  lassign [dict get $bands $chain] low high
  set low [expr {$low + 1.0}]
  set high [expr {$high - 1.0}]
  pin_range left $low $high [port_names "dfe${chain}_*"]
  pin_range right $low $high [port_names "dac${chain}_* env${chain}_*"]
}

# FEEDBACK
# Each feedback bus enters on the south edge under its chain's FIFO macro, at 0.432 um (nine
# M5 tracks) a pin.
foreach chain {0 1} {
  set names [port_names "fb${chain}_*"]
  set half [expr {[llength $names] * 0.432 / 2}]
  set centre [dict get $fifo_centre $chain]
  pin_range bottom [expr {$centre - $half}] [expr {$centre + $half}] $names
}

# CLOCKS
# The three clock pins stand together at the centre of the north edge, so that each tree
# starts from the middle of the die.
set pin_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set offset -0.864
foreach clock {fb_clk core_clk axi_clk} {
  place_pin -pin_name $clock -layer $pin_layer_vertical -location [list [expr {$die_centre + $offset}] $pin_y] \
    -force_to_die_boundary
  set offset [expr {$offset + 0.864}]
}

# NORTH EDGE
# Resets sit beside the clocks, test and scan ports to the west, and the AXI slave to the
# east above the estimator and register area.
set centre_gap 2.0
set names [port_names {core_rst_n axi_rst_n fb_rst_n}]
pin_range top [expr {$die_centre - $centre_gap - 3.0}] [expr {$die_centre - $centre_gap}] $names

set names [port_names {test_mode scan_en scan_in* scan_out*}]
set width [expr {[llength $names] * 0.864}]
set last [expr {$die_centre - $centre_gap - 4.0}]
pin_range top [expr {$last - $width}] $last $names

set names [port_names {s_axi_* irq}]
set width [expr {[llength $names] * 0.432}]
set first [expr {$die_centre + $centre_gap}]
pin_range top $first [expr {$first + $width}] $names

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

save_stage pins
