# Arete-DM clock tree

source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops that
# launch into them. They rejoin the register tree below, each through its own buffer.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    lappend srams $inst
    [$inst findITerm $sram_clock_pin] disconnect
}
puts "Took [llength $srams] SRAM clock pins off the clock net"

# Take the divider off the net
# It is clocked from the clock pin's own net below, so that the AXI tree does not start behind a leaf.
set dividers {}
foreach inst [$block getInsts] {
    if {[string match $divider_pattern [$inst getName]]} { lappend dividers $inst }
}
if {[llength $dividers] != 1} {
    error "cts: [llength $dividers] instances match the divider pattern $divider_pattern"
}
set divider [lindex $dividers 0]
set divider_clock [$divider findITerm CLK]
set root_net [$divider_clock getNet]
$divider_clock disconnect

# Build the tree
# The tree builder passes by a clock net under dont_touch, so the spare gates' nets are let go meanwhile.
set spare_clocks [spare_objects Nets _*_clock]
foreach net $spare_clocks {
    $net setDoNotTouch 0
}
build_clock_tree -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_sink_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr $cts_ndr
foreach net $spare_clocks {
    $net setDoNotTouch 1
}

# Time with the built tree
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
$divider_clock connect $root_net
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late clock arrival at a pin, at one corner, or midway between early and late as the clock check takes it
proc clock_arrival {pin corner clock {side late}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts "cts: no arrival of $clock at [get_full_name $pin]"
        return ""
    }
    if {$side eq "middle"} {
        return [expr {($early + $late) / 2}]
    }
    return $late
}

# Mean arrival, midway between early and late, at a sample of a clock's registers
proc register_mean {clock corner step} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[incr index] % $step} continue
        if {[get_property [$pin instance] is_macro]} continue
        set time [clock_arrival $pin $corner $clock middle]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    return [expr {$total / $count}]
}

# Take the fast flavour for the divider and the AXI clock multiplexer
replace_cell [get_cells [$divider getName]] $divider_cell
replace_cell [get_cells -of_objects $axil_clock_pin] $axil_mux_cell

# Clock the divider from the corner
# A buffer at the clock pin drives the wire to a second one beside the divider, so that neither the pin
# nor the divider sees the long wire's slew.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set divider_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "lib_pin_name == CLK"]
set location [$divider getLocation]
set local [insert_buffer -buffer_cell $divider_local_buffer -load_pins $divider_pin \
    -buffer_name divider_clock_local -net_name divider_clock_local \
    -location [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]]
set pin_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell $divider_corner_buffer -load_pins [get_pins [get_name $local]/A] \
    -buffer_name divider_clock_corner -net_name divider_clock_corner \
    -location [list [expr {double([$pin_box xMin]) / $micron}] [expr {double([$pin_box yMin]) / $micron + 1.0}]]
estimate_parasitics -placement

# Delay the divider's data loads
# The divider is clocked about 200 ps ahead of the core registers whose enables it drives. Hold repair
# padded those paths behind the gates where they meet core-domain logic, which took the setup slack of
# the core paths through the same gates, so a chain at the divider's output takes the padding instead.
set divider_output [get_pins -of_objects [get_cells [$divider getName]] -filter "direction == output"]
set mux_name [get_full_name [get_cells -of_objects $axil_clock_pin]]
proc cell_name {pin} {
    get_full_name [get_cells -of_objects $pin]
}
proc output_loads {cell} {
    get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"
}

# The inverter between the divider and the clock multiplexer also drives data, so its other loads form a
# group of their own.
set divider_groups {}
set loads {}
foreach pin [output_loads [get_cells [$divider getName]]] {
    if {[cell_name $pin] eq [$divider getName] || [cell_name $pin] eq $mux_name} continue
    set next [output_loads [get_cells -of_objects $pin]]
    if {$mux_name in [lmap other $next { cell_name $other }]} {
        set branch {}
        foreach other $next {
            if {[cell_name $other] ne $mux_name} { lappend branch $other }
        }
        if {[llength $branch]} { lappend divider_groups $branch }
        continue
    }
    lappend loads $pin
}
if {[llength $loads]} { lappend divider_groups $loads }
proc hold_slack_through {pins} {
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}
set location [$divider getLocation]
set divider_xy [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
set count 0
for {set round 0} {$round < $divider_data_buffers_max} {incr round} {
    set added 0
    foreach group $divider_groups {
        if {[hold_slack_through $group] >= $divider_data_hold_aim} continue
        insert_buffer -buffer_cell $divider_data_buffer -load_pins $group -buffer_name divider_data_$count \
            -net_name divider_data_$count -location $divider_xy
        incr count
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
foreach group $divider_groups {
    puts [format "divider: %d data loads at hold slack %.1f ps" [llength $group] [hold_slack_through $group]]
}
puts "divider: $count data delay buffers"

# Hang each SRAM clock pin on a buffer of its own
# The buffer takes the clock from the ungated tree net whose arrival, plus the buffer, leads the SRAM's
# input flops by the planned margin, so that SRAM input hold needs few buffers.
proc driving_flop {iterm} {
    for {set step 0} {$step < 6} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}
set buffer_master [$db findMaster $sram_clock_buffer]
set index 0
foreach inst $srams {
    set flop ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne $sram_clock_pin} {
            set flop [driving_flop $pin]
            if {$flop ne ""} break
        }
    }
    if {$flop eq ""} {
        error "cts: no flop drives the inputs of [$inst getName]"
    }
    set flop_pin [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == CLK"]
    set flop_time [clock_arrival $flop_pin slow core_clk]
    if {$flop_time eq ""} {
        error "cts: [$flop getName] has no clock arrival"
    }
    set target [expr {$flop_time - $sram_clock_lead - $sram_buffer_delay}]

    # Walk up the tree from the flop and keep the nets above its clock gate
    # A net below the gate would stop the SRAM's clock with the gate's enable.
    set net [[$flop findITerm CLK] getNet]
    set candidates {}
    for {set level 0} {$level < 16} {incr level} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            set candidates {}
        } else {
            set at [clock_arrival [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] slow core_clk]
            if {$at ne ""} {
                lappend candidates [list $net [expr {abs($at - $target)}]]
            }
        }
        set input [$driver_inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver_inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    if {![llength $candidates]} {
        error "cts: no ungated clock net above [$flop getName]"
    }
    lassign [lindex [lsort -real -index 1 $candidates] 0] best best_gap

    set clock_pin [$inst findITerm $sram_clock_pin]
    set box [$clock_pin getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    puts [format "%s: clocked from %s, %.1f ps off the aim, beside %s" [$inst getName] [$best getName] $best_gap [$flop getName]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock pins of the worst setup path between two registers, gating checks aside
proc worst_pair {} {
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
        set pins {}
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            set cell [get_cells -quiet -of_objects $end]
            if {![llength $cell] || [string match ICG* [get_property $cell ref_name]]} break
            set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
            if {![llength $clock_pin]} break
            lappend pins [lindex $clock_pin 0]
        }
        if {[llength $pins] == 2} {
            return [list $pins [get_property $path slack]]
        }
    }
    puts "cts: no setup path between two registers among the worst 200"
    return ""
}
proc report_pair {label pins} {
    lassign $pins launch capture
    set launch_time [clock_arrival $launch slow core_clk]
    set capture_time [clock_arrival $capture slow core_clk]
    if {$launch_time eq "" || $capture_time eq ""} return
    puts [format "%s: launch %s at %.1f ps, capture %s at %.1f ps, skew %.1f ps" $label [get_full_name $launch] \
        $launch_time [get_full_name $capture] $capture_time [expr {$capture_time - $launch_time}]]
}

# Balance the gated sub-trees
# The tree builder balances each gated sub-tree on its own, so registers under gates of different depth
# can see the edge tens of picoseconds apart on one path.
if {$clock_balance} {
    set before [worst_pair]
    if {$before ne ""} {
        report_pair "worst path before balancing, slack [format %.1f [lindex $before 1]] ps" [lindex $before 0]
    }
    balance_clock_tree
    detailed_placement
    estimate_parasitics -placement
    if {$before ne ""} {
        report_pair "same pair after balancing" [lindex $before 0]
    }
    set after [worst_pair]
    if {$after ne ""} {
        report_pair "worst path after balancing, slack [format %.1f [lindex $after 1]] ps" [lindex $after 0]
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Skew the capture registers of the worst setup paths
# A register that captures a failing path and has room on its onward paths and at its inputs' hold takes
# a buffer on its clock pin, so that the edge reaches it later. Registers on one leaf net share a buffer.
if {$clock_skew_capture} {
    set groups {}
    set seen {}
    set considered 0
    set refused_onward 0
    set refused_hold 0
    set need [expr {$skew_capture_delay + $skew_capture_margin}]
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $skew_capture_paths \
            -endpoint_path_count 1 -slack_max 0] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {![llength $cell]} continue
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} continue
        incr considered
        set onward [find_timing_paths -path_delay max -from $cell -group_path_count 1]
        if {[llength $onward] && [get_property [lindex $onward 0] slack] < $need} {
            incr refused_onward
            continue
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
        set hold [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
        if {[llength $hold] && [get_property [lindex $hold 0] slack] < $need} {
            incr refused_hold
            continue
        }
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set index 0
    set moved 0
    foreach net [dict keys $groups] {
        set pins [dict get $groups $net]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + double([$box xMin]) / $micron}]
            set y [expr {$y + double([$box yMin]) / $micron}]
        }
        insert_buffer -buffer_cell $skew_capture_buffer -load_pins $pins -buffer_name skew_capture_$index \
            -net_name skew_capture_$index -location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
        incr moved [llength $pins]
        incr index
    }
    puts "skew_capture: $considered failing capture registers, $refused_onward refused for onward slack,\
        $refused_hold for hold, $moved delayed by $index buffers"
    detailed_placement
    estimate_parasitics -placement
    if {[info exists before] && $before ne ""} {
        report_pair "first pair after skewing" [lindex $before 0]
    }
    set after [worst_pair]
    if {$after ne ""} {
        report_pair "worst path after skewing, slack [format %.1f [lindex $after 1]] ps" [lindex $after 0]
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}

# Repair setup, then hold at both corners
tree_repair_setup
repair_timing -setup -setup_margin $cts_setup_margin
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
detailed_placement

# Balance the forwarded clock pin with the AXI registers
# The AXI port budgets count from this pin, so it is delayed by a chain of buffers to the registers' edge.
# The pin hangs on the AXI tree behind the divider, so the divider's delay below moves both together.
estimate_parasitics -placement
set axil_mean [register_mean axil_clk slow 1]
set port [$block findBTerm axil_aclk]
set port_box [$port getBBox]
set forward_master [$db findMaster $forward_delay_buffer]
for {set count 0} {$count <= $forward_buffers_max} {incr count} {
    set driver ""
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    set port_time [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow axil_clk middle]
    if {$port_time eq ""} break
    puts [format "axil_aclk pin at %.1f ps, AXI registers at %.1f ps, %d delay buffers" $port_time $axil_mean $count]
    if {$port_time > $axil_mean - $forward_offset_max || $count == $forward_buffers_max} break
    # The port's net keeps the port's name, which a netlist gives it anyway, so the net before the new
    # buffer takes a name of its own.
    set net [$port getNet]
    $net rename "axil_aclk_stage_$count"
    set buffer [odb::dbInst_create $block $forward_master "axil_aclk_delay_$count"]
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] + round(($count + 1) * $row_height * $micron)}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block axil_aclk]
    $delayed setSigType CLOCK
    $port disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $port connect $delayed
    global_connect
    estimate_parasitics -placement
}

# Bring the AXI registers to the core registers' mean
# The divider is clocked off the corner so that the AXI tree below it starts level with the core tree's
# leaves, but the tree builder balances each clock on its own, so buffers before the divider's clock pin
# take up the rest. It follows hold repair and the forwarded pin's buffers, since the first of these
# takes the pin's load off the AXI tree and moves the registers' edge about 16 ps earlier. The constraints
# are read again before each measure, so that the port budgets follow the AXI clock.
proc clock_means {} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    return [list [register_mean core_clk slow 25] [register_mean axil_clk slow 1]]
}
detailed_placement
lassign [clock_means] core_mean axil_mean
puts [format "AXI registers at %.1f ps, core registers at %.1f ps" $axil_mean $core_mean]
set divider_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "lib_pin_name == CLK"]
set location [$divider getLocation]
set divider_xy [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
for {set count 0} {$count < $divider_delay_buffers_max && $core_mean - $axil_mean > $axil_offset_stop} {incr count} {
    insert_buffer -buffer_cell $divider_delay_buffer -load_pins $divider_pin -buffer_name divider_clock_delay_$count \
        -net_name divider_clock_delay_$count -location $divider_xy
    detailed_placement
    lassign [clock_means] core_mean axil_mean
    puts [format "AXI registers at %.1f ps after %d divider delay buffers, core registers at %.1f ps" \
        $axil_mean [expr {$count + 1}] $core_mean]
}
if {$core_mean - $axil_mean > $axil_offset_stop} {
    puts [format "cts: AXI registers still %.1f ps ahead of the core mean" [expr {$core_mean - $axil_mean}]]
}

# Repair hold into the AXI registers, which now see the edge later
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
detailed_placement
check_placement -verbose

# Report timing and the tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.txt
source flow/clock_report.tcl
report_design_area

source flow/save.tcl
