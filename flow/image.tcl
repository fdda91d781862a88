# Arete-DM layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw cells and macros without the wires, which hide them, unless the picture is of the routes
set hidden {}
set kinds [expr {[info exists ::env(FLOW_IMAGE_ROUTES)] ? {Power Ground} : {Power Ground Signal Clock}}]
foreach kind $kinds {
    lappend hidden -display_option [list Nets/$kind false]
}
save_image -resolution 0.25 {*}$hidden $::env(FLOW_IMAGE)
