# Arete-DM stage input

source flow/common.tcl
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
if {$layout_signoff_aim} {
    # Port budgets here are fixed times, not shares of the period.
    set_signoff_aim -ports 0
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_effort $layout_effort
