# Arete-DM layout constraints

source constraints/arete_dm.sdc

# The layout times the functional clocks with test_mode and scan_en left free, so that the scan paths
# get hold repair. Disable the AXI clock multiplexer's test input (A1), which passes core_clk only in test
# mode, so that the AXI domain is timed on axil_clk alone as in the functional mode, and axil_clk takes its
# latency through the divider.
set_disable_timing -from A1 -to Y [get_cells -of_objects $axil_clock_pin]
