# Arete-DM taps

# Cut the rows around the macros by their halo, and tap every row piece at both ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
