# =============================================================================
# routed.tcl : dogf parasitics and figures of a routed database
# =============================================================================

#------------------------------------------------------------------------------
# Extraction
#------------------------------------------------------------------------------
# Each corner's parasitics come from the kit's extraction rules at its own
# RC (maximum for the slow corner, minimum for the fast one). Extraction
# rewrites the session's routed wires: it drops the router's patches and joins
# each net's paths, which the detailed router then rejects (DRT-1010). A
# session that extracts therefore never routes or saves its database after.
proc extract_corner_parasitics {prefix} {
    global corners
    set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 extraction
    dict for {corner settings} $corners {
        extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $settings rc].calibre
        write_spef $prefix.$corner.spef
    }
}

proc read_corner_parasitics {prefix} {
    global corners
    dict for {corner settings} $corners {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

#------------------------------------------------------------------------------
# Figures
#------------------------------------------------------------------------------
# Paths and rule violators go to the report; the counts need the rule check
# run first.
proc report_routed_figures {stage report} {
    file mkdir [file dirname $report]
    file delete $report
    report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "TIMING %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts [format "DRV %s slew_pins %d capacitance_pins %d fanout_pins %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
