# Arete-DM functional mode

# Hold the test inputs at their mission values, so the AXI domain runs on the divided clock and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
# Functional capture only: the scan multiplexers select D.
set_case_analysis 0 [get_ports scan_en]

source constraints/arete_dm.sdc
