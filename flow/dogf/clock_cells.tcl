# =============================================================================
# clock_cells.tcl : Cells on a clock network, by their Liberty
# =============================================================================
# Shared by the ECO (eco.tcl), the manufacturability check and the
# clock report, so that the three follow a clock network the same way.

# Kind of a master: diode (an antenna cell), buffer, inverter, register (a
# port clocks a register or latch inside), gate (a clock port that clocks
# none inside, as a clock gate's), or other
set clock_cell_kinds {}
proc clock_cell_kind {master} {
    global clock_cell_kinds
    set name [$master getName]
    if {![dict exists $clock_cell_kinds $name]} {
        set kind other
        set cell [sta::find_liberty_cell $name]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set kind diode
        } elseif {$cell eq "NULL" || $cell eq ""} {
            set kind other
        } elseif {[sta::liberty_cell_property $cell is_buffer]} {
            set kind buffer
        } elseif {[sta::liberty_cell_property $cell is_inverter]} {
            set kind inverter
        } else {
            set ports [$cell liberty_port_iterator]
            while {[$ports has_next]} {
                set port [$ports next]
                if {[sta::liberty_port_property $port is_register_clock]} {
                    set kind register
                } elseif {[sta::liberty_port_property $port is_clock]} {
                    set kind gate
                }
            }
            $ports finish
        }
        dict set clock_cell_kinds $name $kind
    }
    return [dict get $clock_cell_kinds $name]
}

# A Liberty port property (is_clock, is_register_clock) of an instance pin;
# 0 where the cell or port has no Liberty
proc clock_port_property {iterm property} {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return 0
    }
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    return [expr {$port ne "NULL" && $port ne "" && [sta::liberty_port_property $port $property]}]
}

# The net on an instance's output, or NULL
proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock networks of the given clock ports, followed through buffers,
# inverters and the clock pins of clock gates. A leaf net is a clock net
# whose loads are all clock pins, antenna diodes aside; every other clock
# net is a trunk net, whether the port, a buffer, an inverter or a gate
# drives it. Returns {trunk leaves missing}: the trunk nets as a dict of
# name to {net clock}, the number of leaf nets, and the clocks without a
# port net.
proc clock_trunk_nets {clocks} {
    set trunk   {}
    set leaves  0
    set missing {}
    set visited {}
    foreach clock $clocks {
        set port [[block] findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend missing $clock
            continue
        }
        set queue [list [$port getNet]]
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [clock_cell_kind [$inst getMaster]]
                if {$kind eq "diode"} {
                    continue
                }
                set clock_pin [clock_port_property $iterm is_clock]
                if {$kind in {buffer inverter} || !$clock_pin} {
                    set leaf 0
                }
                if {$kind in {buffer inverter} || ($kind eq "gate" && $clock_pin)} {
                    set next [clock_output_net $inst]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                }
            }
            if {$leaf} {
                incr leaves
            } else {
                dict set trunk [$net getName] [list $net $clock]
            }
        }
    }
    return [list $trunk $leaves $missing]
}
