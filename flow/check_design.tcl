# Arete-DM constraint, placement and supply check

source flow/settings.tcl
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# Let the spare clock gates' enables float, in memory only
# The open timer takes the output of a gate whose enable is tied high for a constant and drops the clock
# behind it, which leaves the spare flops unclocked and the scan inputs that they feed unconstrained.
set open_enables {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm ENA] disconnect
        dict set open_enables [$inst getName]/ENA 1
    }
}
read_sdc $::env(FLOW_SDC)

# Apply a damaged case on top of the layout
if {[info exists ::env(CHECK_CASE)]} {
    puts "Case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set failed 0
proc result {ok name detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# Tell whether a path with a finite slack reaches a pin
# The timer lists the first stages of the reset synchronizers as
# unconstrained, although a set_max_delay from the reset ports bounds them.
proc bounded {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        return 0
    }
    foreach path [find_timing_paths -to $pins -path_delay max] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            return 1
        }
    }
    return 0
}

# Unconstrained endpoints, apart from the forwarded clock's own port and the spare gates' open enables
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set open {}
set listing 0
foreach line [split $report \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
        if {![dict exists $clock_ports $endpoint] && ![dict exists $open_enables $endpoint] && ![bounded $endpoint]} {
            lappend open $endpoint
        }
    } else {
        set listing 0
    }
}
result [expr {![llength $open]}] constrained \
    [expr {[llength $open] ? "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]" : "every endpoint has a constraint"}]

# Supplies: every supply pin on its net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $loose]}] supplies \
    [expr {[llength $loose] ? "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]" : "every supply pin is connected"}]
# The grid trace takes about a minute a net, so damaged cases that aim elsewhere may leave it out.
set check_grid [expr {[info exists ::env(CHECK_GRID)] ? $::env(CHECK_GRID) : 1}]
foreach net [expr {$check_grid ? {VDD VSS} : {}}] {
    set ok [expr {![catch {check_power_grid -net $net} message] && $message == 1}]
    result $ok grid_$net [expr {$ok ? "$net is in one piece" : "$net falls apart: $message"}]
}

# Legal placement, macros included
result [expr {![catch {check_placement -verbose} message]}] placement \
    [expr {$message eq "" ? "every instance is legal" : $message}]

exit [expr {$failed ? 1 : 0}]
