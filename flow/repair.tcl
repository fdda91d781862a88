# Arete-DM placement repair

source flow/load.tcl

# Take the placement's transition limit
if {$place_max_transition ne ""} {
    set_max_transition $place_max_transition [current_design]
}

# Buffer every data input port
# repair_design buffers the outputs, and the clock tree takes the clock inputs.
# Timing repair removes a port buffer that it finds in the way, so each is kept by dont_touch.
# The spare flops and clock gates on scan_en would keep it from its buffer, so they are let go meanwhile.
set spares [spare_objects Insts _*]
foreach inst $spares {
    $inst setDoNotTouch 0
}
buffer_ports -inputs
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Buffer and size for slew, load and fanout, scan_en and the scan links included
estimate_parasitics -placement
repair_design
detailed_placement

# Setup, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.txt
report_design_area

source flow/save.tcl
