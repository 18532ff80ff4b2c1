# =============================================================================
# eco_timing.tcl : timing and design-rule repair on routed parasitics
# =============================================================================

# Sourced by eco.tcl inside its incremental global route, with the routed
# database's extracted parasitics loaded.

#------------------------------------------------------------------------------
# Slew, capacitance and setup
#------------------------------------------------------------------------------
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100

#------------------------------------------------------------------------------
# Hold
#------------------------------------------------------------------------------
# The test ports are released, so that shift paths are repaired as well, and
# the SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.08
read_constraints $func_sdc
