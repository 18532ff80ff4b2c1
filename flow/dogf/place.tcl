# =============================================================================
# place.tcl : dogf repair and detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/stitch.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Electrical repair
#------------------------------------------------------------------------------
# Case analysis holds scan_en and scan_mode constant, and the resizer leaves
# constant nets alone. They are released for the repair, so that the scan
# enable gets its buffer tree, and the SDC is read again afterwards.
proc repair_with_test_nets_free {} {
    global func_sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    estimate_parasitics -placement
    repair_design -cap_margin 20 -slew_margin 10
    read_constraints $func_sdc
}

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

#------------------------------------------------------------------------------
# Output port registers
#------------------------------------------------------------------------------
# An output port's budget counts from the block's clock pin, so the register
# that drives a port stands beside the port's buffer. Global placement puts
# it among its other loads, and its timing-driven repair may leave buffers
# between: in the release run at 8a1704a the meas_ready register stood
# 417 um from its buffer and the port missed its budget by 0.263 ns. A
# register farther than port_register_distance from its port's buffer is
# moved beside it with the buffers between them; its other loads are paths
# of a whole period inside the block. The legaliser then finds them free
# sites there. Scan outputs are timed in shift mode only and stay.
set port_register_distance 50.0
set dbu [[block] getDbUnitsPerMicron]

proc single_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    return [[lindex $drivers 0] getInst]
}

proc input_pin {inst} {
    return [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
}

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
    set buffer [[lindex $buffer_pins 0] getInst]
    set between {}
    set driver [single_driver [input_pin $buffer]]
    while {$driver ne "" && [[$driver getMaster] getName] in [masters_matching {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}]} {
        lappend between $driver
        set driver [single_driver [input_pin $driver]]
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential]} {
        continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$driver getLocation] register_x register_y
    set distance [expr {(abs($register_x - $buffer_x) + abs($register_y - $buffer_y)) / double($dbu)}]
    if {$distance > $port_register_distance} {
        foreach inst [concat $between [list $driver]] {
            $inst setLocation $buffer_x $buffer_y
        }
        puts [format "PLACE port register %s of %s moved %.0f um to its buffer, with %d buffers" \
            [$driver getName] [$bterm getName] $distance [llength $between]]
    }
}

repair_with_test_nets_free
global_connect

#------------------------------------------------------------------------------
# Legalisation
#------------------------------------------------------------------------------
# Legalisation stretches some repaired nets, so the repair runs once more on
# the legal placement.
apply_padding
detailed_placement
repair_with_test_nets_free
global_connect
apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
report_stage_timing place
report_design_area
save_stage $build_dir/place.odb
