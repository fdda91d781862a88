# Arete-DM constraints of one mode, written out whole

source flow/settings.tcl
set_thread_count $layout_threads
define_corners slow
foreach lib $liberty(slow) {
    read_liberty -corner slow $lib
}
read_db $::env(FLOW_INPUT)

# Resolve the port budgets against the built tree, then write every command out
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
puts "Wrote $::env(MODE_SDC_OUT) from $::env(MODE_SDC)"
