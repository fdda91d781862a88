# Scan chain trace and netlist

source flow/settings.tcl
set_thread_count 4
foreach variable {CHECK_DEF SCAN_NETLIST SCAN_CHAINS} {
    if {![info exists ::env($variable)]} {
        error "scan_trace: $variable is not set"
    }
}
if {![file exists $::env(CHECK_DEF)]} {
    error "scan_trace: no layout $::env(CHECK_DEF)"
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Rename a net that carries a port's name but not the port, which a netlist cannot express
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename ${name}_internal
        puts "scan_trace: note, net $name does not reach port $name, renamed ${name}_internal for the netlist"
    }
}

# Write the netlist that the shift simulation runs
puts "scan_trace: writing $::env(SCAN_NETLIST)"
write_verilog $::env(SCAN_NETLIST)

# Step back from a net over buffers and inverters to the cell or port that drives it
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc feeder {net} {
    set inverters 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverters]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inverters]
        }
        if {![is_buffer $driver]} {
            return [list cell $driver $inverters]
        }
        incr inverters [is_inverter $driver]
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none "" $inverters]
}

# Walk each chain back from scan_out to its scan_in
set table [open $::env(SCAN_CHAINS) w]
puts $table "# chain length inverters polarity middle_flop"
set broken 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan_trace: no port scan_out\[$chain\]"
    }
    lassign [feeder [$bterm getNet]] kind source inverters
    set length 0
    set flops {}
    while {$kind eq "cell" && [string match "SDF*" [[$source getMaster] getName]] && $length <= $scan_flops} {
        incr length
        lappend flops [$source getName]
        lassign [feeder [[$source findITerm SI] getNet]] kind source more
        incr inverters $more
    }
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
        set reached [expr {$kind eq "cell" ? [$source getName] : ($kind eq "port" ? $source : "nothing")}]
        puts "scan_trace: chain $chain is broken, $length flops back from scan_out it reaches $reached"
        incr broken
        continue
    }

    # Each SDFH flop drives QN, so the chain inverts once per flop and once per inverter
    set polarity [expr {($length + $inverters) % 2}]
    puts $table "$chain $length $inverters $polarity [lindex $flops [expr {$length / 2}]]"
    puts "scan_trace: chain $chain, $length flops, $inverters inverters, [expr {$polarity ? "inverting" : "non-inverting"}]"
    incr on_chains $length
}
close $table
puts "FIGURE scan_flops $scan_flops"
puts "FIGURE scan_flops_on_chains $on_chains"
puts "FIGURE scan_chains_broken $broken"
if {$broken} {
    puts "scan_trace: FAIL, $broken chains do not run from scan_in to scan_out"
    exit 1
}
if {$on_chains != $scan_flops} {
    puts "scan_trace: FAIL, $on_chains of $scan_flops scan flops lie on chains"
    exit 1
}
