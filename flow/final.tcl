# Arete-DM final views

source flow/load.tcl
set final_dir $::env(FLOW_FINAL_DIR)
file mkdir $final_dir

# Layout and netlist
write_def $final_dir/$::env(FLOW_TOP).def
write_verilog -remove_cells $physical_cells $final_dir/$::env(FLOW_TOP).v

# Constraints as the layout reads them, with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc $final_dir/$::env(FLOW_TOP).sdc
puts "Wrote the final views to $final_dir"
