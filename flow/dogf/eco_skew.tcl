# =============================================================================
# eco_skew.tcl : useful skew at the failing paths of the routed database
# =============================================================================

# Sourced by eco_timing.tcl in the ECO's change (round 0), after the slew
# repair and before the setup repair. Clock cells that are tried and not
# kept are destroyed by destroy_unused_clock_cells after the hold repair.
#
# Run r17 tried two further steps here and took both out again
# (runs/r17_launch_gates.rst): a clock gate copy of its own for each launch
# register of a failing path, and the same steps in every repair round. On
# the estimate each copy brought its register's clock 0.1 to 0.2 ns earlier;
# routed and extracted it brought none (u_labeler.carry_valid 2.851 ns
# before, 2.870 ns with its copy), and the run's setup ended at -0.361 ns
# against run r16 K's -0.323 ns. Taking a copy's clock from the capture
# gate's clock net instead (trial r17 O) left node_label[21]'s clock at
# 3.074 ns routed, and setup at -0.620 ns after one round.

# The timer runs on one thread from here to the end of the useful skew: in
# run r17's first trial the timer stopped with a segmentation fault in its
# parallel arrival search (ArrivalVisitor::pruneCrprArrivals) after clock
# edits here.
set_thread_count 1
# A clock cell that is tried and not kept is taken out of its nets at once
# but destroyed only after the last timing query of this script: in run r17's
# second trial the timer stopped with a segmentation fault, on one thread
# as well, at the first slack query after such a cell was destroyed.
set unused_clock_cells {}
proc set_aside {inst net} {
    global unused_clock_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    lappend unused_clock_cells [list $inst $net]
}
proc output_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

#------------------------------------------------------------------------------
# Useful skew at failing registers
#------------------------------------------------------------------------------
# The setup misses left after run r15 H's repair (-0.308 ns routed, 78
# endpoints) end at labeler registers (pair_label) whose data crosses about
# 600 um from the labeler's logic, through placement buffers, while their
# clock arrives 0.36 ns before the launch register's and their own outputs
# feed nearby logic. A failing register whose outputs have slack to spare
# gets a clock buffer of its own beside it, the smallest of skew_masters
# that brings its data pin to skew_target, as long as its outputs keep
# skew_floor. Registers are taken worst first; a register where no master
# helps keeps its clock as it was. Hold is repaired after this.
set skew_masters {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
}
set skew_target 0.12
set skew_floor  0.15
# The clock's insertion target is 3.0 ns at the slow corner (clock report);
# a delayed register stays below skew_latency.
set skew_latency 2.85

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

# The path ends are read out first: a slack query can update the timing,
# which frees the path ends of the search (the session stopped on an
# assertion when slacks were read inside this loop).
set skew_pins {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pins [[$path_end path] pins]
    lappend skew_pins [lindex $pins 0] [lindex $pins end]
}
set skew_ends {}
foreach pin $skew_pins {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
        continue
    }
    set cell [lindex [get_cells -of_objects $pin] 0]
    set inst [[block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    lappend skew_ends [list [get_property $pin slack_max] $pin $cell [get_full_name $cell]]
}
set skew_ends [lsort -real -index 0 $skew_ends]
puts "ECO useful skew: failing register data pins [llength $skew_ends]"

set skew_buffers {}
set skew_done {}
set skew_index 0
foreach item $skew_ends {
    # Objects, not names: a name's brackets would be read as a pattern.
    lassign $item start_slack data_pin cell cell_name
    if {[dict exists $skew_done $cell_name]} {
        continue
    }
    dict set skew_done $cell_name 1
    set clock_pin {}
    foreach pin [get_pins -of_objects $cell] {
        if {[string match */CLK [get_full_name $pin]]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    set inst [[block] findInst [string map {[ \\[ ] \\]} $cell_name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    set data_slack [get_property $data_pin slack_max]
    set q_slack [output_slack $cell]
    if {$data_slack >= 0 || $q_slack < $skew_floor - $data_slack} {
        puts [format "ECO useful skew skipped %s: data %.3f, outputs %.3f" $cell_name $data_slack $q_slack]
        continue
    }
    puts [format "ECO useful skew start %s: data %.3f, outputs %.3f, clock %.3f" $cell_name $data_slack $q_slack [clock_arrival $clock_pin]]
    set clock_net [$clock_iterm getNet]
    set index [incr skew_index]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $skew_masters 0]] eco_skewbuf_${eco_round}_$index]
    set skew_net [odb::dbNet_create [block] eco_skewnet_${eco_round}_$index]
    $skew_net setSigType CLOCK
    $clock_iterm disconnect
    $clock_iterm connect $skew_net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $skew_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set kept ""
    foreach master $skew_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set new_data [get_property $data_pin slack_max]
        set new_q    [output_slack $cell]
        set new_latency [clock_arrival $clock_pin]
        puts [format "ECO useful skew try %s %s: data %.3f, outputs %.3f, clock %.3f" $cell_name $master $new_data $new_q $new_latency]
        if {$new_q < $skew_floor || $new_data <= $data_slack || $new_latency > $skew_latency} {
            break
        }
        set kept $master
        set kept_data $new_data
        if {$new_data >= $skew_target} {
            break
        }
    }
    if {$kept eq ""} {
        $clock_iterm disconnect
        $clock_iterm connect $clock_net
        set_aside $buffer $skew_net
        continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept]
    lappend skew_buffers [format "%s %s %.3f>%.3f" $cell_name [string map {sky130_fd_sc_hd__ ""} $kept] $data_slack $kept_data]
}
puts "ECO useful skew buffers: [llength $skew_buffers]"
foreach line $skew_buffers {
    puts "ECO useful skew $line"
}

set_thread_count $threads

# The clock cells set aside above, once no timing query follows.
proc destroy_unused_clock_cells {} {
    global unused_clock_cells
    foreach item $unused_clock_cells {
        lassign $item inst net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "ECO clock cells tried and removed: [llength $unused_clock_cells]"
    set unused_clock_cells {}
}
