# Layout with the placed cells of tile 11 moved onto tile 0

lassign $tile_box(11) from_x from_y
lassign $tile_box(0) to_x to_y
set shift_x [expr {round(($to_x - $from_x) / $site_width) * round($site_width * $dbu)}]
set shift_y [expr {round(($to_y - $from_y) / $row_height) * round($row_height * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] eq "CORE_SPACER"} continue
    set shape [$inst getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    lassign $tile_box(11) x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    $inst setLocation [expr {[$shape xMin] + $shift_x}] [expr {[$shape yMin] + $shift_y}]
    incr moved
}
puts "Moved $moved cells from tile 11 to tile 0"
