# Arete-DM clock skew between two register groups of each lane

source flow/settings.tcl
set_thread_count 4
proc fail {message} {
    puts "pair_skew: FAIL, $message"
    exit 1
}

# Inputs
foreach name {CHECK_DEF CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set launch_pattern [expr {[info exists ::env(PAIR_LAUNCH)] ? $::env(PAIR_LAUNCH) : "u_inv.data_middle_fields*"}]
set capture_pattern [expr {[info exists ::env(PAIR_CAPTURE)] ? $::env(PAIR_CAPTURE) : "u_inv.position1*"}]
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Read the layout at the slow corner with its parasitics
puts "pair_skew: reading $::env(CHECK_DEF) at SS"
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock arrival at the registers that match a pattern, by lane: late at launch, early at capture, as setup
# sees them with the derates and before the reconvergence credit
proc arrivals {pattern property} {
    set found {}
    foreach cell [get_cells -quiet *$pattern] {
        if {![regexp $::lane_pattern [get_full_name $cell] -> lane]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {![llength $pin]} continue
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        dict lappend found $lane $arrival
    }
    return $found
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set launches [arrivals $launch_pattern arrival_max_rise]
set captures [arrivals $capture_pattern arrival_min_rise]

# Report each lane and the worst
set lanes 0
set worst ""
for {set lane 0} {$lane < $tile_columns * $tile_rows} {incr lane} {
    if {![dict exists $launches $lane] || ![dict exists $captures $lane]} {
        fail "lane $lane has no register matching $launch_pattern or $capture_pattern"
    }
    set launch [mean [dict get $launches $lane]]
    set capture [mean [dict get $captures $lane]]
    set skew [expr {$capture - $launch}]
    set extreme [expr {[tcl::mathfunc::min {*}[dict get $captures $lane]] - [tcl::mathfunc::max {*}[dict get $launches $lane]]}]
    puts [format "pair_skew: lane %2d launch %.1f ps (%d registers), capture %.1f ps (%d registers), means %.1f ps apart, earliest capture %.1f ps from latest launch" \
        $lane $launch [llength [dict get $launches $lane]] $capture [llength [dict get $captures $lane]] $skew $extreme]
    if {$worst eq "" || $extreme < $worst} {
        set worst $extreme
    }
    incr lanes
}
puts [format "FIGURE pair_skew_worst_ps %.1f" $worst]
puts [format "pair_skew: worst %.1f ps, from the latest launch to the earliest capture of one lane" $worst]
puts "pair_skew: $lanes lanes, $launch_pattern to $capture_pattern"
