# Arete-DM layout constraints

source constraints/arete_dm.sdc

# The layout times the functional clocks with test_mode and scan_en left free, so that the scan paths
# get hold repair. Disable the AXI clock multiplexer's test input (A1), which passes core_clk only in test
# mode, so that the AXI domain is timed on axil_clk alone as in the functional mode, and axil_clk takes its
# latency through the divider.
set_disable_timing -from A1 -to Y [get_cells -of_objects $axil_clock_pin]

# Sign-off holds scan_en at 0 in the functional mode and at 1 in the shift mode, so no mode times its
# paths. Timed against the core clock here, it made repair build a deep, fast tree to every scan flop
# and clock gate. Bound it to one core cycle without the clock instead, so that its tree is built for
# slew and load.
unset_input_delay -clock core_clk [get_ports scan_en]
set_max_delay -ignore_clock_latency 709 -from [get_ports scan_en]
