# =============================================================================
# handoff.tcl : dogf views for chip integration
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both corners loaded, the fast view would get the
# slow corner's clock-to-output and hide hold misses at the chip level.
set corner   $::env(HANDOFF_CORNER)
set out_dir  $build_dir/handoff
file mkdir $out_dir

set_thread_count $threads
read_db $build_dir/final.odb
define_corners $corner
read_liberty -corner $corner $kit_dir/lib/sky130_fd_sc_hd__[dict get $corners $corner lib].lib
foreach master $sram_masters {
    read_liberty -corner $corner $view_dir/$master.lib
}
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner $corner $build_dir/final.$corner.spef

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $out_dir/${design}_$corner.lib
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
write_sdc -no_timestamp $out_dir/$design.sdc
