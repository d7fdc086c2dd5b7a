source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set ::clock_tree_built 1
file mkdir $views_dir

switch $view {
  abstract {
    # ABSTRACT AND NETLIST
    # Every layer in use is blocked over the whole die, so the top routes nothing across the block.
    load_libraries
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

    # Fill and taps have no pins, so the netlist leaves them out.
    write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$top.v
  }

  constraints {
    # CONSTRAINTS BY MODE
    # The port delays are written against the register that lies nearest the mean clock arrival
    # at all three corners, on extracted wires, as sign-off picks it.
    load_scenes final
    set_mode func
    set_mode shift
    foreach {corner libs} [list ss $slow_libs tt $typical_libs ff $fast_libs] {
      define_scene shift_$corner -mode shift -liberty $libs
    }
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc

    # The writer names the slow corner's library in every set_driving_cell, which would give the
    # fast corner the slow driver, so the cell is named alone. It also repeats each SRAM derate
    # once for every corner's copy of the macro library.
    foreach mode {func shift} {
      set file $views_dir/${top}_$mode.sdc
      write_sdc -mode $mode -digits 3 $file
      set source [open $file]
      set lines [split [string trimright [read $source] \n] \n]
      close $source
      set target [open $file w]
      set derates {}
      foreach line $lines {
        if {[regexp {^set_timing_derate } $line]} {
          if {$line in $derates} {
            continue
          }
          lappend derates $line
        }
        regsub {^(set_driving_cell) -library \S+} $line {\1} line
        puts $target $line
      }
      close $target
    }
  }

  default {
    # TIMING VIEW OF ONE CORNER
    # One corner a session, because with several loaded every view takes the slow corner's
    # clock-to-output.
    set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $view]
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $build_dir/final.odb
    set_thread_count $thread_count

    extract_parasitics -ext_model_file $extraction_rules
    write_spef $views_dir/${top}_$view.spef

    # The model is timed without the port drivers, which would add the clock port's own driver
    # to every arc, and without the flat 5% derates, which the top applies to the block's arcs
    # again. The derates of the SRAMs, which have a typical view only, are kept.
    set model_sdc $views_dir/work/${top}_func_$view.sdc
    file mkdir [file dirname $model_sdc]
    set source [open $func_sdc]
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
      }
      if {[regexp {^\s*set_timing_derate\M} $line] && ![string match *get_lib_cells* $line]} {
        continue
      }
      puts $target $line
    }
    close $source
    close $target
    read_sdc $model_sdc

    # scan_en is left free, so that the model also carries the arcs of the scan ports.
    unset_case_analysis [get_ports scan_en]

    read_spef $views_dir/${top}_$view.spef
    write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib
  }
}
