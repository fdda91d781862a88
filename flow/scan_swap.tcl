# Arete-DM scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Flop masters and their scan twins, by threshold flavour
set flop_twin {}
foreach {flop scan} $scan_flop_map {
    foreach flavour $vt_flavours {
        dict set flop_twin ${flop}_ASAP7_75t_$flavour [$db findMaster ${scan}_ASAP7_75t_$flavour]
    }
}
proc is_flop {inst} {
    string match "*DFF*" [[$inst getMaster] getName]
}
proc driver_inst {net} {
    if {$net eq "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
proc through_buffers {inst} {
    while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set inst [driver_inst [$iterm getNet]] }
        }
    }
    return $inst
}

# Walk back from axil_aclk to the clock divider, which stays off the chains
set excluded {}
set frontier [list [driver_inst [[$block findBTerm axil_aclk] getNet]]]
while {[llength $frontier] && ![llength $excluded]} {
    set next {}
    foreach inst $frontier {
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [driver_inst [$iterm getNet]]
            if {$driver eq "NULL"} continue
            if {[is_flop $driver]} {
                dict set excluded [$driver getName] "clock divider"
            } else {
                lappend next $driver
            }
        }
    }
    set frontier $next
}
if {[dict size $excluded] != 1} {
    error "scan_swap.tcl: expected one clock divider before axil_aclk, found [dict size $excluded]"
}

# Keep each synchronizer's first stage off the chains: its D comes from outside its own synchronizer
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_flop $inst] || ![string match $scan_sync_pattern $name]} continue
    set parent [string range $name 0 [string last . $name]]
    set driver [through_buffers [driver_inst [[$inst findITerm D] getNet]]]
    if {$driver eq "NULL" || ![is_flop $driver] || [string first $parent [$driver getName]] != 0} {
        dict set excluded $name "synchronizer first stage"
    }
}
dict for {name reason} $excluded {
    puts "Off the scan chains: $name ($reason)"
}

# Swap every other flop for its scan twin and tie its scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop $inst] || [dict exists $excluded [$inst getName]]} continue
    if {![dict exists $flop_twin $master]} {
        dict incr left $master
        continue
    }

    # The scan twin has two more pins, so it replaces the flop under the same name.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $flop_twin $master] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan flops: $swapped, kept plain: [dict size $excluded]"
if {[dict size $left]} {
    error "scan_swap.tcl: flops without a scan twin: $left"
}
