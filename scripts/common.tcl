source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set check_threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set check_reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$root_dir/build/checks"}]
set check_work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "/var/cache/iqc-work/checks"}]
set constraints_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root_dir/constraints"}]

# CORNERS
# The SRAM views are typical only, so they serve every corner, as in sign-off.
set corner_variables {SS LIB_FILES_SLOW TT LIB_FILES_TYP FF LIB_FILES_FAST}

proc load_database {corners} {
  if {![file exists $::database]} {
    error "database $::database does not exist"
  }
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set variable [dict get $::corner_variables $corner]
    if {![info exists ::env($variable)] || ![info exists ::env(MACRO_LIB_FILES)]} {
      error "$variable and MACRO_LIB_FILES must name the $corner libraries, as the Makefile exports them"
    }
    foreach lib [concat $::env($variable) $::env(MACRO_LIB_FILES)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $::database
  set_thread_count $::check_threads
}

# PARASITICS
# A routed database takes the SPEF that the flow extracted beside it as sign-off extracts it,
# where that file is newer than the database. Otherwise the wires are extracted here, through a
# SPEF in scratch, which reads about 10 % more capacitance. An unrouted database is estimated
# from placement, which is said in the output, since its figures are then only a forecast.
proc load_parasitics {name} {
  source $::platform_dir/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set beside [file rootname $::database].spef
  if {$routed && [file exists $beside] && [file mtime $beside] >= [file mtime $::database]} {
    read_spef $beside
    say "Parasitics: [file tail $beside], extracted from the routed wires as sign-off extracts them"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    file mkdir $::check_work
    set spef $::check_work/$name.spef
    write_spef $spef
    read_spef $spef
    say "Parasitics: extracted here from the routed wires of $::database"
  } else {
    estimate_parasitics -placement
    say "Parasitics: estimated from placement, $::database is not routed"
  }
  return $routed
}

# The earliest and latest rising arrival of each clock at its sinks, as report_clock_latency
# gives them, with the delay inside a timing model's clock pins counted.
proc clock_insertion {} {
  with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
  set insertion {}
  set clock ""
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set rising 0
    } elseif {[regexp {^rise -> rise} $line]} {
      set rising 1
    } elseif {[regexp {^fall -> fall} $line]} {
      set rising 0
    } elseif {$rising && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
      dict set insertion $clock [list $early $late]
    }
  }
  if {![dict size $insertion]} {
    error "report_clock_latency gave no insertion"
  }
  return $insertion
}

# REPORT
# The lines that a check prints of its own also go to its report, apart from the log.
proc open_report {name} {
  file mkdir $::check_reports
  set ::report [open $::check_reports/$name.txt w]
}

proc say {text} {
  puts $text
  if {[info exists ::report]} {
    puts $::report $text
    flush $::report
  }
}

proc report_line {passed text} {
  say [format "%-4s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
}

# DATABASE NAME
# A generated table names the database it read by its file and hash, and by the hash of the DEF
# beside it, which is the one that sign-off lists among its inputs.
proc database_identity {} {
  set text "[file tail $::database] (SHA-256 [string range [lindex [exec sha256sum $::database] 0] 0 11]"
  set def [file rootname $::database].def
  if {[file exists $def]} {
    append text ", DEF [string range [lindex [exec sha256sum $def] 0] 0 11]"
  }
  return "$text)"
}

# PORT BUDGETS
# The external delays are read back from the timer as it resolved the constraints, with the
# clock and value of each port, in the time unit of the libraries.
proc port_budgets {name} {
  file mkdir $::check_work
  set file $::check_work/$name.sdc
  write_sdc -digits 3 $file
  set source [open $file]
  set budgets [dict create]
  foreach line [split [read $source] \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s} $line -> direction value]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> clock]} {
      error "no clock in: $line"
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports] && ![regexp {\[get_ports ([^\s\{\}]+)\]$} $line -> ports]} {
      error "no ports in: $line"
    }
    set sides {}
    foreach side {min max} {
      if {[regexp "\\s-$side\\s" $line]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach port $ports {
      dict set budgets $port clock $clock
      foreach side $sides {
        dict set budgets $port $side $value
      }
    }
  }
  close $source
  return $budgets
}
