# Arete-DM pin placement

# Port names by side
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}
set west_ports [port_names {tx_pay_* rx_pay_*}]
set east_ports [port_names {tx_amp_* rx_amp_*}]
set south_ports [port_names {axil_* rst_n test_mode scan_*}]

# Clock at the southwest corner, where the spine ends
set clock_x [expr {$core_x0 + $clock_pin_offset}]
place_pin -pin_name clk -layer [lindex $pin_layers_south 0] -location [list $clock_x 0] -force_to_die_boundary

# Sides
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" [expr {$clock_x + 2.0}] $die_width]
place_pins -hor_layers [lsort -unique [concat $pin_layers_west $pin_layers_east]] -ver_layers $pin_layers_south \
    -exclude top:* -corner_avoidance $core_margin
