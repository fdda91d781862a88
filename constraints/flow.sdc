# Arete-DM layout constraints

source constraints/arete_dm.sdc

# The layout times the functional clocks with test_mode and scan_en left free, so that the scan paths
# get hold repair. Stop core_clk at the AXI clock multiplexer, which passes it only in test mode, so that
# the AXI domain is timed on axil_clk alone as in the functional mode.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $axil_clock_pin
