# Arete-DM tile grid

# Read the core from the database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Lane array between the edge bands, split by the centre band
set array_x0 [expr {$core_x0 + $band_west}]
set array_x1 [expr {$core_x1 - $band_east}]
set tile_width [expr {($array_x1 - $array_x0) / $tile_columns}]
set tile_height [expr {($core_y1 - $core_y0 - $band_south - $band_centre) / $tile_rows}]
set centre_y0 [expr {$core_y0 + $band_south + $tile_rows / 2 * $tile_height}]
set centre_y1 [expr {$centre_y0 + $band_centre}]

# Lane l takes tile l, row by row from the south
for {set lane 0} {$lane < $tile_columns * $tile_rows} {incr lane} {
    set column [expr {$lane % $tile_columns}]
    set row [expr {$lane / $tile_columns}]
    set x0 [expr {$array_x0 + $column * $tile_width}]
    set y0 [expr {$core_y0 + $band_south + $row * $tile_height + ($row >= $tile_rows / 2 ? $band_centre : 0)}]
    set tile_box($lane) [list $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]
}

# Edge and centre bands
set region_box(south) [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band_south}]]
set region_box(west) [list $core_x0 [expr {$core_y0 + $band_south}] $array_x0 $core_y1]
set region_box(east) [list $array_x1 [expr {$core_y0 + $band_south}] $core_x1 $core_y1]
set centre_x [expr {($array_x0 + $array_x1) / 2}]
set region_box(centre_west) [list $array_x0 $centre_y0 $centre_x $centre_y1]
set region_box(centre_east) [list $centre_x $centre_y0 $array_x1 $centre_y1]
set region_box(centre) [list $array_x0 $centre_y0 $array_x1 $centre_y1]
