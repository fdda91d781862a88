# Arete-DM parasitics of a routed layout by OpenROAD's extractor, for a trial without a sign-off run

source flow/settings.tcl
set_thread_count 4
proc fail {message} {
    puts "extract_spef: FAIL, $message"
    exit 1
}
foreach name {CHECK_DEF SPEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
if {![file exists $::env(CHECK_DEF)]} {
    fail "no file $::env(CHECK_DEF)"
}

foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    fail "$::env(CHECK_DEF) has no routed wires"
}
# Rename nets that carry an instance's name, which SPEF cannot tell apart
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF_OUT)]
write_spef $::env(SPEF_OUT)
puts "extract_spef: wrote $::env(SPEF_OUT) for $wired routed nets"
