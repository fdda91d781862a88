# Arete-DM macro placement

source flow/tiles.tcl

# Snap a corner to the macro grid, down or up
proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid}]
}

# Find the SRAMs and their lanes by query
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set name [$inst getName]
    if {![regexp $lane_pattern $name -> lane] || ![info exists tile_box($lane)]} {
        error "macros.tcl: $name is in no lane tile"
    }
    lassign $tile_box($lane) x0 y0 x1 y1
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [snap [expr {$y0 + ($y1 - $y0 - $height) / 2}] $macro_grid_y down]

    # Forward SRAM on the tile's west edge, mirrored so that its pins face east
    if {$master eq "fakeram7_256x32"} {
        set x [snap $x0 $macro_grid_x up]
        set orientation MY
        set forward_pin_edge($lane) [expr {$x + $width}]
    } else {
        # Inverse SRAM on the tile's east edge, pins facing west
        set x [snap [expr {$x1 - $width}] $macro_grid_x down]
        set orientation R0
        set inverse_pin_edge($lane) $x
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
puts "Placed $placed macros"

# Check the channel between facing pin edges
foreach lane [array names forward_pin_edge] {
    set channel [expr {$inverse_pin_edge($lane) - $forward_pin_edge($lane)}]
    if {$channel < $pin_channel_min} {
        error [format "macros.tcl: lane %s has a pin channel of %.2f um" $lane $channel]
    }
}
