# =============================================================================
# final.tcl : dogf fill, final database, DEF and routed timing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $func_sdc

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
# Decap and fill cells stand in every gap since the route stage, which places
# them ahead of detailed routing. A second filler placement would overlap
# them, so this stage only checks the placement.
apply_padding
check_placement -verbose
global_connect

#------------------------------------------------------------------------------
# Database and DEF
#------------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
save_stage $build_dir/final.odb
write_def $build_dir/final.def

# The clock rule's two-cut vias live only in the database's technology, so
# they are written as LEF for the stream.
set dbu [[block] getDbUnitsPerMicron]
set out [open $build_dir/final_vias.lef w]
puts $out "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
foreach via [[[ord::get_db] getTech] getVias] {
    if {![string match *_2CUT [$via getName]]} {
        continue
    }
    puts $out "VIA [$via getName]"
    foreach box [$via getBoxes] {
        puts $out [format "  LAYER %s ;\n    RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    puts $out "END [$via getName]\n"
}
puts $out "END LIBRARY"
close $out

#------------------------------------------------------------------------------
# Routed timing
#------------------------------------------------------------------------------
# Each corner's parasitics come from the kit's extraction rules at its own
# RC (maximum for the slow corner, minimum for the fast one).
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 extraction
dict for {corner settings} $corners {
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $settings rc].calibre
    write_spef $build_dir/final.$corner.spef
}
dict for {corner settings} $corners {
    read_spef -corner $corner $build_dir/final.$corner.spef
}

set report $build_dir/reports/final.timing.rpt
file delete $report
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "TIMING final setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach scene {slow fast} {
    foreach delay {max min} {
        puts "TIMING final $scene $delay"
        report_checks -scenes $scene -path_delay $delay -format slack_only -digits 3
    }
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_latency -scenes slow -digits 3
