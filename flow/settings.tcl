# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$root_dir/build/pnr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root_dir/build/synth/iqc.v"}]

# Synthesis writes the functional constraints beside the netlist, with the netlist's names.
set func_sdc [file rootname $netlist].sdc
if {![file exists $func_sdc]} {
  set func_sdc "$root_dir/constraints/iqc_func.sdc"
}
set top iqc

set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
# The make flow passes the libraries that synthesis mapped to. Run alone, every threshold
# voltage of the slow corner (SS, 0.63 V, 100 C) is read.
set macro_masters {fakeram_256x64 fakeregfile_64x64}
if {[info exists ::env(LIB_FILES_SLOW)]} {
  set tech_lef $::env(TECH_LEF)
  set cell_lefs [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)]
  set slow_libs [concat $::env(LIB_FILES_SLOW) $::env(MACRO_LIB_FILES)]
} else {
  set tech_lef $lef_dir/asap7_tech_1x_201209.lef
  set cell_lefs {}
  set slow_libs {}
  foreach {vt name} {L LVT R RVT SL SLVT} {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend slow_libs \
      $lib_dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    lappend cell_lefs $lef_dir/$master.lef
    lappend slow_libs $lib_dir/$master.lib
  }
}

# The typical and fast views pair with the slow ones file by file. Macros have one view only.
if {[info exists ::env(LIB_FILES_FAST)]} {
  set typical_libs [concat $::env(LIB_FILES_TYP) $::env(MACRO_LIB_FILES)]
  set fast_libs [concat $::env(LIB_FILES_FAST) $::env(MACRO_LIB_FILES)]
} else {
  set typical_libs [string map {_SS_ _TT_} $slow_libs]
  set fast_libs [string map {_SS_ _FF_} $slow_libs]
}
set shift_sdc $root_dir/constraints/iqc_shift.sdc

# Repairs keep to the cells that synthesis may use, which are LVT and SLVT logic without new
# clock gates or flops that lack a scan twin. Fractional-drive cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* ICG* *_ASAP7_75t_R}

# FLOORPLAN
set site asap7sc7p5t
set start_utilization 0.54
set aspect_ratio 1.4               ;# width over height
set core_margin 2.16               ;# eight rows, forty sites
set chain_band_min 16.2            ;# north and south datapath bands
set datapath_units {u_corr u_coef_bank}
set capture_units {u_pair u_bin u_snapshot u_fb_fifo u_fb_pack chain}   ;# chain: the chain's own registers
set control_units {u_est u_regs}
set macro_halo 1.08                ;# rows kept off every macro edge
set pin_channel 14.04              ;# logic channel at a macro pin edge, 12 um and more

# PINS AND ROUTING
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M5-M7              ;# trunks; the router takes leaf nets on any signal layer
set grid_layers {M8 M9}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PLACEMENT
set place_density 0.55
set thread_count 8
# Inputs under case analysis in the loaded mode, which buffer_ports leaves out, that get a port
# buffer of case_port_buffer_cell beside their pin all the same (flow/place.tcl).
set case_port_buffers {}
set case_port_buffer_cell BUFx2_ASAP7_75t_L

# SCAN
set scan_chain_count 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1
set scan_strip 10.8                ;# height of the strips that order flops within a domain

# CLOCK TREE
# LVT buffers only. Clock wires are estimated on M5, where the tree's trunks are routed.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40              ;# ps, half the limit, the rest kept for routing
set clock_cluster_diameter 15      ;# um, keeps leaf wires and their delays alike
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_insertion_tolerance 5    ;# ps between the mean latencies of the trees
set clock_wire_layer M5
set clock_ndr_layers M5:M7         ;# double width and spacing
set macro_clock_sinks leaf_copy     ;# SRAM clock pins on copies of the nearest leaf buffer, or tree

# REPAIR AFTER THE TREE
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# With 5 ps, sign-off found only 2 ps of hold slack at FF, on a feedback input in shift, so
# the margin also covers the gap between the flow's extraction and sign-off's.
set hold_margin 15                 ;# ps
set setup_margin 0

# After routing, hold is timed on wires extracted as sign-off extracts them, and repaired where
# routing took an endpoint below this margin. No correlation gap is left in it. It covers the
# SRAMs' hold time, whose view is typical only.
set routed_hold_margin 10          ;# ps

# ROUTING
set route_adjustment 0.25          ;# share of every signal layer kept from the global router
set route_layer_adjustments {}     ;# layer and share, where the congestion map asks for more
set route_bottom_layer M2
set route_top_layer M7

# The steps after detailed routing that the router has commands of its own for. The Makefile
# names the file that defines them.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# SPEED GRADE
# A speed grade's own settings (flow/iqc_1200.tcl for the 1.2 GHz grade) follow release 1.0's
# and take their place where they differ.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $root_dir/$::env(GRADE_SETTINGS)
}

# FILL
# Fill comes in each threshold voltage, since a gap beside an SLVT or RVT cell takes fill of the
# same implant.
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $platform_dir/rcx_patterns.rules

# LOADING
proc load_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  load_libraries
  read_db $::build_dir/$name.odb
  set_thread_count $::thread_count
}

proc save_stage {name} {
  file mkdir $::build_dir
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# From the clock tree on, every stage times func and shift at SS, TT and FF.
proc load_scenes {name} {
  define_corners ss tt ff
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach {corner libs} [list ss $::slow_libs tt $::typical_libs ff $::fast_libs] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$name.odb
  set_thread_count $::thread_count
}

proc load_modes {} {
  # The corners' scenes become those of func. The shift scenes exist before the shift
  # constraints are read, so that their port delays find the mean clock arrival.
  set_mode func
  set_mode shift
  foreach {corner libs} [list ss $::slow_libs tt $::typical_libs ff $::fast_libs] {
    define_scene shift_$corner -mode shift -liberty $libs
  }
  read_constraints
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read again behind a new tree, since port delays count from the mean clock arrival.
proc read_constraints {} {
  read_sdc -mode func $::func_sdc
  # scan_en is left free in func, so that shift paths are timed and get hold repair with the
  # functional clocks as well.
  unset_case_analysis [get_ports scan_en]

  # test_mode is left free in shift, because an ICG whose test enable is held at 1 passes no
  # clock edge in the timer, which would leave its registers untimed.
  set_mode shift
  read_sdc $::shift_sdc
  unset_case_analysis [get_ports test_mode]
  set_mode func
}

proc load_timing {} {
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every supply pin must sit on its net, or the stage fails.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# REPORTS
# Insertion is the latest arrival at a register clock pin and skew the spread of the
# arrivals, midway between early and late, each clock at each scene.
proc report_clocks {file} {
  set out [open $file w]
  puts $out [format "%-9s %-9s %6s %8s %8s %8s %8s" scene clock pins earliest mean insertion skew]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set_scene $name
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set head "($clock_name ^) r "
      set times {}
      set latest 0.0
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        with_output_to_variable text {report_arrival -scene $name $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
          lappend times [expr {($early + $late) / 2}]
          set latest [expr {max($latest, $late)}]
        }
      }
      if {![llength $times]} {
        continue
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $name $clock_name [llength $times] \
        [lindex $times 0] $mean $latest [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
  set_mode func
  close $out
}

proc report_timing_summary {file} {
  set out [open $file w]
  puts $out [format "%-9s %9s %11s %9s %9s %11s %9s" scene setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set row [list $name]
    foreach side {max min} {
      set worst 0.0
      set total 0.0
      set count 0
      foreach path [find_timing_paths -scenes $name -path_delay $side -slack_max 0 -group_path_count 100000] {
        set slack [expr {[$path slack] * 1e12}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      lappend row $worst $total $count
    }
    puts $out [format "%-9s %9.1f %11.1f %9d %9.1f %11.1f %9d" {*}$row]
  }
  close $out
}

# Endpoints below a hold margin, at each scene, worst first.
proc report_hold_endpoints {file margin} {
  set out [open $file w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set paths [find_timing_paths -scenes $name -path_delay min -slack_max $margin -group_path_count 100000 -sort_by_slack]
    puts $out "$name: [llength $paths] endpoints below $margin ps"
    foreach path [lrange $paths 0 9] {
      puts $out [format "  %7.1f %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
  close $out
}

# Hold cells are the delay cells that only hold repair may use.
proc report_hold_cells {file} {
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] in $::hold_cells} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  set out [open $file w]
  puts $out [format "hold cells %d, area %.1f um2, %.2f %% of %.1f um2 of standard cells (limit 8 %%)" \
    $count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
  close $out
}
