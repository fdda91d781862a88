# Arete-DM synthesis

# Effort, before the settings so that a trial's own file can change it
set synth_effort high
source flow/settings.tcl
set out_dir $::env(SYNTH_OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $synth_threads

# Read the slow corner
foreach lib $liberty(slow) {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Read the RTL
foreach dir $::env(SYNTH_INCLUDES) {
    read_rtl -include $dir
}
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Keep the instantiated clock gates, including the always-on ones
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Clock gates in the RTL: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Read the flow constraints
read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
set stages_dir [expr {[info exists ::env(SYNTH_STAGES)] ? $::env(SYNTH_STAGES) : ""}]
if {$stages_dir ne ""} {
    synthesize -effort $synth_effort -stages $stages_dir
} else {
    synthesize -effort $synth_effort
}

# Report
report_results
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/checks.txt
write_register_record $report_dir/registers.tsv

# Count cells by threshold flavour
set cells [get_cells -hierarchical *]
set counts {L 0 R 0 SL 0 macros 0}
foreach cell $cells {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts macros
    }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share [expr {$logic_cells ? double([dict get $counts SL]) / $logic_cells : 0.0}]
set flops 0
foreach register [all_registers -cells] {
    if {[get_property $register ref_name] ni $macro_masters} {
        incr flops
    }
}
set summary [format "cells %d flops %d lvt %d rvt %d slvt %d macros %d slvt_share %.3f" \
    [llength $cells] $flops [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts macros] $slvt_share]
puts "Cell summary: $summary"
set channel [open $report_dir/summary.txt w]
puts $channel $summary
close $channel
if {$slvt_share > $synth_slvt_share_max} {
    puts "Warning: SLVT share [format %.3f $slvt_share] is above $synth_slvt_share_max"
}

write_netlist $::env(SYNTH_NETLIST)
