# Arete-DM hand-off views

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count $layout_threads

# Load one corner only
# With two corners loaded, the fast model would take the slow clock-to-output delays.
define_corners $corner
foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(FLOW_INPUT)

# Read the functional constraints without the input driving cells
# A driving cell would be counted into every input arc of the model.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Time with sign-off's parasitics of this corner where given, else extract the routed wires
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    puts "Parasitics from $::env(VIEW_SPEF)"
    read_spef $::env(VIEW_SPEF)
} else {
    set spef $view_dir/$::env(FLOW_TOP)_$corner.spef
    puts "Parasitics extracted from the routed wires into $spef"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model of this corner
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) \
    $view_dir/$::env(FLOW_TOP)_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(FLOW_TOP).lef
}
puts "Wrote the $corner views to $view_dir"
