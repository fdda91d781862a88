# Functional constraints with every data cell at half its early delay

source constraints/func.sdc
set_timing_derate -early -data -cell_delay 0.5
