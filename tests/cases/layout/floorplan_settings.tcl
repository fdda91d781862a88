# Settings that route signals on the supply layers and shrink the halo

set signal_layers M2-M9
set signal_top_layer M9
set macro_halo_x 1.0
set macro_halo_y 1.0
