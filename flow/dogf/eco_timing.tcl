# =============================================================================
# eco_timing.tcl : timing and design-rule repair on routed parasitics
# =============================================================================

# Sourced by eco.tcl with the routed database's extracted parasitics loaded
# and a snapshot of every net's pins in $before.

#------------------------------------------------------------------------------
# Slew on routed parasitics
#------------------------------------------------------------------------------
# First, while every net still has its extracted parasitics (eco.tcl).
upsize_slew_drivers 0.9

#------------------------------------------------------------------------------
# Buffer chains
#------------------------------------------------------------------------------
# The repair after the antenna diodes strung buffers one behind another along
# some long nets, each buffer taking a few of the loads. Every run of three or
# more buffers on a failing path is removed, and the repairs below buffer those
# nets again. Port buffers and the placement stage's fanout trees (place*)
# stay. remove_buffers is never called with an empty list, because it then
# removes every buffer in the block.
set chain_length  3
set chain_buffers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set run {}
    foreach pin [concat [[$path_end path] pins] {}] {
        if {$pin ne "" && [get_property $pin direction] ne "output"} {
            continue
        }
        set buffer 0
        if {$pin ne ""} {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set buffer [expr {[get_property [get_lib_cells -of_objects $cell] is_buffer]
                              && ![sta::is_clock $pin] && ![regexp {^(input|output|place)[0-9]+$} $name]}]
        }
        if {$buffer} {
            lappend run $name
        } else {
            if {[llength $run] >= $chain_length} {
                lappend chain_buffers {*}$run
            }
            set run {}
        }
    }
}
set chain_buffers [lsort -unique $chain_buffers]
puts "ECO chain buffers removed: [llength $chain_buffers]"
if {[llength $chain_buffers]} {
    remove_buffers {*}$chain_buffers
}

#------------------------------------------------------------------------------
# Slow complex cells
#------------------------------------------------------------------------------
# Slow complex cells on failing paths are rebuilt as two levels of smaller
# cells (rebuild_slow_cells, eco.tcl); the repairs below size the new cells.
set rebuilt_cells [rebuild_slow_cells]
puts "ECO slow cells rebuilt: [llength $rebuilt_cells] $rebuilt_cells"

#------------------------------------------------------------------------------
# Output ports
#------------------------------------------------------------------------------
# The placement stage puts each output port's buffer at its pin. Where the
# port's register stands far inside, because its other loads are there, the
# register drives the whole wire to the pin: in the release run at d81ca9d the
# meas_ready register stood 417 um from its buffer, and its clock to output
# took 1.227 ns at 0.103 pF. A failing port's buffer is moved beside its
# driver, so that the buffer drives the wire; the legaliser then finds it a
# free site there.
set port_buffer_distance 50.0
set dbu [[block] getDbUnitsPerMicron]
set moved_port_buffers {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffer_pins [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $buffer_pins] != 1} {
        continue
    }
    set buffer [[lindex $buffer_pins 0] getInst]
    set master [get_lib_cells -of_objects [get_cells [$buffer getName]]]
    if {![get_property $master is_buffer]} {
        continue
    }
    set input_net [[lindex [lmap iterm [$buffer getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set driver_pins [lmap iterm [$input_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $driver_pins] != 1} {
        continue
    }
    set driver [[lindex $driver_pins 0] getInst]
    set buffer_output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
    set slack [get_property $buffer_output slack_max]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)) / double($dbu)}]
    if {$slack < 0 && $distance > $port_buffer_distance} {
        $buffer setLocation $driver_x $driver_y
        lappend moved_port_buffers [format "%s (%s, %.0f um, slack %.3f ns)" [$buffer getName] [$bterm getName] $distance $slack]
    }
}
puts "ECO port buffers moved beside their drivers: [llength $moved_port_buffers] $moved_port_buffers"

# The place stage moves an output port's register beside the port's buffer
# together with the buffers between them, which then only add delay: in run
# r14 the meas_ready register drove two buf_6 in a row at the pin ahead of
# the port's own buffer, and the port was the worst path after repair
# (-0.324 ns estimated). Where a failing port's buffer is reached from its
# register through buffers that drive nothing else, those buffers are
# removed. remove_buffers is never called with an empty list.
set port_chain_buffers {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [string match scan_* [$bterm getName]]} {
        continue
    }
    set buffer_pins [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $buffer_pins] != 1} {
        continue
    }
    set port_buffer [[lindex $buffer_pins 0] getInst]
    set output_pin [get_pins -of_objects [get_cells [$port_buffer getName]] -filter "direction == output"]
    if {[get_property $output_pin slack_max] >= 0} {
        continue
    }
    set chain {}
    set inst $port_buffer
    while {1} {
        set input_net [[lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        set pins [$input_net getITerms]
        set drivers [lmap iterm $pins {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || [llength $pins] != 2 || [llength [$input_net getBTerms]]} {
            break
        }
        set driver [[lindex $drivers 0] getInst]
        if {![get_property [get_lib_cells -of_objects [get_cells [$driver getName]]] is_buffer]} {
            break
        }
        lappend chain [$driver getName]
        set inst $driver
    }
    lappend port_chain_buffers {*}$chain
}
puts "ECO buffers removed between failing output ports and their registers: [llength $port_chain_buffers] $port_chain_buffers"
if {[llength $port_chain_buffers]} {
    remove_buffers {*}$port_chain_buffers
}

#------------------------------------------------------------------------------
# Clock leaves with a far register
#------------------------------------------------------------------------------
# The place stage moves a port register to its pin, and the tree builder may
# still hang it on a leaf far away: in run r14 the obj_valid register stood
# 525 um from its leaf buffer, whose eight clock pins all had 183 ps of slew
# at tt (limit 150 ps). A register farther than clock_sink_distance from its
# leaf buffer gets a clock buffer of its own beside it, so that the long wire
# drives one buffer input instead of the leaf's clock pins.
set clock_sink_distance 300.0
set clock_sink_master   [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set clock_sink_buffers  {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        continue
    }
    set leaf_driver [[lindex $drivers 0] getInst]
    lassign [$leaf_driver getLocation] driver_x driver_y
    # The far register's buffer is fed from the leaf buffer's own input net
    # where the leaf driver is a buffer, so that the long wire hangs on that
    # net, which has no register clock pin, and the register stays the same
    # number of stages from the root. That net may carry the clock rule; it
    # is then routed again under it. In run r15 H the buffer hung on the
    # leaf net itself, which then spanned 670 um, and the leaf's seven other
    # clock pins had 180 ps of slew at tt (limit 150 ps).
    set feed_net $net
    set leaf_master [get_lib_cells -of_objects [get_cells [$leaf_driver getName]]]
    if {[get_property $leaf_master is_buffer]} {
        set leaf_inputs [lmap iterm [$leaf_driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set leaf_input_net [[lindex $leaf_inputs 0] getNet]
        if {[llength $leaf_inputs] == 1 && $leaf_input_net ne "NULL"} {
            set feed_net $leaf_input_net
        }
    }
    # The far registers, and the antenna diodes on the net that stand as far
    # from the leaf buffer: a diode that guarded the long wire to a far
    # register goes with it to its new net. In run r20 F the diode beside
    # obj_valid's clock pin (ANTENNA_4906, placed by the global route stage)
    # stayed on the leaf net, which so still ran 520 um to it, and the
    # leaf's seven clock pins had 176 ps of slew at tt (limit 150 ps).
    set far_sinks  {}
    set far_diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] sink_x sink_y
        set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu)}]
        if {$distance <= $clock_sink_distance} {
            continue
        }
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend far_diodes [list $iterm $sink_x $sink_y]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend far_sinks [list $iterm $sink_x $sink_y $distance]
        }
    }
    set sink_loads {}
    foreach sink $far_sinks {
        dict set sink_loads [lindex $sink 0] [list [lindex $sink 0]]
    }
    foreach diode $far_diodes {
        lassign $diode diode_iterm diode_x diode_y
        set nearest ""
        set nearest_distance 1e30
        foreach sink $far_sinks {
            lassign $sink sink_iterm sink_x sink_y
            set distance [expr {abs($sink_x - $diode_x) + abs($sink_y - $diode_y)}]
            if {$distance < $nearest_distance} {
                set nearest $sink_iterm
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            dict lappend sink_loads $nearest $diode_iterm
        }
    }
    foreach sink $far_sinks {
        lassign $sink iterm sink_x sink_y distance
        set inst [$iterm getInst]
        # Built in the database: insert_buffer with one load pin stopped
        # the session with a segmentation fault (run r14's route).
        set index [llength $clock_sink_buffers]
        set loads [dict get $sink_loads $iterm]
        lassign [build_buffer $clock_sink_master eco_clkbuf_$index eco_clknet_$index \
            $feed_net $loads $sink_x $sink_y] buffer sink_net
        $sink_net setSigType CLOCK
        lappend clock_sink_buffers [format "%s/%s (%.0f um, fed from %s, %d diodes with it)" [$inst getName] \
            [[$iterm getMTerm] getName] $distance [$feed_net getName] [expr {[llength $loads] - 1}]]
    }
}
puts "ECO clock buffers beside far registers: [llength $clock_sink_buffers] $clock_sink_buffers"

open_incremental_route $before

#------------------------------------------------------------------------------
# Slew and capacitance
#------------------------------------------------------------------------------
# Case analysis holds scan_en and scan_mode constant, and the resizer leaves
# constant nets alone. They are released for the repair, so that the scan
# enable to the clock gate copies gets its buffer tree, and the SDC is read
# again afterwards.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
# The slew margin covers the diodes and reroutes that follow this repair:
# with a margin of 10% run r15 H ended with 33 pins over the 0.75 ns limit,
# the worst at 0.848 ns (13% over) on a net that got a diode afterwards.
repair_design -cap_margin 10 -slew_margin 20
read_constraints $func_sdc

#------------------------------------------------------------------------------
# Clock skew at failing paths
#------------------------------------------------------------------------------
# Useful skew (eco_skew.tcl).
source [file join [file dirname [info script]] eco_skew.tcl]

#------------------------------------------------------------------------------
# Setup
#------------------------------------------------------------------------------
# No buffer is removed here, for the global router's sake (see eco.tcl).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal

#------------------------------------------------------------------------------
# Hold
#------------------------------------------------------------------------------
# The test ports are released again, so that shift paths are repaired as well.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.08
read_constraints $func_sdc

# The clock cells that the skew step tried and set aside.
destroy_unused_clock_cells
