# Layout with 8,000 more scan flops than the design holds

set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
for {set i 0} {$i < 8000} {incr i} {
    odb::dbInst_create [ord::get_db_block] $master extra_flop_$i
}
