# Arete-DM placement repair

source flow/load.tcl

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
