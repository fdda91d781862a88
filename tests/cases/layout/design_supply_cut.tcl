# One SRAM's ground pin left off its net

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VSS] disconnect
        break
    }
}
