# =============================================================================
# final.tcl : dogf fill, final database, DEF and routed timing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]

# The npc stage is the last change on the closing ECO's database.
open_stage $build_dir/npc.odb
set ::clock_tree_built 1
read_constraints $func_sdc

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
# Decap and fill cells stand in every gap since the route and ECO stages,
# which place them ahead of detailed routing. A second filler placement would overlap
# them, so this stage only checks the placement.
apply_padding
check_placement -verbose
global_connect

#------------------------------------------------------------------------------
# Database and DEF
#------------------------------------------------------------------------------
# Both are written before extraction, which rewrites the routed wires.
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
extract_corner_parasitics $build_dir/final
read_corner_parasitics $build_dir/final
report_routed_figures final $build_dir/reports/final.timing.rpt
foreach scene {slow fast} {
    foreach delay {max min} {
        puts "TIMING final $scene $delay"
        report_checks -scenes $scene -path_delay $delay -format slack_only -digits 3
    }
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_latency -scenes slow -digits 3
