# Arete-DM floorplan

source flow/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline on whole sites and rows
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + round($core_width / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + round($core_height / $row_height) * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_x1 $die_y1]

# Macros, pins, taps and the power grid
source flow/macros.tcl
source flow/pins.tcl
source flow/taps.tcl
source flow/power.tcl

# Scan flops
source flow/scan_swap.tcl

source flow/save.tcl
