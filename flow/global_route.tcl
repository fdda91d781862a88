# Arete-DM global route

source flow/load.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Keep capacity in hand on the crowded lower layers
foreach {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $report_dir/global_route_congestion.rpt

# Time on the global routes and mend what they cost
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $cts_hold_buffer_percent

# Give each output port that logic drives a buffer of its own
# Setup repair can rebuild an output's logic and leave the port on a logic gate's net with inner loads.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster $output_port_buffer]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || [regexp {^(BUF|INV)} [$driver getName]]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $net rename "${name}_inner"
    set port_net [odb::dbNet_create $block $name]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    $buffer setDoNotTouch 1
    puts "Output $name was driven by [$driver getName] and now has a buffer of its own"
}
global_connect
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/global_route_congestion.rpt

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_limits.txt
report_design_area

source flow/save.tcl
