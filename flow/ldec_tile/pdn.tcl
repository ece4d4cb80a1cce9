source [file join [file dirname [info script]] setup.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 stripes are the tile's supply pins, where the top's M7 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps cross the SRAMs' M4 rails, and the core grid's M6 stripes run on above them. The grid's
# halo is half the placement keep-out, so the core straps still reach the first rail beyond it.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_master $log_master] \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $results 2_2_pdn
