source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "final"}]
read_def $build_dir/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A register keeps the hierarchical name of its unit. Gates that synthesis named, and cells
# that repair and scan added, are listed with their signal nets, so that the picture can give
# them the unit of the registers they connect to.
proc unit_of {name master} {
  if {[string match clk* $name] || [string match *clkdelay* $name]} {
    return clock
  }
  foreach chain {0 1} {
    if {[regexp "^u_chain$chain\\.(u_corr|u_coef_bank)\\." $name]} {
      return datapath$chain
    }
    if {[string match "u_chain$chain.*" $name]} {
      return capture$chain
    }
  }
  if {[string match u_est.* $name]} {
    return estimator
  }
  if {[string match u_regs.* $name] || [string match u_clkrst.* $name]} {
    return registers
  }
  return other
}

proc box {rect} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]
}

set out [open $::env(SHAPES_FILE) w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [box [$inst getBBox]]"
  } else {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 64} {
        lappend nets [$net getId]
      }
    }
    puts $out "cell [unit_of [$inst getName] [$master getName]] [box [$inst getBBox]] $nets"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [$bterm getName] [box $shape]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        puts $out "strap [[$shape getTechLayer] getName] [box $shape]"
      }
    }
  }
}
close $out
