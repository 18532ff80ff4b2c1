# =============================================================================
# parasitics.tcl : dogf extraction of a routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]

# The database is read and never written: extraction rewrites its wires.
set routed_db   $::env(PARASITICS_DB)
set spef_prefix [file rootname $routed_db]

open_stage $routed_db
extract_corner_parasitics $spef_prefix
