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

#------------------------------------------------------------------------------
# Port registers: an earlier clock for a failing output port
#------------------------------------------------------------------------------
# The branch and its settings are described in eco_ports.tcl, whose
# retune_port_branches checks each branch again on every repair round's own
# extraction. The port and the register are kept as properties of the delay
# cell for it.
set port_branches {}
set port_index 0
foreach bterm [[block] getBTerms] {
    set port_name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* $port_name]} {
        continue
    }
    set port [get_ports $port_name]
    set port_slack [get_property $port slack_max]
    if {$port_slack eq "" || $port_slack >= $port_skew_target} {
        continue
    }
    set path_ends [find_timing_paths -to $port -path_delay max]
    if {![llength $path_ends]} {
        continue
    }
    # The path's pins, with the propagated clock's, run from its end back to
    # the clock port; the launch register is the one whose clock pin is on it.
    set inst NULL
    foreach pin [[[lindex $path_ends 0] path] pins] {
        if {[get_property $pin direction] ne "input" || ![string match */CLK [get_full_name $pin]]} {
            continue
        }
        set cell [lindex [get_cells -of_objects $pin] 0]
        set cell_name [get_full_name $cell]
        set inst [[block] findInst [string map {[ \\[ ] \\]} $cell_name]]
        break
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        puts "ECO port register skipped $port_name: no register starts its path"
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    # Up the tree to the nearest delay cell, through buffers and inverters
    set net $clock_net
    set inversions 0
    set delay_cell ""
    for {set level 0} {$level < 6 && $delay_cell eq ""} {incr level} {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            break
        }
        set driver [[lindex $drivers 0] getInst]
        set kind [clock_cell_kind [$driver getMaster]]
        if {$kind eq "inverter"} {
            incr inversions
        } elseif {$kind ne "buffer"} {
            break
        }
        if {[string match *clkdlybuf* [[$driver getMaster] getName]]} {
            set delay_cell $driver
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {$delay_cell eq ""} {
        puts "ECO port register skipped $port_name: no delay cell above $cell_name"
        continue
    }
    set feed_net $net
    set clock_pin [get_pins [$inst getName]/CLK]
    set clock_name [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    set mean [mean_register_arrival $clock_name]
    set start_arrival [clock_arrival $clock_pin]
    set start_data [data_slack $cell]
    puts [format "ECO port register %s %s: port %.3f, clock %.3f (mean %.3f), data %.3f, fed from %s through %s, %d inversions" \
        $port_name $cell_name $port_slack $start_arrival $mean $start_data [$feed_net getName] [$delay_cell getName] $inversions]
    # The new branch, beside the register
    set index [incr port_index]
    lassign [$inst getLocation] x y
    set delay [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $port_delay_masters 0]] eco_portdly_$index]
    set delay_net [odb::dbNet_create [block] eco_portnet_${index}_0]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed_net
    [$delay findITerm X] connect $delay_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set branch [list [list $delay $delay_net]]
    set register_net $delay_net
    if {$inversions % 2} {
        set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster $port_inverter_master] eco_portinv_$index]
        set register_net [odb::dbNet_create [block] eco_portnet_${index}_1]
        $register_net setSigType CLOCK
        [$inverter findITerm A] connect $delay_net
        [$inverter findITerm Y] connect $register_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend branch [list $inverter $register_net]
    }
    $clock_iterm disconnect
    $clock_iterm connect $register_net
    set kept ""
    foreach master $port_delay_masters {
        $delay swapMaster [[ord::get_db] findMaster $master]
        set new_port [get_property $port slack_max]
        set new_arrival [clock_arrival $clock_pin]
        set new_data [data_slack $cell]
        puts [format "ECO port register try %s %s: port %.3f, clock %.3f, data %.3f" \
            $port_name $master $new_port $new_arrival $new_data]
        if {$new_arrival < $mean - $port_window || $new_data < $port_data_floor} {
            break
        }
        if {$new_port > $port_slack && ($kept eq "" || $new_port > $kept_port)} {
            set kept $master
            set kept_port $new_port
            set kept_arrival $new_arrival
        }
        if {$new_port >= $port_skew_target} {
            break
        }
    }
    if {$kept eq ""} {
        $clock_iterm disconnect
        $clock_iterm connect $clock_net
        foreach item $branch {
            set_aside {*}$item
        }
        puts "ECO port register $port_name: no branch kept"
        continue
    }
    $delay swapMaster [[ord::get_db] findMaster $kept]
    odb::dbStringProperty_create $delay eco_port $port_name
    odb::dbStringProperty_create $delay eco_port_register $cell_name
    lappend port_branches [format "%s %s %s%s, port %.3f>%.3f, clock %.3f>%.3f" $port_name $cell_name \
        [string map {sky130_fd_sc_hd__ ""} $kept] [expr {$inversions % 2 ? " and an inverter" : ""}] \
        $port_slack $kept_port $start_arrival $kept_arrival]
}
puts "ECO port register branches: [llength $port_branches]"
foreach line $port_branches {
    puts "ECO port register branch $line"
}

#------------------------------------------------------------------------------
# Insertion: the balancing delay cells above the latest registers
#------------------------------------------------------------------------------
# The clock stage pads each early tap with delay cells (clkbuf_pad_*) up to
# the latest sink of the tree, on placement estimates. Routed, some padded
# taps end up the latest: in run r20 F3 the clock report's core_clk
# insertion was 3.041 ns (limit 3.0 ns, late arrivals at the slow corner
# with the 5% derate), at five labeler registers behind clkbuf_pad_55 and
# clkbuf_pad_704, two clkbuf_2 in a row. A trial on F3's final database
# took out the pad above the latest register, one at a time: the first
# four (pad_704, pad_705, pad_66, pad_706) brought the insertion to 2.999
# ns with the worst setup slack unchanged (-0.412 ns), and the eleventh
# (pad_86, a clkdlybuf4s25_1 above pair_label registers) took it to -0.727
# ns. So while the latest register is later than insertion_target, the
# nearest pad above it that has a faster master takes the next of
# pad_faster, and the change is kept only where the worst setup slack stays
# within insertion_setup_loss of where it was; a pad not kept is passed
# over for the next pad above. Pads stand in chains: in run r25 B the latest
# register, u_resolve.job[1] at 3.054 ns, lay under clkbuf_pad_993 and
# clkbuf_pad_825 (both clkbuf_2, the fastest pad master) and above them
# clkbuf_pad_290 (clkdlybuf4s25_1, 0.516 ns), and the step, which took only
# the nearest pad, changed none. A pad is not taken out: in run r24
# A's change, and again when its route went through this ECO, taking out
# clkbuf_pad_812 (a clkbuf_2) made that pad's output pin a setup endpoint
# of the session's timer at -8.561 ns, which stayed there once the pad's
# loads were joined to it again, and the setup repair of the change then
# worked against that endpoint.
set insertion_target     2.96
set insertion_setup_loss 0.005
set insertion_rounds     24
set pad_faster {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2
}

# The latest register clock pin: {arrival pin}
proc latest_register_clock {} {
    set latest 0.0
    set latest_pin ""
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    return [list $latest $latest_pin]
}

# The clock stage pads above a register, nearest first, through buffers,
# inverters, clock gates and the pads themselves
proc pads_above {inst} {
    set pads {}
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match clkbuf_pad_* [$driver getName]]} {
            lappend pads $driver
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return $pads
}

# The nearest pad above a register that has a faster master and is not in
# the list tried, or ""
proc pad_to_speed {inst tried} {
    global pad_faster
    foreach pad [pads_above $inst] {
        if {[$pad getName] ni $tried && [dict exists $pad_faster [[$pad getMaster] getName]]} {
            return $pad
        }
    }
    return ""
}

proc short_master {name} {
    return [expr {$name eq "" ? "out" : [string map {sky130_fd_sc_hd__ ""} $name]}]
}

set insertion_changes {}
set insertion_tried {}
set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
lassign [latest_register_clock] latest latest_pin
puts [format "ECO insertion start: latest register clock %.3f ns at %s, setup %.3f ns" \
    $latest [get_full_name $latest_pin] $setup_start]
for {set round 0} {$round < $insertion_rounds && $latest > $insertion_target} {incr round} {
    set cell_name [get_full_name [get_cells -of_objects $latest_pin]]
    set inst [[block] findInst [string map {[ \\[ ] \\]} $cell_name]]
    set pad [expr {$inst eq "NULL" ? "" : [pad_to_speed $inst $insertion_tried]}]
    if {$pad eq ""} {
        puts "ECO insertion stops at $cell_name: no pad above it left with a faster master"
        break
    }
    set pad_name [$pad getName]
    lappend insertion_tried $pad_name
    set master [[$pad getMaster] getName]
    set faster [dict get $pad_faster $master]
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    $pad swapMaster [[ord::get_db] findMaster $faster]
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    lassign [latest_register_clock] new_latest new_pin
    if {$setup_after < $setup_before - $insertion_setup_loss} {
        $pad swapMaster [[ord::get_db] findMaster $master]
        puts [format "ECO insertion %s %s>%s not kept: setup %.3f>%.3f ns" $pad_name \
            [short_master $master] [short_master $faster] $setup_before $setup_after]
        continue
    }
    lappend insertion_changes [format "%s %s>%s (%.3f>%.3f ns, setup %.3f>%.3f ns)" $pad_name \
        [short_master $master] [short_master $faster] $latest $new_latest $setup_before $setup_after]
    set latest $new_latest
    set latest_pin $new_pin
}
puts [format "ECO insertion pads changed: %d, latest register clock %.3f ns at %s" \
    [llength $insertion_changes] $latest [get_full_name $latest_pin]]
foreach line $insertion_changes {
    puts "ECO insertion $line"
}
#------------------------------------------------------------------------------
# Launch registers: faster pads above the starts of failing paths
#------------------------------------------------------------------------------
# In run r24 A every routed setup miss (-0.230 ns on 45 endpoints) started
# at one of four registers: the dyn registers of lanes 0 and 1 and the
# labeler's upper_valid[0] and [1]. The data pins of the two dyn registers
# had 1.716 and 1.380 ns to spare, and the timing repair stopped at about
# -0.21 ns on its own estimate in each of A's rounds. On A's final database
# (STA probe, routed parasitics), making clkbuf_pad_656, the
# clkdlybuf4s15_1 above lane 0's dyn, a clkbuf_2 took the worst slack from
# -0.230 to -0.186 ns and the total from -5.192 to -3.355 ns. So the
# nearest pad above each start register of a failing path that has a
# faster master, worst first, takes the next of pad_faster as
# long as the worst slack stays and the total gains launch_gain, and the
# register's clock stays above the latest register clock less
# launch_skew (the clock report's skew limit is 0.6 ns). Hold is repaired
# after this.
set launch_gain 0.01
set launch_skew 0.55
proc speed_launch_pads {} {
    global pad_faster launch_gain launch_skew
    set changes {}
    # Start registers of the failing paths, read out before any slack query
    set starts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path_end startpoint]
        if {[get_property $start direction] ne "output"} {
            continue
        }
        set name [get_full_name [lindex [get_cells -of_objects $start] 0]]
        if {$name ni $starts} {
            lappend starts $name
        }
    }
    lassign [latest_register_clock] latest latest_pin
    set floor [expr {$latest - $launch_skew}]
    set tried {}
    foreach name $starts {
        set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set pad [pad_to_speed $inst $tried]
        if {$pad eq ""} {
            continue
        }
        lappend tried [$pad getName]
        set clock_pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
        set first [[$pad getMaster] getName]
        set first_arrival [clock_arrival $clock_pin]
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
        set first_wns $wns
        set first_tns $tns
        set master $first
        set arrival $first_arrival
        while {[dict exists $pad_faster $master] && [dict get $pad_faster $master] ne ""} {
            set faster [dict get $pad_faster $master]
            $pad swapMaster [[ord::get_db] findMaster $faster]
            set new_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
            set new_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
            set new_arrival [clock_arrival $clock_pin]
            if {$new_wns < $wns || $new_tns < $tns + $launch_gain || $new_arrival < $floor} {
                $pad swapMaster [[ord::get_db] findMaster $master]
                break
            }
            set master $faster
            set wns $new_wns
            set tns $new_tns
            set arrival $new_arrival
        }
        if {$master ne $first} {
            lappend changes [format "%s above %s %s>%s (clock %.3f>%.3f ns, setup %.3f>%.3f ns, total %.3f>%.3f ns)" \
                [$pad getName] $name [short_master $first] [short_master $master] $first_arrival $arrival \
                $first_wns $wns $first_tns $tns]
        }
    }
    return $changes
}
set launch_changes [speed_launch_pads]
puts "ECO launch pads changed: [llength $launch_changes]"
foreach line $launch_changes {
    puts "ECO launch pad $line"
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
