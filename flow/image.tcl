# Arete-DM layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw cells and macros without the wires, which hide them
set hidden {}
foreach kind {Power Ground Signal Clock} {
    lappend hidden -display_option [list Nets/$kind false]
}
save_image -resolution 0.25 {*}$hidden $::env(FLOW_IMAGE)
