# Arete-DM layout session setup

source flow/settings.tcl
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $layout_threads

# Corners
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}

# Plain OpenROAD steps, where the layout tool's setup gives none of its own
proc plain_step {name arguments body} {
    if {![llength [info commands $name]]} {
        proc $name $arguments $body
    }
}
plain_step stage_setup {} {}
plain_step tree_repair_setup {} {}
plain_step run_global_placement {args} { global_placement {*}$args }
plain_step build_clock_tree {args} { clock_tree_synthesis {*}$args }

# Repair routed timing as an incremental change, then route the touched nets again
plain_step repair_routed_design {setup_margin hold_margin} {
    global platform_dir route_iterations
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations
}
