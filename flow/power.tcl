# Arete-DM power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -pitch $grid_rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set grid_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the M6 to M7 and M8 to M9 cuts, because the default arrays break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9

# SRAMs: the M5 straps pass over them and drop onto their M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
