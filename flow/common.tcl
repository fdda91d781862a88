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
plain_step balance_clock_tree {} { puts "balance_clock_tree: no balancing step without the layout tool's own" }

# Leave the routed design as the global route stage repaired it
# OpenROAD 26Q2 stopped (RSZ-0074) or crashed when it repaired a block after the detailed route, so
# without the tool's own step the routed design is only timed.
plain_step repair_routed_design {setup_margin hold_margin} {
    puts "repair_routed_design: no repair after the detailed route"
}

# Spare cells or nets under dont_touch, by a pattern after the spare prefix
# A step that must wire them anew lifts dont_touch around itself, because the tools leave such objects out.
proc spare_objects {kind pattern} {
    set found {}
    foreach object [[ord::get_db_block] get$kind] {
        if {[$object isDoNotTouch] && [string match $::spare_prefix$pattern [$object getName]]} {
            lappend found $object
        }
    }
    return $found
}
