source [file join [file dirname [info script]] settings.tcl]

load_stage scan
load_timing

global_placement -timing_driven -density $place_density

save_stage global
