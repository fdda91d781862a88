# Flow constraints with a port that the design lacks

source constraints/flow.sdc
set_input_delay -clock core_clk -max 285 [get_ports tx_payload_valid]
