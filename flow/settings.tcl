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
set clock_layers M4-M7
set grid_layers {M8 M9}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PLACEMENT
set place_density 0.62
set thread_count 8

# SCAN
set scan_chain_count 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1
set scan_strip 10.8                ;# height of the strips that order flops within a domain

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
