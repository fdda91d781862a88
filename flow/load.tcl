# Arete-DM stage input

source flow/common.tcl
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
stage_setup
