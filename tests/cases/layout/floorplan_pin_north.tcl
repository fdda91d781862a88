# Framer pin moved to the north edge

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name "tx_pay_data\[0\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0}]]
