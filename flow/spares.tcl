# Arete-DM spare gate groups

set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares.tcl: no master $name"
    }
    return $master
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Count the lane registers by the clock gates between them and the clock root
set depths {}
foreach inst [$block getInsts] {
    if {![regexp $lane_pattern [$inst getName]] || [is_gate $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set depth 0
    set driver [clock_driver [$clock getNet]]
    while {$driver ne "NULL" && [is_gate $driver] && $depth < 8} {
        incr depth
        set driver [clock_driver [[$driver findITerm CLK] getNet]]
    }
    dict incr depths $depth
}
set depths [lsort -stride 2 -integer -index 0 $depths]
puts "Lane registers by clock gate depth: [join [lmap {depth count} $depths { string cat "$depth: $count" }] {, }]"
set usual_depth [lindex [lsort -stride 2 -integer -index 1 -decreasing $depths] 0]
if {$usual_depth != 1} {
    error "spares.tcl: most lane registers sit $usual_depth clock gates deep, and a spare flop gets one gate"
}

# Take each lane's first-level gates: their master and the net that clocks them
set lane_gates {}
foreach inst [$block getInsts] {
    if {![is_gate $inst] || ![regexp $lane_pattern [$inst getName] -> lane]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [is_gate $driver]} continue
    dict lappend lane_gates $lane [list [[$inst getMaster] getName] [$net getName]]
}
proc most_common {values} {
    set counts {}
    foreach value $values {
        dict incr counts $value
    }
    lindex [lsort -stride 2 -integer -index 1 -decreasing $counts] 0
}

# Lay the group's cells out in a row, tie first and flop last
set layout {}
set group_width 0
lappend layout tie_low [find_master $spare_tie_low]
foreach {name count} $spare_cells {
    if {![regexp {^([A-Z]+[0-9]*)x} $name -> function]} {
        error "spares.tcl: cannot name the function of $name"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend layout [string tolower $function]_$i [find_master $name]
    }
}
lappend layout flop [find_master $spare_flop]
foreach {role master} $layout {
    incr group_width [$master getWidth]
}

# Collect the row pieces, which the rows were cut into around the macros and their halos
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

# Put each group in the row piece nearest the centre of its grid cell
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch - 1e-6))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch - 1e-6))}]
set cell_x [expr {($core_x1 - $core_x0) / $columns}]
set cell_y [expr {($core_y1 - $core_y0) / $rows}]
set groups {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set aim_x [expr {round(($core_x0 + ($column + 0.5) * $cell_x) * $dbu)}]
        set aim_y [expr {round(($core_y0 + ($row + 0.5) * $cell_y) * $dbu)}]
        set best ""
        foreach piece $pieces {
            lassign $piece x0 y0 x1 orient
            if {$x1 - $x0 < $group_width} continue
            set x [expr {min(max($aim_x - $group_width / 2, $x0), $x1 - $group_width)}]
            set x [expr {$x0 + ($x - $x0) / $site * $site}]
            set gap [expr {hypot($x + $group_width / 2 - $aim_x, $y0 + $row_step / 2 - $aim_y)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $x $y0 $piece]
            }
        }
        if {$best eq ""} {
            error "spares.tcl: no row has room for a group"
        }
        lappend groups [lrange $best 1 end]
    }
}
puts "Spare groups: [llength $groups] on a grid of $columns by $rows"

# Give each group to the nearest lane tile
proc box_gap {x y box} {
    lassign $box x0 y0 x1 y1
    expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}
}
set tile_groups {}
set group_tile {}
for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [lindex $groups $group] x y
    set x [expr {double($x + $group_width / 2) / $dbu}]
    set y [expr {double($y + $row_step / 2) / $dbu}]
    set nearest 0
    for {set lane 1} {$lane < $tile_columns * $tile_rows} {incr lane} {
        if {[box_gap $x $y $tile_box($lane)] < [box_gap $x $y $tile_box($nearest)]} {
            set nearest $lane
        }
    }
    dict lappend tile_groups $nearest $group
    lappend group_tile $nearest
}

# Give each tile one always-on gate, in the group nearest the middle of the tile's groups
# The gate copies the master of the lane's own gates and hangs on the net that clocks them, so the spare
# flops sit one gate deep like most lane registers. A gate in every group made four times as many new
# sinks for the tree builder, which then built the whole core tree later.
set gate_host {}
dict for {lane members} $tile_groups {
    if {![dict exists $lane_gates $lane]} {
        error "spares.tcl: lane $lane has no clock gates to copy"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach group $members {
        lassign [lindex $groups $group] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set host [lindex $members 0]
    foreach group $members {
        lassign [lindex $groups $group] x y
        lassign [lindex $groups $host] host_x host_y
        if {hypot($x - $mean_x, $y - $mean_y) < hypot($host_x - $mean_x, $host_y - $mean_y)} {
            set host $group
        }
    }
    set gates [dict get $lane_gates $lane]
    dict set gate_host $host [list $lane [most_common [lmap gate $gates { lindex $gate 0 }]] \
        [most_common [lmap gate $gates { lindex $gate 1 }]]]
}

# Place a cell or make a net, and list it to be kept from repair and the tree builder once it is wired
set spare_insts {}
set spare_nets {}
proc place_spare {master name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spare_insts $inst
    return $inst
}
proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::spare_nets $net
    return $net
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# Build the groups
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_flops {}
set report_lines {}
for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [lindex $groups $group] x y piece
    lassign $piece piece_x0 piece_y0 piece_x1 orient
    set name ${spare_prefix}_$group
    set cells $layout
    set width $group_width
    if {[dict exists $gate_host $group]} {
        lassign [dict get $gate_host $group] lane gate_master clock_name
        lappend cells tie_high [find_master $spare_tie_high] clock_gate [find_master $gate_master]
        incr width [[find_master $spare_tie_high] getWidth]
        incr width [[find_master $gate_master] getWidth]
        if {$x + $width > $piece_x1} {
            set x [expr {$piece_x0 + ($piece_x1 - $width - $piece_x0) / $site * $site}]
        }
    }

    # Lay the cells side by side
    set insts {}
    set at $x
    foreach {role master} $cells {
        dict set insts $role [place_spare $master ${name}_$role $at $y $orient]
        incr at [$master getWidth]
    }

    # Tie every input of the gates and the flop's data input low
    set tie [spare_net ${name}_low]
    [output_pin [dict get $insts tie_low]] connect $tie
    dict for {role inst} $insts {
        if {$role in {tie_low flop tie_high clock_gate}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
    }
    set flop [dict get $insts flop]
    [$flop findITerm D] connect $tie
    [$flop findITerm SE] connect $scan_enable
    lappend spare_flops $flop

    # Enable the gate through its tie, with its test enable on scan_en as the RTL's gates have it
    if {[dict exists $insts clock_gate]} {
        set gate [dict get $insts clock_gate]
        set enable [spare_net ${name}_enable]
        [output_pin [dict get $insts tie_high]] connect $enable
        [$gate findITerm ENA] connect $enable
        [$gate findITerm SE] connect $scan_enable
        [$gate findITerm CLK] connect [$block findNet $clock_name]
        set clock [spare_net ${name}_clock]
        [output_pin $gate] connect $clock
        dict set tile_clock $lane $clock
        set extra [format "%s (%s) from net %s for tile %d, %s (%s)" [$gate getName] $gate_master $clock_name $lane \
            [[dict get $insts tie_high] getName] $spare_tie_high]
    } else {
        set extra ""
    }
    lappend report_lines [string trimright [format "%-10s %8.3f %8.3f  %4d  %s" $name [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [lindex $group_tile $group] $extra]]
}

# Clock each spare flop from its tile's gate
for {set group 0} {$group < [llength $groups]} {incr group} {
    set lane [lindex $group_tile $group]
    [[lindex $spare_flops $group] findITerm CLK] connect [dict get $tile_clock $lane]
}
global_connect

# Keep the spares as they are, the flops once they are on the chains
foreach inst $spare_insts {
    if {$inst ni $spare_flops} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# Measure how far the farthest point beside the macros lies from a group
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set centres [lmap entry $groups {
    lassign $entry x y
    list [expr {$x + $group_width / 2}] [expr {$y + $row_step / 2}]
}]
set reach 0.0
set far_point {}
set sample [expr {round(2.0 * $dbu)}]
for {set y [expr {round($core_y0 * $dbu)}]} {$y <= round($core_y1 * $dbu)} {incr y $sample} {
    for {set x [expr {round($core_x0 * $dbu)}]} {$x <= round($core_x1 * $dbu)} {incr x $sample} {
        set covered 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set gap 1e12
        foreach centre $centres {
            set gap [expr {min($gap, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$gap > $reach} {
            set reach $gap
            set far_point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
set reach [expr {$reach / $dbu}]
puts [format "Spare reach: %.1f um from (%.1f, %.1f) to the nearest group" $reach {*}$far_point]

# Report
set counts {}
foreach {role master} $layout {
    dict incr counts [$master getName]
}
set report [open $report_dir/spares.txt w]
puts $report "Spare gate groups as placed at scan stitching, before detailed placement"
puts $report [format "%d groups, %d by %d at a pitch of %.1f um" [llength $groups] $columns $rows $spare_pitch]
puts $report [format "Farthest point beside the macros: %.1f um from a group, at (%.1f, %.1f) (at most %.1f)" \
    $reach {*}$far_point $spare_reach]
puts $report "Each group: [join [lmap {master count} $counts { string cat "$count $master" }] {, }]"
puts $report "Lane registers by clock gate depth: [join [lmap {depth count} $depths { string cat "$depth: $count" }] {, }]"
puts $report ""
puts $report [format "%-10s %8s %8s  %4s  %s" group "x um" "y um" tile "clock gate of the tile"]
foreach line $report_lines {
    puts $report $line
}
close $report
puts "Wrote $report_dir/spares.txt"
if {$reach > $spare_reach} {
    error [format "spares.tcl: a point lies %.1f um from the nearest group, more than %.1f" $reach $spare_reach]
}
