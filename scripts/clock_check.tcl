# Arete-DM clock tree check

source flow/settings.tcl
set_thread_count 4
set failed 0
proc fail {message} {
    puts "clock_check: FAIL, $message"
    exit 1
}
proc result {ok name detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}
proc figure {name value} {
    puts [format "FIGURE %s %.1f" $name $value]
}

# Inputs
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    fail "no layout given in CHECK_DEF"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $sdc $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Limits at SS
set insertion_core_max 380.0
set insertion_axil_max 450.0
set skew_max 60.0
set offset_max 30.0
set clock_slew_max 60.0

# Read the layout at the slow corner
puts "clock_check: reading $::env(CHECK_DEF) at SS"
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Refuse a layout whose clock port still drives the registers directly
set clock_net [[$block findBTerm clk] getNet]
set clock_loads [llength [$clock_net getITerms]]
if {$clock_loads > 16} {
    fail "no clock tree is built, net [$clock_net getName] drives $clock_loads pins directly (clocks are ideal before the tree)"
}
puts "clock_check: net [$clock_net getName] drives $clock_loads pins"

# Parasitics: the given SPEF, else extraction of the routed wires, else placement estimates
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    puts "clock_check: parasitics from $spef"
    read_spef $spef
} elseif {[$clock_net getWire] ne "NULL"} {
    puts "clock_check: parasitics extracted from the routed wires"
    # Rename nets that carry an instance's name, which SPEF cannot tell apart
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            puts "clock_check: note, net [$net getName] renamed [$net getName]_net, the name of an instance too"
            $net rename [$net getName]_net
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # The timer sees extracted parasitics only once they are read back as SPEF
    set spef_channel [file tempfile spef /tmp/clock_check.spef]
    close $spef_channel
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    puts "clock_check: parasitics estimated from placement"
    # Clock wires are estimated on the layer that the flow routes them on
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
}

# Refuse timing on wires without parasitics
if {$spef ne "" || [$clock_net getWire] ne "NULL"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation report"
    }

    # Outputs that drive nothing have no wire, so only drivers with a load count. The spare gates' outputs
    # have no net at all. A pin that cannot be found counts as loaded.
    set loaded 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$iterm ne "NULL" && $net eq "NULL"} continue
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr loaded
        }
    }
    if {$loaded > 100} {
        fail "$loaded drivers with a load have no parasitics"
    }
    puts "clock_check: $unannotated drivers without parasitics, $loaded of them with a load"
}

# Let the spare clock gates' enables float, in memory only
# The open timer takes the output of a gate whose enable is tied high for a constant and drops the clock
# behind it. The clock arc's delay does not depend on the enable.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm ENA] disconnect
    }
}

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach name {core_clk axil_clk axil_aclk} {
    if {![llength [get_clocks -quiet $name]]} {
        fail "$sdc defines no clock $name"
    }
}

# Collect the rising-edge sinks of a clock as {pin early late slew x y}, registers and SRAMs apart
proc sink {pin edge} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}] [get_property $pin slew_max] $x $y
}
proc sinks {clock_name skip} {
    set clock [get_clocks $clock_name]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $skip [get_full_name [$pin instance]]]} continue
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        # all_registers also names the registers of clocks generated from this one
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        lappend registers [sink $pin $edge]
    }
    set macros {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
        if {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            lappend macros [sink $pin $edge]
        }
    }
    return [list $registers $macros]
}
proc column {entries index} {
    lmap entry $entries { lindex $entry $index }
}
proc middles {entries} {
    lmap entry $entries { expr {([lindex $entry 1] + [lindex $entry 2]) / 2} }
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Find the divider, the register behind the AXI clock's definition, which is clocked early on purpose
puts "clock_check: timing the clock network"
set divider {}
foreach source [get_property [get_clocks axil_clk] sources] {
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
        while {[llength $driver] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [get_property [$driver instance] ref_name]]} {
            set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] -filter "direction == output"]
        }
        if {[llength $driver] == 1 && [llength [get_pins -of_objects [$driver instance] -filter "is_register_clock == 1"]]} {
            dict set divider [get_full_name [$driver instance]] 1
        }
    }
}
if {[dict size $divider] != 1} {
    fail "found [dict size $divider] registers behind the AXI clock, expected the divider alone"
}
puts "clock_check: divider [dict keys $divider], left out of the core registers"

lassign [sinks core_clk $divider] core_registers core_macros
lassign [sinks axil_clk $divider] axil_registers axil_macros
set divider_pin [get_pins -of_objects [get_cells [dict keys $divider]] -filter "name == CLK"]
figure divider_arrival_ps [lindex [sink $divider_pin 0.0] 2]
if {![llength $core_registers] || ![llength $axil_registers]} {
    fail "core_clk has [llength $core_registers] registers and axil_clk [llength $axil_registers]"
}
if {[llength $axil_macros]} {
    fail "axil_clk reaches [llength $axil_macros] macros"
}

# Insertion delay, late arrival at SS
set core_insertion [tcl::mathfunc::max {*}[column $core_registers 2]]
set sram_insertion [expr {[llength $core_macros] ? [tcl::mathfunc::max {*}[column $core_macros 2]] : 0.0}]
set axil_insertion [tcl::mathfunc::max {*}[column $axil_registers 2]]
# The port's own pin carries the forwarded clock's arrival
set port [sta::find_pin axil_aclk]
set port_early [get_property $port arrival_min_rise]
set port_late [get_property $port arrival_max_rise]
if {![string is double -strict $port_late]} {
    fail "no clock arrival at port axil_aclk"
}
figure core_insertion_max_ps $core_insertion
figure core_sram_insertion_max_ps $sram_insertion
figure axil_insertion_max_ps $axil_insertion
figure axil_aclk_insertion_ps $port_late
result [expr {$core_insertion <= $insertion_core_max && $sram_insertion <= $insertion_core_max}] core_insertion \
    [format "%.1f ps at %d registers, %.1f ps at %d SRAM clock pins (at most %.0f)" \
        $core_insertion [llength $core_registers] $sram_insertion [llength $core_macros] $insertion_core_max]
result [expr {$axil_insertion <= $insertion_axil_max && $port_late <= $insertion_axil_max}] axil_insertion \
    [format "%.1f ps at %d registers, %.1f ps at axil_aclk (at most %.0f)" \
        $axil_insertion [llength $axil_registers] $port_late $insertion_axil_max]

# Skew per domain, on the arrival midway between early and late
set core_middles [middles $core_registers]
set axil_middles [middles $axil_registers]
set core_skew [spread $core_middles]
set axil_skew [spread $axil_middles]
figure core_skew_ps $core_skew
figure axil_skew_ps $axil_skew
result [expr {$core_skew <= $skew_max}] core_skew [format "%.1f ps from %.1f to %.1f ps (at most %.0f)" \
    $core_skew [tcl::mathfunc::min {*}$core_middles] [tcl::mathfunc::max {*}$core_middles] $skew_max]
result [expr {$axil_skew <= $skew_max}] axil_skew [format "%.1f ps from %.1f to %.1f ps (at most %.0f)" \
    $axil_skew [tcl::mathfunc::min {*}$axil_middles] [tcl::mathfunc::max {*}$axil_middles] $skew_max]

# Name the earliest and latest core registers
set ranked [lsort -real -index 1 [lmap entry $core_registers middle $core_middles { list [lindex $entry 0] $middle }]]
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "clock_check: core register %-60s %6.1f ps" {*}$entry]
}

# AXI registers and the forwarded clock against the core registers' mean
set core_mean [mean $core_middles]
set axil_offset [expr {[mean $axil_middles] - $core_mean}]
set port_offset [expr {($port_early + $port_late) / 2 - $core_mean}]
figure core_mean_arrival_ps $core_mean
figure axil_offset_ps $axil_offset
figure axil_aclk_offset_ps $port_offset
result [expr {abs($axil_offset) <= $offset_max && abs($port_offset) <= $offset_max}] axil_offset \
    [format "AXI registers %+.1f ps, axil_aclk %+.1f ps from the core mean of %.1f ps (at most %.0f)" \
        $axil_offset $port_offset $core_mean $offset_max]

# Skew within each lane tile and band, and the SRAMs' lead over their tile's registers
source flow/tiles.tcl
set areas {}
for {set lane 0} {$lane < $tile_columns * $tile_rows} {incr lane} {
    lappend areas "tile $lane" $tile_box($lane)
}
foreach region {south west east centre_west centre_east} {
    lappend areas $region $region_box($region)
}
proc within {entry box} {
    global dbu
    set x [expr {double([lindex $entry 4]) / $dbu}]
    set y [expr {double([lindex $entry 5]) / $dbu}]
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
set tile_skew_worst 0.0
set sram_lead_min 1e9
set sram_lead_max -1e9
foreach {area box} $areas {
    set members {}
    foreach entry $core_registers {
        if {[within $entry $box]} {
            lappend members $entry
        }
    }
    if {![llength $members]} {
        puts "clock_check: $area holds no core registers"
        continue
    }
    set values [middles $members]
    set skew [spread $values]
    set line [format "clock_check: %-12s %5d registers, mean %6.1f ps, skew %5.1f ps" \
        $area [llength $members] [mean $values] $skew]
    if {[string match "tile *" $area]} {
        set tile_skew_worst [expr {max($tile_skew_worst, $skew)}]
    }
    foreach sram $core_macros {
        if {[within $sram $box]} {
            set lead [expr {[mean $values] - ([lindex $sram 1] + [lindex $sram 2]) / 2}]
            set sram_lead_min [expr {min($sram_lead_min, $lead)}]
            set sram_lead_max [expr {max($sram_lead_max, $lead)}]
            append line [format ", SRAM lead %+.1f ps" $lead]
        }
    }
    puts $line
}
figure tile_skew_max_ps $tile_skew_worst
if {[llength $core_macros]} {
    figure sram_lead_min_ps $sram_lead_min
    figure sram_lead_max_ps $sram_lead_max
}
result [expr {$tile_skew_worst <= $skew_max}] tile_skew \
    [format "worst tile %.1f ps (at most %.0f)" $tile_skew_worst $skew_max]

# Spare flops against the mean of their tile's other registers
# Each spare flop belongs to the nearest tile, as the flow gives out the spare groups.
set spare_registers {}
set lane_registers {}
foreach entry $core_registers {
    if {[string match ${spare_prefix}_* [lindex $entry 0]]} {
        lappend spare_registers $entry
    } else {
        lappend lane_registers $entry
    }
}
figure spare_flops [llength $spare_registers]
proc box_gap {entry box} {
    global dbu
    set x [expr {double([lindex $entry 4]) / $dbu}]
    set y [expr {double([lindex $entry 5]) / $dbu}]
    lassign $box x0 y0 x1 y1
    expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}
}
set spare_offsets {}
foreach entry $spare_registers {
    set tile 0
    for {set lane 1} {$lane < $tile_columns * $tile_rows} {incr lane} {
        if {[box_gap $entry $tile_box($lane)] < [box_gap $entry $tile_box($tile)]} {
            set tile $lane
        }
    }
    if {![info exists tile_mean($tile)]} {
        set members {}
        foreach lane_entry $lane_registers {
            if {[within $lane_entry $tile_box($tile)]} {
                lappend members $lane_entry
            }
        }
        if {![llength $members]} {
            fail "tile $tile holds no registers to set its spare flops against"
        }
        set tile_mean($tile) [mean [middles $members]]
    }
    dict lappend spare_offsets $tile [expr {[lindex [middles [list $entry]] 0] - $tile_mean($tile)}]
}
if {[llength $spare_registers]} {
    set spare_worst 0.0
    dict for {tile offsets} [lsort -stride 2 -integer -index 0 $spare_offsets] {
        set least [tcl::mathfunc::min {*}$offsets]
        set most [tcl::mathfunc::max {*}$offsets]
        set spare_worst [expr {max($spare_worst, abs($least), abs($most))}]
        puts [format "clock_check: tile %-2d %2d spare flops, %+6.1f to %+6.1f ps from the tile's mean of %.1f ps" \
            $tile [llength $offsets] $least $most $tile_mean($tile)]
    }
    figure spare_clock_offset_max_ps $spare_worst
    result [expr {$spare_worst <= $target_spare_clock_offset_max}] spare_clock \
        [format "%d spare flops, the farthest %.1f ps from its tile's mean (at most %.1f)" \
            [llength $spare_registers] $spare_worst $target_spare_clock_offset_max]
} elseif {$spare_pitch > 0} {
    result 0 spare_clock "no spare flops, although the settings place spares"
} else {
    result 1 spare_clock "not applicable, the settings place no spares and the layout has none"
}

# Transition at every clock pin: registers, SRAMs and clock gates
set slews [concat $core_registers $core_macros $axil_registers]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
    lappend slews [list [get_full_name $pin] 0 0 [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 3 $slews]
set clock_slew [lindex $slews 0 3]
foreach entry [lrange $slews 0 2] {
    puts [format "clock_check: clock pin %-60s slew %6.1f ps" [lindex $entry 0] [lindex $entry 3]]
}
figure clock_pin_slew_max_ps $clock_slew
result [expr {$clock_slew <= $clock_slew_max}] clock_slew \
    [format "%.1f ps worst over %d clock pins (at most %.0f)" $clock_slew [llength $slews] $clock_slew_max]

puts "clock_check: [expr {$failed ? "FAIL, $failed limits missed" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
