# =============================================================================
# clock_report.tcl : Insertion delay and skew of the dogf clock trees
# =============================================================================

# Usage: CLOCK_DB=build/flow/clock.odb openroad -exit scripts/clock_report.tcl
# A routed database is extracted with the kit's max RC rules, an unrouted one
# is estimated from placement.

if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source flow/dogf/setup.tcl

# Slow corner only, so that early and late arrivals both belong to it
set corners [dict filter $corners key slow]

set insertion_limit 3.0
set skew_limit      0.6
set check_dir       build/checks

set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-20s %s" $item $detail]
    } else {
        puts [format "FAIL  %-20s %s" $item $detail]
        incr failures
    }
}

proc give_up {item detail} {
    result $item 0 $detail
    puts "CLOCK REPORT FAIL"
    exit 1
}

#------------------------------------------------------------------------------
# Database and parasitics
#------------------------------------------------------------------------------
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
if {$database eq "" || ![file readable $database]} {
    give_up input "no readable database given ('$database')"
}
if {[catch {open_stage $database} message] || [ord::get_db_block] eq "NULL"} {
    give_up input "$database can't be read: $message"
}
puts "INFO  database             $database"

set routed 0
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    set spef  $check_dir/[file rootname [file tail $database]].slow.spef
    file mkdir $check_dir
    define_process_corner -ext_model_index 0 slow
    if {[catch {
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef -corner slow $spef
    } message]} {
        give_up input "extraction failed: $message"
    }
    puts "INFO  parasitics           extracted with [file tail $rules]"
} else {
    estimate_parasitics -placement
    puts "INFO  parasitics           placement estimate (no routing in the database)"
}

set ::clock_tree_built 1
if {[catch {read_sdc $func_sdc} message]} {
    give_up input "$func_sdc can't be read: $message"
}

#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------
# Sinks are the register clock pins of flops, latches and SRAMs. A clock gate
# is no sink: the tree is followed through it into the registers it gates.
source flow/dogf/clock_cells.tcl


# Clock pin latency of the source's rising edge, from the late or early
# arrival. An odd number of inverters turns that edge into a fall at the pin.
proc latency {iterm side inverted} {
    set pin [sta::find_pin [$iterm getName]]
    set edge [expr {$inverted ? "fall" : "rise"}]
    return [get_property $pin arrival_${side}_$edge]
}

# {clock {sinks {iterm inverted ...} buffers N gates N direct N}}
set networks {}
foreach clock {core_clk obj_clk} {
    set port [[block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        give_up $clock.tree "no $clock port net"
    }
    set root   [$port getNet]
    set queue  [list $root 0]
    set seen   {}
    set sinks  {}
    set counts {buffers 0 gates 0 direct 0}
    while {[llength $queue]} {
        lassign $queue net inverted
        set queue [lrange $queue 2 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [clock_cell_kind [$inst getMaster]]
            # An antenna diode on the port net is no clock pin.
            if {$net eq $root && $kind ni {buffer inverter} &&
                [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                dict incr counts direct
            }
            if {$kind in {buffer inverter}} {
                dict incr counts buffers
                set next [clock_output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next [expr {$inverted ^ ($kind eq "inverter")}]
                }
            } elseif {$kind eq "gate" && [clock_port_property $iterm is_clock]} {
                dict incr counts gates
                set next [clock_output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next $inverted
                }
            } elseif {[clock_port_property $iterm is_register_clock]} {
                lappend sinks $iterm $inverted
            }
        }
    }
    dict set networks $clock [dict merge $counts [list sinks $sinks]]
}

#------------------------------------------------------------------------------
# Insertion delay and skew
#------------------------------------------------------------------------------
# Both figures use the late arrivals at the slow corner, with the 5% late
# derate of the constraints on cells and nets.
set trees 1
dict for {clock network} $networks {
    set sinks [dict get $network sinks]
    set sram_pins 0
    set latest   {-1e9 ""}
    set earliest {1e9 ""}
    foreach {iterm inverted} $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr sram_pins
        }
        set late [latency $iterm max $inverted]
        if {$late > [lindex $latest 0]} {
            set latest [list $late [$iterm getName]]
        }
        if {$late < [lindex $earliest 0]} {
            set earliest [list $late [$iterm getName]]
        }
    }
    puts [format "INFO  %-20s %d sinks (%d SRAM clock pins), %d clock gates, %d buffers and inverters" \
        $clock.network [expr {[llength $sinks] / 2}] $sram_pins [dict get $network gates] [dict get $network buffers]]

    if {![llength $sinks]} {
        result $clock.tree 0 "no sinks found"
        set trees 0
        continue
    }
    if {![dict get $network buffers] || [dict get $network direct]} {
        result $clock.tree 0 "no clock tree: [dict get $network direct] clock pins hang on the port net, [dict get $network buffers] buffers"
        set trees 0
        continue
    }
    lassign $latest late late_pin
    lassign $earliest early early_pin
    result $clock.insertion [expr {$late <= $insertion_limit}] \
        [format "%.3f ns at %s (limit %.1f ns)" $late $late_pin $insertion_limit]
    result $clock.skew [expr {$late - $early <= $skew_limit}] \
        [format "%.3f ns, earliest %.3f ns at %s (limit %.1f ns)" [expr {$late - $early}] $early $early_pin $skew_limit]
}

#------------------------------------------------------------------------------
# Port registers
#------------------------------------------------------------------------------
# Registers and clock gates that a port's paths start or end at. The gates
# count because a port that reaches a gate's enable is timed at the gate's
# clock pin.
proc port_registers {ports} {
    set registers {}
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set side endpoint
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1]
        set side startpoint
    }
    foreach end $ends {
        set iterm [sta::sta_to_db_pin [get_property $end $side]]
        if {$iterm ne "NULL" && $iterm ne ""} {
            set inst [$iterm getInst]
            dict set registers [$inst getName] $inst
        }
    }
    return [dict values $registers]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [clock_port_property $iterm is_clock]} {
            return $iterm
        }
    }
    return NULL
}

# Latencies without a tree mean nothing, so the table waits for one.
if {!$trees} {
    puts "CLOCK REPORT FAIL"
    exit 1
}

puts ""
puts "Clock latency at the port registers, slow corner (ns)"
puts [format "  %-12s %-9s %9s %9s %9s %9s %9s" port clock registers gates min mean max]
foreach {port clock} {meas_data core_clk meas_valid core_clk meas_ready core_clk
                      obj_data obj_clk obj_valid obj_clk obj_ready obj_clk} {
    set values {}
    set gates 0
    foreach inst [port_registers [get_ports $port*]] {
        set iterm [clock_pin $inst]
        if {$iterm ne "NULL"} {
            lappend values [latency $iterm max 0]
            incr gates [expr {[clock_cell_kind [$inst getMaster]] eq "gate"}]
        }
    }
    if {![llength $values]} {
        result port.$port 0 "no register found behind the port"
        continue
    }
    puts [format "  %-12s %-9s %9d %9d %9.3f %9.3f %9.3f" $port $clock [expr {[llength $values] - $gates}] $gates \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
puts ""

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures} {
    puts "CLOCK REPORT FAIL"
    exit 1
}
puts "CLOCK REPORT PASS"
