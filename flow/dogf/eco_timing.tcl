# =============================================================================
# eco_timing.tcl : timing and design-rule repair on routed parasitics
# =============================================================================

# Sourced by eco.tcl with the routed database's extracted parasitics loaded
# and a snapshot of every net's pins in $before.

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
repair_design -cap_margin 10 -slew_margin 10
read_constraints $func_sdc

#------------------------------------------------------------------------------
# Setup
#------------------------------------------------------------------------------
# No buffer is removed here, for the global router's sake (see eco.tcl).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal

#------------------------------------------------------------------------------
# Hold
#------------------------------------------------------------------------------
# The test ports are released again, so that shift paths are repaired as well.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.08
read_constraints $func_sdc
