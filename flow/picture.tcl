source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/$stage.png"}]
read_def $build_dir/$stage.def

# The display controls exist only in the viewer, which runs these lines and closes again.
# The supply nets and the upper layers would hide the cells, so they are not drawn.
set commands {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V8" visible false
  save_image -resolution $resolution $picture
}
gui::show [subst -nocommands $commands] false
