# =============================================================================
# final_picture.tcl : dogf routed layout picture
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb

# The grid and the reserved-track blockages would cover the routing at this
# scale, so they are taken out of the session's copy before drawing.
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach obstruction [[block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

save_image -resolution 2 $build_dir/final.png
save_image -resolution 5 $build_dir/final_small.png
