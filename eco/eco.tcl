# Arete-DM B0 hold and transition ECO

source flow/load.tcl
source eco/settings.tcl
set block [ord::get_db_block]
set final $::env(ECO_FINAL)
file mkdir [file dirname $final]

# Time with the built tree and the B0 constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Read sign-off's parasitics of A0, one file per corner
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow SS fast FF} {
    puts "eco: reading $spef_dir/$file.spef for the $corner corner"
    read_spef -corner $corner $spef_dir/$file.spef
}

# Let the tool's own settings in, where the build gives them
if {[info exists ::env(ECO_TOOL_HOOK)] && $::env(ECO_TOOL_HOOK) ne ""} {
    source $::env(ECO_TOOL_HOOK)
}

# Report setup, hold per corner and transition misses
proc report_b0 {label} {
    foreach corner {slow fast} {
        set setup [find_timing_paths -path_delay max -scenes $corner -sort_by_slack]
        set hold [find_timing_paths -path_delay min -scenes $corner -sort_by_slack]
        set failing [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max -1e-6]
        puts [format "eco: %s %s setup WNS %.1f ps, hold worst %.1f ps, hold failing endpoints %d" $label $corner \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack] [llength $failing]]
    }
    with_output_to_variable slew { report_check_types -max_slew -violators -digits 1 }
    set pins [regexp -all -line {\(VIOLATED\)\s*$} $slew]
    puts "eco: $label transition misses $pins pins"
    if {$pins} {
        puts $slew
    }
    report_tns -digits 1
    report_tns -min -digits 1
}
report_b0 before

# Keep the clock tree as it is
set clock_nets {}
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [get_nets [$net getName]]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend clock_drivers [get_cells [[$pin getInst] getName]]
        }
    }
}
set_dont_touch $clock_nets
set_dont_touch $clock_drivers
puts "eco: [llength $clock_nets] clock nets and their drivers are dont_touch"

# Note every cell's master and place, and every net's pins
proc is_physical {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::physical_cells {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
}
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
set a0_instances [dict size $start_cells]
puts "eco: A0 has $a0_instances instances besides taps and fillers"

# Open the routed layout for edits
remove_fillers
global_route -start_incremental

# Repair transition at 75 ps, then hold at both corners with delay cells
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
report_b0 repaired

# Legalize only the new and resized cells
proc changed_cells {} {
    global block start_cells
    set added {}
    set resized {}
    set moved {}
    foreach inst [$block getInsts] {
        if {[is_physical $inst]} continue
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $start_cells $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $inst
        }
    }
    list $added $resized $moved
}
lassign [changed_cells] added resized moved
set editable [concat $added $resized $moved]
set locked 0
foreach inst [$block getInsts] {
    if {[is_physical $inst] || $inst in $editable} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "eco: $locked unchanged cells locked for legalization"
detailed_placement
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Count what changed against A0
lassign [changed_cells] added resized moved
set removed 0
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + $removed}]
set changed_max [expr {int($eco_changed_share_max * $a0_instances)}]
puts "eco: added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed"
puts "eco: changed $changed of $a0_instances instances, limit $changed_max"
foreach {kind cells} [list added $added resized $resized moved $moved] {
    foreach inst [lrange $cells 0 19] {
        puts "eco: $kind [$inst getName] [[$inst getMaster] getName]"
    }
}
if {$changed > $changed_max} {
    error "eco: $changed changed instances, over $changed_max"
}

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [concat $added $resized $moved] {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken off"

# Route the touched nets
unset_dont_touch $clock_nets
unset_dont_touch $clock_drivers
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Fill the empty sites again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count nets that have pins to join and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "eco: unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wire"
}

# Save the database and the final views
write_db $::env(ECO_OUTPUT).odb
write_def $final.def
write_verilog -remove_cells $physical_cells $final.v
write_sdc $final.sdc
puts "eco: wrote $::env(ECO_OUTPUT).odb and $final.def, .v and .sdc"

# Time on extracted wires
# The timer keeps the parasitics that were read until the extraction is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
read_spef $::env(ECO_OUTPUT).spef
report_b0 routed
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.txt
report_design_area
