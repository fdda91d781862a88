# Arete-DM layout tool setup

# Effort and sign-off aim of every layout stage
set layout_effort normal
set layout_signoff_aim 0

# Placement seed
set place_seed 1

# Clock tree bounds and post-tree repair effort
set cts_max_skew 40
set cts_max_slew 40
set cts_effort high

# Set the effort and the sign-off aim once the design and constraints are read
proc stage_setup {} {
    if {$::layout_signoff_aim} {
        # Port budgets here are fixed times, not shares of the period.
        set_signoff_aim -ports 0
    }
    set_effort $::layout_effort
}

# Raise the effort for the repair behind the clock tree, and price area above a near miss
# At the default price the repair closed 14 clock gate enables of the derivative by sizing 49,724 cells
# (+5.2% area) before it rebuilt their logic; priced at 1 it took the rebuild alone (+0.6%).
set cts_area_per_period 1
proc tree_repair_setup {} {
    set_effort $::cts_effort
    set_opt_config -area_per_period $::cts_area_per_period
}

# Place with the seed of the run
proc run_global_placement {args} {
    global_placement {*}$args -random_seed $::place_seed
}

# Build the tree within the skew and slew bounds
# The tree builder spends skew on timing unless it is bounded. Gates are not cloned, so that every leaf
# group stays behind its own RTL gate.
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew $::cts_max_skew -max_slew $::cts_max_slew -no_gate_clones
}

# Repair on extracted wires, route again and keep only the rounds that gain
proc repair_routed_design {setup_margin hold_margin} {
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules" \
        -route_args "-droute_end_iter $::route_iterations"
}

# Even out the built tree clock by clock within the skew bound, and spend a little skew on the paths
# A round is kept only if the total slack of the failing ends gains.
set clock_useful_skew 15
proc balance_clock_tree {} {
    repair_clock_tree -max_skew $::cts_max_skew -useful_skew $::clock_useful_skew -judge_by total_slack -rounds 3
}
