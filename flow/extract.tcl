source [file join [file dirname [info script]] settings.tcl]

# The routed wires are extracted here, as sign-off extracts them, for the hold repair after
# routing. The router's own extraction read 10 % more capacitance and put hold at an SRAM
# address 5 ps better than sign-off did.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "routed"}]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Cut layers take the platform's via resistances, which its RC script gives in kohm.
set rc_script [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohm}]
  }
}
close $rc_script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
