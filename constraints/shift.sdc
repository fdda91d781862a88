# Arete-DM scan shift mode

# Select the test clock for the AXI domain and open every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Shift: the scan multiplexers select SI.
set_case_analysis 1 [get_ports scan_en]

# Core clock, from the tester
create_clock -name core_clk -period 10000 [get_ports clk]

# The test clock multiplexer passes core_clk to the AXI domain and to its forwarded pin.
create_generated_clock -name axil_aclk -source [get_ports clk] -divide_by 1 [get_ports axil_aclk]

# Clock margins
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

source constraints/environment.sdc

# Every port has the tester's 2 ns, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axil_reference [at_mean_arrival axil_aclk]

# Framer, FEC, resets and test
set core_inputs [get_ports {tx_pay_valid tx_pay_data[*] rx_pay_ready rx_amp_valid rx_amp_data[*] tx_amp_ready
    test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {tx_pay_ready rx_pay_valid rx_pay_data[*] rx_amp_ready tx_amp_valid tx_amp_data[*]
    scan_out[*]}]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Resets
# Both resets are asynchronous at the pins and enter two-stage synchronizers,
# as in the functional mode. The tester holds them still while it shifts.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_max_delay -ignore_clock_latency 2000 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# AXI4-Lite on the forwarded clock
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
    axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil_reference -max 2000 $axil_inputs
set_input_delay {*}$axil_reference -min 0 $axil_inputs
set_output_delay {*}$axil_reference -max 2000 $axil_outputs
set_output_delay {*}$axil_reference -min 0 $axil_outputs
