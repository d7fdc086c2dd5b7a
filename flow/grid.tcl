source [file join [file dirname [info script]] settings.tcl]

load_stage pins

# TAPS
# Rows stop one halo short of every macro edge, and each row piece gets taps and end caps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 and M6 straps at the platform's pitch. M7 carries them up to the
# M8 and M9 mesh, where the block is fed.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default via arrays between M6 and M7 break the V6 spacing rule, and those between M8
# and M9 break the GDS wire check, so both take an explicit cut pitch.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs take their supply on horizontal M4 strips across the whole macro. M5 straps over
# each macro join them to the M6 straps of the core grid, at the core pitch: three pairs on a
# 256x64 and two on a regfile carry their 2.4 and 1.6 mA with little drop, and M5 is the only
# vertical layer below M7 that signals can use over a macro.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
check_supplies

save_stage grid
