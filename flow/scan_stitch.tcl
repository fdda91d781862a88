# Arete-DM scan stitching by location

source flow/load.tcl
source flow/tiles.tcl

# Insert the spare gate groups where the settings ask for them
set spare_flops {}
if {$spare_pitch > 0} {
    source flow/spares.tcl
}

# Group the scan flops by the clock net that reaches them, which is their leaf group
set groups {}
set total 0
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]] || $inst in $spare_flops} continue
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend groups [$clock getName] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    incr total
}
puts "Scan flops: $total in [dict size $groups] leaf groups"

# Put each spare flop beside its nearest scan flop, so that the chains stay balanced
set beside {}
foreach spare $spare_flops {
    lassign [$spare getLocation] spare_x spare_y
    set spare_x [expr {double($spare_x) / $dbu}]
    set spare_y [expr {double($spare_y) / $dbu}]
    set nearest ""
    dict for {clock flops} $groups {
        foreach flop $flops {
            set gap [expr {hypot([lindex $flop 0] - $spare_x, [lindex $flop 1] - $spare_y)}]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest [lindex $flop 2]
                set nearest_gap $gap
            }
        }
    }
    dict lappend beside $nearest $spare
    incr total
}
if {[llength $spare_flops]} {
    puts "Spare flops: [llength $spare_flops] put beside their nearest scan flops"
}

# Order the groups along a serpentine over the tile rows, by their centres
set row_pitch [expr {$tile_height / 2}]
set ordered {}
dict for {clock flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 0]}]
        set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    set count [llength $flops]
    set row [expr {int(($sum_y / $count - $core_y0) / $row_pitch)}]
    set key [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
    lappend ordered [list $row $key $clock]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Within a group, order the flops along a serpentine over bands of rows
set band_pitch [expr {10 * $row_height}]
set sequence {}
foreach entry $ordered {
    set keyed {}
    foreach flop [dict get $groups [lindex $entry 2]] {
        lassign $flop x y inst
        set band [expr {int(($y - $core_y0) / $band_pitch)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    foreach flop [lsort -integer -index 0 $keyed] {
        set inst [lindex $flop 2]
        lappend sequence $inst
        if {[dict exists $beside $inst]} {
            lappend sequence {*}[dict get $beside $inst]
        }
    }
}

# Cut the sequence into chains that differ by one flop at most
set scan_enable [[$block findBTerm scan_en] getNet]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
    set flops [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    # Feed the first flop from scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    [[lindex $flops 0] findITerm SI] connect $net

    # Link each flop to the next
    for {set i 1} {$i < $length} {incr i} {
        set previous [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$i"]
            [[lindex $flops [expr {$i - 1}]] findITerm QN] connect $previous
        }
        [[lindex $flops $i] findITerm SI] connect $previous
    }

    # Drive scan_out from the last flop, in place of the tie in the netlist
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    set last [[lindex $flops end] findITerm QN]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block "scan_out_$chain"]
    }
    $scan_out connect [$last getNet]
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "Chain $chain: $length flops"
}
foreach flop $spare_flops {
    $flop setDoNotTouch 1
}

source flow/save.tcl
