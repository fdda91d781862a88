# Arete-DM compact derivative settings

# Outline
# The derivation is in the implementation plan, Compact derivative.
set core_width 180.036
set core_height 252.18
set band_south 9.0
set band_centre 20.0

# SRAM halos
# Back-to-back SRAMs and the pin channels keep 2 um across, and the pinless north and south sides 1 um.
set macro_halo_x 2.0
set macro_halo_y 1.0

# Top tables held to the centre band
set region_fences {
    centre {u_top_fwd.* u_top_inv.*}
}

# Placement
set place_density 0.72

# Clock tree
set clock_balance 1

# Targets the floorplan check holds the layout to
set target_utilization_max 0.704
set target_halo_min_y 1.0
