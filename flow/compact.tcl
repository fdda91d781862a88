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
# Placement repairs to A0's 100 ps transition limit, and the global route stage to the final 75 ps. Held to
# 75 ps on placement estimates, the repairs added about 1,900 um2 of buffers and larger flops over A0,
# whose nets nearly all met 75 ps after routing.
set place_density 0.72
set place_max_transition 100

# Spares
# A 32 um grid gives 6 x 8 groups, so that every point of the core is within about 25 um of one.
set spare_pitch 32.0

# Clock tree
set clock_balance 1

# Repair margins
# The constraints carry B0's 10 ps of hold uncertainty, and sign-off read run 13's hold slack within 0.1 ps
# of the routed layout's own (7.5 against 7.6 ps), so 2 ps is kept in hand and not A0's 5 for B0.
set cts_setup_margin 0
set cts_hold_margin 2
set route_hold_margin 2

# Targets the floorplan check holds the layout to
set target_utilization_max 0.704
set target_halo_min_y 1.0
