# Settings with spares on and a spare flop limit of 0.1 ps

set spare_pitch 36.0
set target_spare_clock_offset_max 0.1
