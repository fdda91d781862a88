# AXI clock source

# The AXI clock is defined on the clock multiplexer that follows the divider register, found by walking
# back from axil_aclk over buffers and inverters. The tree builder stops at a clock defined on a divider's
# own output, and the buffers that layout puts on either side of the multiplexer must not move the
# definition. The port's net carries the port's name in a flat netlist.
proc axil_driver {net} {
    get_pins -of_objects $net -filter "direction == output"
}
proc axil_is_buffer {pin} {
    regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]
}
proc axil_input_net {pin} {
    get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
}
set axil_clock_pin [axil_driver [get_nets axil_aclk]]
while {[llength $axil_clock_pin] == 1 && [axil_is_buffer $axil_clock_pin]} {
    set axil_clock_pin [axil_driver [axil_input_net $axil_clock_pin]]
}
if {[llength $axil_clock_pin] != 1} {
    error "axil_clock.sdc: no single clock multiplexer drives axil_aclk"
}

# Check that the divider register stands behind one of its inputs
set divider_found 0
foreach input [get_pins -of_objects [get_cells -of_objects $axil_clock_pin] -filter "direction == input"] {
    set driver [axil_driver [get_nets -of_objects $input]]
    while {[llength $driver] == 1 && [axil_is_buffer $driver]} {
        set driver [axil_driver [axil_input_net $driver]]
    }
    if {[llength $driver] == 1 && [llength [get_pins -of_objects [get_cells -of_objects $driver] -filter "is_register_clock == 1"]]} {
        set divider_found 1
    }
}
if {!$divider_found} {
    error "axil_clock.sdc: no divider register behind [get_full_name $axil_clock_pin]"
}
