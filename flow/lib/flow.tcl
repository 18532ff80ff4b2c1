# =============================================================================
# flow.tcl : Shared procedures of the OpenROAD flow
# =============================================================================

#------------------------------------------------------------------------------
# Errors
#------------------------------------------------------------------------------
proc flow_error {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
proc read_physical_views {} {
    global tech_lef cell_lefs sram_masters view_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $sram_masters {
        read_lef $view_dir/$master.lef
    }
}

proc read_timing_views {} {
    global corners kit_dir sram_masters view_dir
    define_corners {*}[dict keys $corners]
    dict for {corner settings} $corners {
        read_liberty -corner $corner $kit_dir/lib/sky130_fd_sc_hd__[dict get $settings lib].lib
        foreach master $sram_masters {
            read_liberty -corner $corner $view_dir/$master.lib
        }
    }
}

# Layer values are the kit's calibrated nominal ones (pF and kohm per um, kohm
# per cut), scaled to the max and min RC of the extraction rules, which lie
# about 11% either side of nominal.
proc set_corner_rc {} {
    global corners
    set layers {
        met1 1.72375e-04 8.929e-04
        met2 1.36233e-04 8.929e-04
        met3 2.14962e-04 1.567e-04
        met4 1.48128e-04 1.567e-04
        met5 1.54087e-04 1.781e-05
    }
    set vias {mcon 9.249e-03 via 4.5e-03 via2 3.369e-03 via3 0.377e-03 via4 0.0058e-03}
    set scales {max 1.11 min 0.89 nom 1.0}
    dict for {corner settings} $corners {
        set scale [dict get $scales [dict get $settings rc]]
        foreach {layer capacitance resistance} $layers {
            set_layer_rc -corner $corner -layer $layer \
                -capacitance [expr {$capacitance * $scale}] -resistance [expr {$resistance * $scale}]
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
        }

        # Placement estimates take these values too. set_wire_rc -layer would
        # read the technology LEF's own values, which give about half the
        # capacitance that global routing then finds. Signals average the
        # layers of each direction, clock nets take met3 and met4.
        set rc [dict create]
        foreach {layer capacitance resistance} $layers {
            dict set rc $layer [list [expr {$resistance * $scale}] [expr {$capacitance * $scale}]]
        }
        lassign [dict get $rc met1] r1 c1
        lassign [dict get $rc met2] r2 c2
        lassign [dict get $rc met3] r3 c3
        lassign [dict get $rc met4] r4 c4
        set_wire_rc -corner $corner -signal \
            -h_resistance [expr {($r1 + $r3) / 2.0}] -h_capacitance [expr {($c1 + $c3) / 2.0}] \
            -v_resistance [expr {($r2 + $r4) / 2.0}] -v_capacitance [expr {($c2 + $c4) / 2.0}]
        set_wire_rc -corner $corner -clock \
            -h_resistance $r3 -h_capacitance $c3 -v_resistance $r4 -v_capacitance $c4
    }
}

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
proc open_stage {odb} {
    global threads dont_use
    set_thread_count $threads
    read_db $odb
    read_timing_views
    set_corner_rc
    set_dont_use $dont_use
}

proc save_stage {odb} {
    file mkdir [file dirname $odb]
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}

# Runs a command with the tool's messages captured, prints them, and stops
# the stage if any of them is a warning or a check's finding.
proc run_strict {what command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        flow_error "$what: $message"
    }
    set findings [regexp -all -inline -line {^.*(Warning|WARNING).*$} $log]
    if {[llength $findings]} {
        flow_error "$what gave [llength $findings] warnings"
    }
    return $log
}

# A constraint that matches nothing fails the stage instead of being dropped.
proc read_constraints {sdc} {
    run_strict $sdc [list read_sdc $sdc]
}

# Input delays are not demanded, because the reset ports are asynchronous and
# have none.
proc check_constraints {} {
    set log [run_strict check_setup {
        check_setup -verbose -no_output_delay -unconstrained_endpoints \
            -multiple_clock -no_clock -loops -generated_clocks
    }]
    if {[string trim $log] ne ""} {
        flow_error "check_setup is not clean"
    }
}

#------------------------------------------------------------------------------
# Queries
#------------------------------------------------------------------------------
proc block {} {
    return [ord::get_db_block]
}

proc masters_matching {patterns} {
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            foreach pattern $patterns {
                if {[string match $pattern [$master getName]]} {
                    lappend found [$master getName]
                    break
                }
            }
        }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The top-level instance that holds a macro, e.g. u_bank0 for u_bank0.u_macro.
proc macro_owner {inst} {
    return [lindex [split [$inst getName] "./"] 0]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
# One site each side of scan flops, full adders, mux4 and tie cells, for pin
# access. Padding is not kept in the database, so every legalisation calls this.
proc apply_padding {} {
    global padded_masters
    set_placement_padding -masters [masters_matching $padded_masters] -left 1 -right 1
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
proc report_stage_timing {stage} {
    global build_dir
    set report $build_dir/reports/$stage.timing.rpt
    file mkdir [file dirname $report]
    estimate_parasitics -placement
    file delete $report
    report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "TIMING %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" \
        $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
