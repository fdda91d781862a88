# Arete-DM detailed route and fill

source flow/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Route on the global guides
foreach {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Repair on extracted wires
# The routed clock tree is faster than its estimate, the core tree more than the AXI tree, so the
# crossings into the AXI domain lose hold that only extraction shows.
repair_routed_design $route_setup_margin $route_hold_margin

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count nets that have pins to join and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"

# Save before extraction, which drops the router's patches
source flow/save.tcl
write_verilog -remove_cells $physical_cells $::env(FLOW_OUTPUT).v

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.txt
source flow/clock_report.tcl
report_design_area
