# Arete-DM utilization by region

source flow/settings.tcl
proc fail {message} {
    puts "regions: FAIL, $message"
    exit 1
}
if {![info exists target_region_utilization_max]} {
    fail "the settings give no target_region_utilization_max"
}

# Read the layout
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    fail "no layout given in CHECK_DEF"
}
puts "regions: reading $::env(CHECK_DEF)"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    fail "cannot read $::env(CHECK_DEF): $message"
}
if {[ord::get_db_block] eq "NULL"} {
    fail "$::env(CHECK_DEF) holds no design"
}
source flow/tiles.tcl

# Apply a damaged case on top of the layout
if {[info exists ::env(CHECK_CASE)]} {
    puts "regions: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# List the tiles and bands in report order, and the band of each guide pattern
set regions {}
for {set lane 0} {$lane < $tile_columns * $tile_rows} {incr lane} {
    set bounds(tile_$lane) $tile_box($lane)
    set label(tile_$lane) [format "tile %d (%d,%d)" $lane [expr {$lane % $tile_columns}] [expr {$lane / $tile_columns}]]
    lappend regions tile_$lane
}
foreach band {south west east centre_west centre_east} {
    set bounds($band) $region_box($band)
    set label($band) [string map {_ " "} $band]
    lappend regions $band
}
foreach {band patterns} $region_guides {
    foreach pattern $patterns {
        dict set guide_of $pattern $band
    }
}

# Find the region that holds a point, on boxes closed at the west and south
proc region_at {x y} {
    global regions bounds
    foreach region $regions {
        lassign $bounds($region) x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $region
        }
    }
    return ""
}

# Sum the area of a rectangle that a set of boxes covers, slab by slab in y
proc covered_area {rect boxes} {
    lassign $rect rx0 ry0 rx1 ry1
    set clipped {}
    set edges [list $ry0 $ry1]
    foreach b $boxes {
        lassign $b x0 y0 x1 y1
        set x0 [expr {max($x0, $rx0)}]
        set y0 [expr {max($y0, $ry0)}]
        set x1 [expr {min($x1, $rx1)}]
        set y1 [expr {min($y1, $ry1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend edges $y0 $y1
    }
    if {![llength $clipped]} {
        return 0.0
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set low [lindex $edges $i]
        set high [lindex $edges $i+1]
        set spans {}
        foreach b $clipped {
            lassign $b x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend spans [list $x0 $x1]
            }
        }
        set end -1e30
        set length 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span x0 x1
            set x0 [expr {max($x0, $end)}]
            if {$x1 > $x0} {
                set length [expr {$length + $x1 - $x0}]
                set end $x1
            }
        }
        set area [expr {$area + $length * ($high - $low)}]
    }
    return $area
}

# Collect the blocked boxes: every macro with its halo, and every placement blockage
# A partial blockage counts as fully blocked, so the free sites are understated where one only caps density.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set left [expr {double([$halo xMin]) / $dbu}]
        set bottom [expr {double([$halo yMin]) / $dbu}]
        set right [expr {double([$halo xMax]) / $dbu}]
        set top [expr {double([$halo yMax]) / $dbu}]
    } else {
        lassign [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] left bottom right top
    }
    lappend blocked [list [expr {double([$b xMin]) / $dbu - $left}] [expr {double([$b yMin]) / $dbu - $bottom}] \
        [expr {double([$b xMax]) / $dbu + $right}] [expr {double([$b yMax]) / $dbu + $top}]]
}
set macros [llength $blocked]
foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend blocked [list [expr {double([$b xMin]) / $dbu}] [expr {double([$b yMin]) / $dbu}] \
        [expr {double([$b xMax]) / $dbu}] [expr {double([$b yMax]) / $dbu}]]
}
puts "regions: $macros macros with their halos and [expr {[llength $blocked] - $macros}] placement blockages"

# Measure the free sites: the part of every placement row inside a region that no macro, halo or blockage covers
foreach region $regions {
    set free($region) 0.0
}
set row_area 0.0
set rows [$block getRows]
if {![llength $rows]} {
    fail "$::env(CHECK_DEF) holds no placement rows"
}
foreach row $rows {
    set b [$row getBBox]
    set rect [list [expr {double([$b xMin]) / $dbu}] [expr {double([$b yMin]) / $dbu}] \
        [expr {double([$b xMax]) / $dbu}] [expr {double([$b yMax]) / $dbu}]]
    lassign $rect rx0 ry0 rx1 ry1
    set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    foreach region $regions {
        lassign $bounds($region) x0 y0 x1 y1
        set x0 [expr {max($x0, $rx0)}]
        set y0 [expr {max($y0, $ry0)}]
        set x1 [expr {min($x1, $rx1)}]
        set y1 [expr {min($y1, $ry1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set piece [list $x0 $y0 $x1 $y1]
        set free($region) [expr {$free($region) + ($x1 - $x0) * ($y1 - $y0) - [covered_area $piece $blocked]}]
    }
}

# Sort the instances into standard cells and taps, and skip fillers and macros
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
    set y [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [expr {[regexp {WELLTAP|ENDCAP} $type] ? "tap" : "cell"}]
    lappend cells [list $inst $kind $area [region_at $x $y]]
}
if {$unplaced} {
    fail "$unplaced cells of $::env(CHECK_DEF) are not placed"
}

# Give every cell an owner: a lane tile or band by its name, as the placement guides do
set owner_of {}
set named 0
foreach entry $cells {
    lassign $entry inst kind
    if {$kind ne "cell"} continue
    set name [$inst getName]
    if {[regexp $lane_pattern $name -> lane] && [info exists bounds(tile_$lane)]} {
        dict set owner_of $inst tile_$lane
        incr named
        continue
    }
    dict for {pattern band} $guide_of {
        if {[string match $pattern $name]} {
            dict set owner_of $inst $band
            incr named
            break
        }
    }
}
set lane_cells 0
dict for {inst owner} $owner_of {
    if {[string match "tile_*" $owner]} {
        incr lane_cells
    }
}
if {!$lane_cells} {
    fail "no cell name matches the lane pattern $lane_pattern"
}

# Synthesis renames most logic, so an unnamed cell takes the owner that most of its neighbours on
# small signal nets have, pass by pass as in global placement. Its ownership is an estimate.
# The SRAMs vote for their lanes but add no cell area.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $lane_pattern [$inst getName] -> lane] && [info exists bounds(tile_$lane)]} {
        dict set owner_of $inst tile_$lane
        incr named
    }
}
set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $guide_fanout_max} continue
    set members [lmap pin $pins { $pin getInst }]
    foreach inst $members {
        dict lappend neighbours $inst {*}$members
    }
}
set loose {}
foreach entry $cells {
    lassign $entry inst kind
    if {$kind eq "cell" && ![dict exists $owner_of $inst]} {
        lappend loose $inst
    }
}
for {set pass 0} {$pass < $guide_passes && [llength $loose]} {incr pass} {
    set found {}
    set still {}
    foreach inst $loose {
        set votes {}
        if {[dict exists $neighbours $inst]} {
            foreach other [dict get $neighbours $inst] {
                if {[dict exists $owner_of $other]} {
                    dict incr votes [dict get $owner_of $other]
                }
            }
        }
        if {![dict size $votes]} {
            lappend still $inst
            continue
        }
        set best ""
        set most 0
        dict for {owner count} $votes {
            if {$count > $most} {
                set best $owner
                set most $count
            }
        }
        dict set found $inst $best
    }
    set owner_of [dict merge $owner_of $found]
    puts "regions: pass $pass gave [dict size $found] more cells an owner, [llength $still] left"
    set loose $still
}
puts "regions: owners by name for $named cells and SRAMs, by their neighbours for [expr {[dict size $owner_of] - $named}],\
    none for [llength $loose]"

# Add up cell area by region and by owner
foreach region [concat $regions centre outside] {
    foreach column {cells taps own foreign none owned} {
        set sum($region,$column) 0.0
    }
}
proc add {region column area} {
    global sum
    set sum($region,$column) [expr {$sum($region,$column) + $area}]
}
set outside 0
foreach entry $cells {
    lassign $entry inst kind area region
    if {$region eq ""} {
        incr outside
        set region outside
    }
    if {$kind eq "tap"} {
        add $region taps $area
        continue
    }
    add $region cells $area
    set owner [expr {[dict exists $owner_of $inst] ? [dict get $owner_of $inst] : ""}]
    if {$owner eq ""} {
        add $region none $area
    } elseif {$owner eq $region} {
        add $region own $area
    } else {
        add $region foreign $area
    }
    if {$owner ne ""} {
        add $owner owned $area
    }
    if {[string match "centre_*" $owner]} {
        add centre owned $area
        if {[string match "centre_*" $region]} {
            add centre own $area
        }
    }
}
if {$outside} {
    fail "$outside cells lie outside every tile and band"
}

# Join the two halves of the centre band
set free(centre) [expr {$free(centre_west) + $free(centre_east)}]
foreach column {cells taps none} {
    set sum(centre,$column) [expr {$sum(centre_west,$column) + $sum(centre_east,$column)}]
}
set sum(centre,foreign) [expr {$sum(centre,cells) - $sum(centre,own) - $sum(centre,none)}]
set label(centre) "centre"
lappend regions centre

# Report every region against the limit
# Utilization is the standard-cell area over the free sites. Taps stand in a column of their own and
# are left out of the figure that the limit applies to.
set limit $target_region_utilization_max
puts [format "regions: %-16s %9s %9s %7s %7s %7s %9s %9s %9s" region "free um2" "cells um2" "taps um2" \
    util "+taps" "own out" "foreign in" "no owner"]
set worst ""
set worst_utilization -1.0
set bad {}
foreach region $regions {
    set own_outside [expr {$sum($region,owned) - $sum($region,own)}]
    if {$free($region) <= 0.0} {
        puts [format "regions: %-16s has no free sites" $label($region)]
        lappend bad "$label($region) has no free sites"
        continue
    }
    set utilization [expr {$sum($region,cells) / $free($region)}]
    set with_taps [expr {($sum($region,cells) + $sum($region,taps)) / $free($region)}]
    set mark ""
    if {$utilization > $limit} {
        set mark " over"
        lappend bad [format "%s at %.1f%%" $label($region) [expr {100 * $utilization}]]
    }
    if {$utilization > $worst_utilization} {
        set worst $region
        set worst_utilization $utilization
    }
    puts [format "regions: %-16s %9.1f %9.1f %7.1f %6.1f%% %6.1f%% %9.1f %9.1f %9.1f%s" $label($region) \
        $free($region) $sum($region,cells) $sum($region,taps) [expr {100 * $utilization}] [expr {100 * $with_taps}] \
        $own_outside $sum($region,foreign) $sum($region,none) $mark]
}

# Account for the whole core
set total_free 0.0
set total_cells 0.0
foreach region [lrange $regions 0 end-1] {
    set total_free [expr {$total_free + $free($region)}]
    set total_cells [expr {$total_cells + $sum($region,cells)}]
}
puts [format "regions: %.1f um2 of rows, %.1f um2 free in the regions, %.1f um2 of cells" $row_area $total_free $total_cells]

puts [format "FIGURE region_utilization_max_percent %.1f" [expr {100 * max(0.0, $worst_utilization)}]]
if {[llength $bad]} {
    puts [format "FAIL region_utilization: %s (limit %.0f%%)" [join $bad "; "] [expr {100 * $limit}]]
    exit 1
}
puts [format "PASS region_utilization: worst %.1f%% in %s (limit %.0f%%)" [expr {100 * $worst_utilization}] \
    $label($worst) [expr {100 * $limit}]]
