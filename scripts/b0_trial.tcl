# Arete-DM B0 hold and transition trial

source flow/settings.tcl
set_thread_count 4
proc fail {message} {
    puts "b0_trial: FAIL, $message"
    exit 1
}
proc figure {name value} {
    puts "FIGURE $name $value"
}

# Inputs
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    fail "no layout given in CHECK_DEF"
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    fail "CHECK_CORNER must be slow or fast, not $corner"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $sdc $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# B0 limits against A0's
set hold_uncertainty_a0 5
set hold_uncertainty_b0 10
set data_slew_b0 75
set changed_share_max 0.03

# Read the layout at one corner, as sign-off times it
puts "b0_trial: reading $::env(CHECK_DEF) at the $corner corner"
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Parasitics: the given SPEF, else extraction of the routed wires, else placement estimates
set clock_net [[$block findBTerm clk] getNet]
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    puts "b0_trial: parasitics from $spef"
    read_spef $spef
} elseif {[$clock_net getWire] ne "NULL"} {
    puts "b0_trial: parasitics extracted from the routed wires"
    # Rename nets that carry an instance's name, which SPEF cannot tell apart
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            puts "b0_trial: note, net [$net getName] renamed [$net getName]_net, the name of an instance too"
            $net rename [$net getName]_net
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # The timer sees extracted parasitics only once they are read back as SPEF
    set spef_channel [file tempfile spef /tmp/b0_trial.spef]
    close $spef_channel
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    puts "b0_trial: parasitics estimated from placement"
    # Clock wires are estimated on the layer that the flow routes them on
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
}

# Refuse timing on wires without parasitics
if {$spef ne "" || [$clock_net getWire] ne "NULL"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation report"
    }

    # Outputs that drive nothing have no wire, so only drivers with a load count. The spare gates' outputs
    # have no net at all. A pin that cannot be found counts as loaded.
    set loaded 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$iterm ne "NULL" && $net eq "NULL"} continue
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr loaded
        }
    }
    if {$loaded > 100} {
        fail "$loaded drivers with a load have no parasitics"
    }
    puts "b0_trial: $unannotated drivers without parasitics, $loaded of them with a load"
}

# Constraints, with propagated clocks once the tree is built
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 16}]
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    puts "b0_trial: clock tree built, clocks propagated"
} else {
    puts "b0_trial: no clock tree yet, clocks ideal"
}

# Instances that the ECO may touch: 3% of every cell but taps, end caps and fillers
set instances 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ENDCAP}} {
        incr instances
    }
}
set changed_max [expr {int($changed_share_max * $instances)}]
figure instances $instances
figure changed_instances_max $changed_max

# Sort hold-failing endpoints into SRAM inputs, scan links, scan enables and others
proc hold_failures {uncertainty} {
    set_clock_uncertainty -hold $uncertainty [all_clocks]
    set kinds {sram 0 scan 0 scan_enable 0 other 0}
    set listing {}
    set worst 0.0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max -1e-6] {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            set kind other
        } elseif {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            set kind sram
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            set kind scan
        } elseif {[get_property $pin lib_pin_name] eq "SE"} {
            set kind scan_enable
        } else {
            set kind other
        }
        dict incr kinds $kind
        set worst [expr {min($worst, $slack)}]
        lappend listing [list $kind $slack $name]
    }
    list $kinds $worst $listing
}

puts "b0_trial: hold at $hold_uncertainty_a0 ps uncertainty (A0)"
lassign [hold_failures $hold_uncertainty_a0] kinds_a0 worst_a0 listing_a0
puts "b0_trial: hold at $hold_uncertainty_b0 ps uncertainty (B0)"
lassign [hold_failures $hold_uncertainty_b0] kinds_b0 worst_b0 listing_b0
set failing_a0 [tcl::mathop::+ {*}[dict values $kinds_a0]]
set failing_b0 [tcl::mathop::+ {*}[dict values $kinds_b0]]
figure hold_failing_a0_$corner $failing_a0
figure hold_failing_b0_$corner $failing_b0
dict for {kind count} $kinds_b0 {
    figure hold_failing_b0_${corner}_$kind $count
}
figure hold_worst_slack_b0_${corner}_ps [format %.1f $worst_b0]
foreach entry [lrange [lsort -real -index 1 $listing_b0] 0 9] {
    puts [format "b0_trial: %-5s %7.1f ps  %s" {*}$entry]
}

# Write the full B0 list beside the log
if {[info exists ::env(CHECK_LIST)]} {
    set list_file [open $::env(CHECK_LIST) w]
    foreach entry [lsort -real -index 1 $listing_b0] {
        puts $list_file [format "%s %.2f %s" {*}$entry]
    }
    close $list_file
    puts "b0_trial: wrote $::env(CHECK_LIST)"
}

# Data nets over the B0 transition limit
set_max_transition $data_slew_b0 [current_design]
with_output_to_variable report { report_check_types -max_slew -violators -digits 2 }
set over {}
set parsed 0
foreach line [split $report \n] {
    if {[regexp {^\s*$|^\s*-+\s*$|^max slew|^Pin\s+Limit|^\s*Pin\s} $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} {
        fail "unparsed line in the slew report: $line"
    }
    incr parsed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "the slew report names $name, which is no pin or port"
    }
    if {[sta::is_clock [sta::find_pin $name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        dict set over [get_full_name $net] 1
    }
}
set slew_nets [dict size $over]
figure slew_violating_pins_$corner $parsed
figure data_nets_over_${data_slew_b0}ps_$corner $slew_nets

# The ECO needs at least one change per failing endpoint and per slow net
set estimate [expr {$failing_b0 + $slew_nets}]
figure b0_changes_lower_bound_$corner $estimate
if {$estimate > $changed_max} {
    puts "b0_trial: FAIL, $failing_b0 hold endpoints and $slew_nets nets need at least $estimate changes, over $changed_max (3% of $instances)"
    exit 1
}
puts "b0_trial: PASS, $failing_b0 hold endpoints and $slew_nets nets need at least $estimate changes, within $changed_max (3% of $instances)"
