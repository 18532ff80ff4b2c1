# =============================================================================
# route.tcl : dogf detailed routing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The clock trunk is routed and fixed already (route_clock.tcl), so the
# router takes it as it stands and routes the other nets around it.
open_stage $build_dir/route_clock.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use sky130_fd_sc_hd__probec_*
file mkdir $build_dir/reports

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------
# The router stops after 15 iterations. Markers left then are listed and
# cleared by ECO.
detailed_route \
    -output_drc           $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter      15 \
    -verbose 1

# Antennas left after detailed routing are counted, not repaired, because
# each later repair costs another detailed route.
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna_route.rpt]
puts "ROUTE antenna_nets $antenna_nets"

save_stage $build_dir/route.odb
