# Arete-DM floorplan and scan check

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Apply a damaged case on top of the layout and settings
if {[info exists ::env(CHECK_CASE)]} {
    puts "Case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match "CORE_SPACER" $type]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        incr cells
    }
}
set utilization [expr {$cell_area / $core_area}]
result [expr {$utilization <= $target_utilization_max}] utilization \
    [format "%.1f%% of %.0f um2 for %d cells and %d macros (limit %.1f%%)" \
    [expr {100 * $utilization}] $core_area $cells [llength $macros] [expr {100 * $target_utilization_max}]]

# Macros: kinds, orientation, grid, inside the core, no overlap
set expected_orientation {fakeram7_256x32 MY fakeram_256x64 R0}
set bad {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set name [$inst getName]
    if {![dict exists $expected_orientation $master]} {
        lappend bad "$name is an unknown macro $master"
        continue
    }
    if {[$inst getOrient] ne [dict get $expected_orientation $master]} {
        lappend bad "$name stands in [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        lappend bad "$name is not fixed"
    }
    set off_x [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu)}]
    set off_y [expr {([$box yMin] - [$core yMin]) % round($row_height * $dbu)}]
    if {$off_x || $off_y} {
        lappend bad "$name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name lies outside the core"
    }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result [expr {$count == 2 * $tile_columns * $tile_rows && ![llength $bad]}] macros \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$count macros in R0 and MY, on the grid, apart"}]

# Pin channels: from each pin edge to the next macro that it faces, in the same rows
set bad {}
set narrowest 1e9
foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set gap 1e9
    foreach other $macros {
        if {$other eq $inst} continue
        set facing [$other getBBox]
        if {[$facing yMin] >= [$box yMax] || [$facing yMax] <= [$box yMin]} continue
        if {$pins_east && [$facing xMin] >= $edge} {
            set gap [expr {min($gap, [um [expr {[$facing xMin] - $edge}]])}]
        } elseif {!$pins_east && [$facing xMax] <= $edge} {
            set gap [expr {min($gap, [um [expr {$edge - [$facing xMax]}]])}]
        }
    }
    set narrowest [expr {min($narrowest, $gap)}]
    if {$gap < $pin_channel_min} {
        lappend bad [format "%s faces a macro %.2f um away" [$inst getName] $gap]
    }
}
result [expr {![llength $bad]}] pin_channels \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : [format "narrowest %.2f um (at least %.0f um)" $narrowest $pin_channel_min]}]

# Keep-outs: no row reaches into a macro's halo
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$area yMax]} {
            lappend bad "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}
set halo_ok [expr {$macro_halo_x >= $target_halo_min_x && $macro_halo_y >= $target_halo_min_y}]
result [expr {$halo_ok && ![llength $bad]}] keep_outs \
    [expr {[llength $bad] ? [join [lrange $bad 0 2] "; "] : [format "no rows within %.1f um (x) and %.1f um (y) of a macro (at least %.1f and %.1f um)" \
        $macro_halo_x $macro_halo_y $target_halo_min_x $target_halo_min_y]}]

# Pin sides and layers
set sides {
    west  {{tx_pay_* rx_pay_*} {M4 M6}}
    east  {{tx_amp_* rx_amp_*} {M4 M6}}
    south {{axil_* rst_n axil_rst_n test_mode scan_* clk} {M5}}
}
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {side rule} $sides {
        foreach pattern [lindex $rule 0] {
            if {[string match $pattern $name]} {
                set want $side
                set layers [lindex $rule 1]
            }
        }
    }
    if {$want eq ""} {
        lappend bad "$name belongs to no side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend bad "$name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" :
                ([$box yMin] <= [$die yMin] ? "south" : "north"))}]
            set layer [[$box getTechLayer] getName]
            if {$side ne $want || $layer ni $layers} {
                lappend bad "$name on the $side edge on $layer"
            }
            if {$name eq "clk" && [um [expr {[$box xMin] - [$core xMin]}]] > $band_west} {
                lappend bad [format "clk lies %.1f um from the southwest corner" [um [expr {[$box xMin] - [$core xMin]}]]]
            }
        }
    }
    incr checked
}
result [expr {![llength $bad]}] pin_sides \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$checked ports on their edges and layers, clk at the southwest corner"}]

# Routing layers in the settings and on the pins
set bad {}
if {[lindex [split $signal_layers -] end] ne $signal_top_layer || $signal_top_layer ne "M7"} {
    lappend bad "signals route up to [lindex [split $signal_layers -] end]"
}
if {[lindex [split $clock_layers -] end] ne "M7"} {
    lappend bad "clocks route up to [lindex [split $clock_layers -] end]"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend bad "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $grid_layers $layer]} {
        lappend bad "the power grid has no straps on $layer"
    }
}
result [expr {![llength $bad]}] routing_layers \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signals M2 to M7, grid on [lsort [dict keys $grid_layers]]"}]

# Scan: trace each SI and scan_out back through buffers and inverter pairs to the flop or port that feeds it
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc feeder {net} {
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inverted]
        }
        if {![is_buffer $driver]} {
            return [list cell $driver $inverted]
        }
        set inverted [expr {$inverted ^ [is_inverter $driver]}]
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none "" $inverted]
}
set scan_flops 0
set successor {}
set bad {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    incr scan_flops
    lassign [feeder [[$inst findITerm SI] getNet]] kind source inverted
    if {$inverted} {
        lappend bad "[$inst getName] sees its scan input inverted"
    }
    if {$kind eq "port"} {
        dict set successor $source $inst
    } elseif {$kind eq "cell" && [string match "SDFH*" [[$source getMaster] getName]]} {
        dict set successor [$source getName] $inst
    } else {
        lappend bad "[$inst getName] takes its scan input from [expr {$kind eq "cell" ? [$source getName] : "nothing"}]"
    }
}
set last_flop {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    lassign [feeder [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]] kind source inverted
    if {$kind eq "cell" && !$inverted} {
        dict set last_flop [$source getName] "scan_out\[$chain\]"
    } else {
        lappend bad "scan_out\[$chain\] is not driven by a flop"
    }
}

# Walk each chain from its scan_in
set lengths {}
set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set key "scan_in\[$chain\]"
    set length 0
    while {[dict exists $successor $key] && $length <= $scan_flops} {
        set key [[dict get $successor $key] getName]
        incr length
    }
    if {![dict exists $last_flop $key] || [dict get $last_flop $key] ne "scan_out\[$chain\]"} {
        lappend bad "chain $chain ends after $length flops away from scan_out\[$chain\]"
    }
    lappend lengths $length
    incr on_chains $length
}
set mean [expr {double($on_chains) / $scan_chain_count}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0}]
if {$on_chains != $scan_flops} {
    lappend bad "$on_chains flops on chains out of $scan_flops scan flops"
}
if {$spread > $target_scan_chain_spread} {
    lappend bad [format "chain lengths differ by %.0f%% from the mean" [expr {100 * $spread}]]
}
result [expr {$scan_chain_count == 32 && ![llength $bad]}] scan_chains \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] :
        [format "%d chains of %d to %d flops, %d scan flops" $scan_chain_count \
            [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_flops]}]

# Scan enable: every scan flop listens to scan_en through a tree of buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set reached 0
set direct [llength [$scan_enable getITerms]]
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match "SDFH*" [[$inst getMaster] getName]]} {
            incr reached
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
result [expr {$reached == $scan_flops && $direct <= 64}] scan_enable \
    "$reached of $scan_flops scan enables reached, $direct loads on the port's own net (at most 64)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
