# Arete-DM global placement

source flow/load.tcl
source flow/tiles.tcl

# Take the placement's transition limit
if {$place_max_transition ne ""} {
    set_max_transition $place_max_transition [current_design]
}

# Guide regions: registers and clock gates keep their RTL names, so they start inside their lane tile
# or band. The placer spreads everything from there, so these regions guide and do not fence.
foreach {region patterns} $region_guides {
    foreach pattern $patterns {
        dict set guide_of $pattern $region
    }
}
set seeds {}
set loose {}
set index 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box ""
    if {[regexp $lane_pattern $name -> lane] && [info exists tile_box($lane)]} {
        set box $tile_box($lane)
    } else {
        dict for {pattern region} $guide_of {
            if {[string match $pattern $name]} {
                set box $region_box($region)
                break
            }
        }
    }
    if {$box eq ""} {
        lappend loose $inst
        continue
    }
    lassign $box x0 y0 x1 y1
    set x [expr {$x0 + ($x1 - $x0) * (0.25 + 0.5 * (($index * 7919) % 1000) / 1000.0)}]
    set y [expr {$y0 + ($y1 - $y0) * (0.25 + 0.5 * (($index * 104729) % 997) / 997.0)}]
    dict set seeds $inst [list $x $y]
    incr index
}
puts "Guided [dict size $seeds] named cells into their regions"

# Logic that synthesis renamed starts at the mean of the placed cells on its nets, over a few passes
# so that it follows registers several gates away. What stays unreached starts in the centre band.
for {set pass 0} {$pass < $guide_passes && [llength $loose]} {incr pass} {
    set still {}
    set found {}
    foreach inst $loose {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > $guide_fanout_max} continue
            foreach pin $pins {
                set other [$pin getInst]
                if {[dict exists $seeds $other]} {
                    lassign [dict get $seeds $other] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set found $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            lappend still $inst
        }
    }
    set seeds [dict merge $seeds $found]
    set loose $still
}
foreach inst $loose {
    dict set seeds $inst [list [expr {($array_x0 + $array_x1) / 2}] [expr {($centre_y0 + $centre_y1) / 2}]]
}
puts "Started [dict size $seeds] cells, [llength $loose] of them in the centre band"
dict for {inst place} $seeds {
    lassign $place x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Hold the fenced units inside their regions
foreach {fence patterns} $region_fences {
    lassign $region_box($fence) x0 y0 x1 y1
    set region [odb::dbRegion_create $block $fence]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    puts "Region $fence holds $members cells"
}

run_global_placement -skip_initial_place -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source flow/save.tcl
