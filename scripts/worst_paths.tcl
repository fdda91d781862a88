# Arete-DM worst setup paths

source flow/settings.tcl
set_thread_count 4
proc fail {message} {
    puts "worst_paths: FAIL, $message"
    exit 1
}

# Inputs
foreach name {CHECK_DEF CHECK_SPEF CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set count [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 20}]
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Read the layout at the slow corner with its parasitics
puts "worst_paths: reading $::env(CHECK_DEF) at SS"
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# Time the built tree, as the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst endpoints, one path each, or those of paths from the registers that CHECK_FROM names
set from {}
if {[info exists ::env(CHECK_FROM)] && $::env(CHECK_FROM) ne ""} {
    set from_cells [get_cells -quiet $::env(CHECK_FROM)]
    if {![llength $from_cells]} {
        fail "no cell matches $::env(CHECK_FROM)"
    }
    set from [list -from $from_cells]
    puts "worst_paths: only paths from $::env(CHECK_FROM)"
}
puts "worst_paths: writing the $count worst setup endpoints to $::env(CHECK_REPORT)"
report_checks -path_delay max {*}$from -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(CHECK_REPORT)
report_worst_slack -max -digits 1
