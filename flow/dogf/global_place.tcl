# =============================================================================
# global_place.tcl : dogf timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/pdn.odb
read_constraints $func_sdc
check_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding

set place_options [list -timing_driven -density $place_density]
if {$place_routability} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    lappend place_options -routability_driven
}
global_placement {*}$place_options

report_stage_timing global_place
save_stage $build_dir/global_place.odb
