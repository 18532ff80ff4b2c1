# =============================================================================
# eco_ports.tcl : clock branches of output port registers
# =============================================================================

# Sourced by eco.tcl in every session of the ECO. The change (eco_skew.tcl)
# builds the branches; retune_port_branches checks them on each repair
# round's extraction. The procedures below time on the session's parasitics.

# An output port's budget counts from the block's clock pin, so the tree's
# insertion to the port's register is part of the path. In run r20 F the
# meas_ready register's clock arrived at 2.967 ns (r18 B: 2.789 ns), 1.151
# ns of it in the balancing delay cell clkbuf_pad_513 that its branch shares
# with the other registers of its tap, and the port missed its budget by
# 0.097 ns. The register of a port that misses port_skew_target gets a
# branch of its own from the net at that delay cell's input: a smaller delay
# cell (and an inverter where the cells between that net and the register
# invert), beside the register. The largest delay of port_delay_masters that
# brings the port to the target is kept, as long as the register's clock
# stays within port_window of the mean arrival at the clock's registers
# (sign-off's port window is 0.5 ns) and its data pins keep port_data_floor.
set port_skew_target 0.05
set port_window      0.35
set port_delay_masters {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1
}
set port_inverter_master sky130_fd_sc_hd__clkinv_2
set port_data_floor     0.15

# The clock's latency at a register's clock pin: the earlier of the two
# edges' late arrivals (the other edge comes half a period later).
proc clock_arrival {pin} {
    set earliest 1e30
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ne "" && $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

# The mean late arrival at the register clock pins of a clock
proc mean_register_arrival {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock_name} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival < 1e29} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The worst data slack at a cell's input pins other than its clock
proc data_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

#------------------------------------------------------------------------------
# Each repair round: the branches on routed parasitics
#------------------------------------------------------------------------------
# The change chooses a branch's delay cell on the route stage's parasitics,
# with the branch's own nets estimated, and the estimate can miss: in run
# r24 A the change gave meas_ready's register clkdlybuf4s50_1 for a clock
# of 2.725 ns and a port slack of +0.139 ns, and the routed and extracted
# database had 2.992 ns and -0.148 ns (1.107 ns of it in the delay cell).
# So each repair round reads every branch again on its own extraction, and
# while the port misses port_skew_target the delay cell takes the next
# faster master of port_delay_masters, under the same window and data floor
# as the change. A step that brings the port nothing is taken back. The timer runs on one thread while the clock cells change
# (eco_skew.tcl gives the reason).
proc retune_port_branches {} {
    global port_skew_target port_window port_delay_masters port_data_floor threads
    set changes {}
    set_thread_count 1
    foreach inst [[block] getInsts] {
        set port_property [odb::dbStringProperty_find $inst eco_port]
        set register_property [odb::dbStringProperty_find $inst eco_port_register]
        if {$port_property eq "NULL" || $register_property eq "NULL"} {
            continue
        }
        set port_name [$port_property getValue]
        set register_name [$register_property getValue]
        set port [get_ports $port_name]
        set pattern [string map {[ \\[ ] \\]} $register_name]
        set register [get_cells $pattern]
        set clock_pin [get_pins $pattern/CLK]
        set clock_name [get_full_name [lindex [get_property $clock_pin clocks] 0]]
        set mean [mean_register_arrival $clock_name]
        set slack [get_property $port slack_max]
        set arrival [clock_arrival $clock_pin]
        set master [[$inst getMaster] getName]
        set first_master $master
        set first_slack $slack
        set first_arrival $arrival
        set index [lsearch -exact $port_delay_masters $master]
        while {$slack < $port_skew_target && $index >= 0 && $index + 1 < [llength $port_delay_masters]} {
            set next [lindex $port_delay_masters [expr {$index + 1}]]
            $inst swapMaster [[ord::get_db] findMaster $next]
            set new_slack [get_property $port slack_max]
            set new_arrival [clock_arrival $clock_pin]
            set new_data [data_slack $register]
            puts [format "ECO port branch try %s %s: port %.3f, clock %.3f, data %.3f" \
                $port_name [string map {sky130_fd_sc_hd__ ""} $next] $new_slack $new_arrival $new_data]
            if {$new_arrival < $mean - $port_window || $new_data < $port_data_floor || $new_slack <= $slack} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                break
            }
            set master $next
            set slack $new_slack
            set arrival $new_arrival
            incr index
        }
        lappend changes [format "%s %s>%s, port %.3f>%.3f, clock %.3f>%.3f (mean %.3f)" $port_name \
            [string map {sky130_fd_sc_hd__ ""} $first_master] [string map {sky130_fd_sc_hd__ ""} $master] \
            $first_slack $slack $first_arrival $arrival $mean]
    }
    set_thread_count $threads
    return $changes
}
