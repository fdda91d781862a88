# Arete-DM clock tree report

# Insertion delay and spread at the registers, by clock and corner
set report [open $report_dir/clock_tree.txt w]
foreach clock {core_clk axil_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        # The divider is clocked at the corner on purpose, so it stays out of the spread.
        set times {}
        dict for {pin time} $pins {
            if {![string match $divider_pattern [get_full_name [$pin instance]]]} { lappend times $time }
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-9s %-5s registers %6d  insertion min %6.1f mean %6.1f max %6.1f  spread %5.1f" \
            $clock $corner [llength $times] $least $mean $most [expr {$most - $least}]]
        puts $line
        puts $report $line
    }
}

# SRAM clock pins against the mean of the core registers
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach pin [get_pins -hierarchical *u_macro/clk] {
        with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts $report [format "sram %-5s %-50s %6.1f %6.1f" $corner [get_full_name $pin] $early $late]
        }
    }
}

# Cells of the tree and of hold repair
set tree_cells 0
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master getType] ne "CORE_WELLTAP" && ![string match FILL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match sram_clock_buffer* [$inst getName]]} {
        incr tree_cells
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set line [format "tree cells %d  hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $tree_cells $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
puts $line
puts $report $line
close $report
