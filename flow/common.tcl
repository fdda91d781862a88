# Arete-DM layout session setup

source flow/settings.tcl
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $layout_threads

# Corners
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
