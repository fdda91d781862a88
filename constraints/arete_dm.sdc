# Arete-DM functional clocks and interfaces

# Core clock
create_clock -name core_clk -period 709 [get_ports clk]

# AXI clock and its forwarded copy
source constraints/axil_clock.sdc
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $axil_clock_pin
create_generated_clock -name axil_aclk -source $axil_clock_pin -master_clock axil_clk -divide_by 1 [get_ports axil_aclk]

# Clock margins
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

source constraints/environment.sdc

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axil_reference [at_mean_arrival axil_aclk]

# West edge, framer side
set west_inputs [get_ports {tx_pay_valid tx_pay_data[*] rx_pay_ready}]
set west_outputs [get_ports {tx_pay_ready rx_pay_valid rx_pay_data[*]}]
set_input_delay {*}$core_reference -max 285 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 285 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East edge, FEC side
set east_inputs [get_ports {rx_amp_valid rx_amp_data[*] tx_amp_ready}]
set east_outputs [get_ports {rx_amp_ready tx_amp_valid tx_amp_data[*]}]
set_input_delay {*}$core_reference -max 355 $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max 355 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# South edge, AXI4-Lite on the forwarded clock
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
    axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil_reference -max 640 $axil_inputs
set_input_delay {*}$axil_reference -min 0 $axil_inputs
set_output_delay {*}$axil_reference -max 640 $axil_outputs
set_output_delay {*}$axil_reference -min 0 $axil_outputs

# AXI4-Lite outputs held quiet after reset
# The quiet register is clocked by core_clk but loads only at core edges that
# are also rising edges of axil_clk (its enable is the divider at 0), so its
# paths to the handshake outputs have a whole AXI cycle. The launch edge moves
# back one core cycle. A formal proof (make formal) shows that the register
# changes only at those edges, or while both resets are asserted.
set quiet_register [get_cells {u_clock_reset.axil_quiet*}]
set handshake_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}]
set_multicycle_path -setup -start 2 -from $quiet_register -to $handshake_outputs
set_multicycle_path -hold -start 1 -from $quiet_register -to $handshake_outputs

# South edge, resets
# Both resets are asynchronous at the pins and enter two-stage synchronizers.
# The bound keeps each reset wire within one core cycle of its first stage;
# hold is not checked, because the synchronizer may take the edge in either
# cycle.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_max_delay -ignore_clock_latency 709 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# South edge, test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max 285 $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max 285 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
