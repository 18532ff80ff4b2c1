# =============================================================================
# eco_npc.tcl : and2_0 cells whose nitride poly cut a neighbour comes near
# =============================================================================

# The change of the npc stage, sourced by eco.tcl in round 0 on the closing
# ECO's database, with the fillers taken away.
#
# The nitride poly cut (npc) of an and2_0 is a band that meets both edges of
# the cell (y 0.975 to 1.345 um) with a tab above it that starts 0.16 um
# from the cell's left edge (x 0.16 to 0.53 um, y 1.345 to 1.9 um; the kit's
# GDS, read with KLayout). A neighbour on that side whose npc meets the
# shared edge above the band leaves a notch of 0.16 um beside the tab, under
# the deck's 0.27 um (npc.2). In run r25 B the sign-off's DRC found two: an
# and2_0 beside an o21ai_0 (npc at its right edge up to y 1.705 um) and one
# beside an a222oi_1 in a mirrored row (up to 1.35 um, against the band's
# 1.345 um). Decap fillers there are split in each route session
# (npc_filler_swaps in eco.tcl). The and2_1 has the same outline, pins and
# function, and its npc is the band alone, edge to edge. So every and2_0
# with a cell abutting its tab side becomes an and2_1. The tab side is the
# left edge in rows of R0 and MX cells and the right edge for MY and R180.
set npc_from sky130_fd_sc_hd__and2_0
set npc_to   sky130_fd_sc_hd__and2_1

set right_edges {}
set left_edges  {}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    dict set right_edges [list [$box yMin] [$box xMax]] [$inst getName]
    dict set left_edges  [list [$box yMin] [$box xMin]] [$inst getName]
}
set npc_swaps {}
set to_master [[ord::get_db] findMaster $npc_to]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $npc_from} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set key [list [$box yMin] [$box xMin]]
        set neighbours $right_edges
    } else {
        set key [list [$box yMin] [$box xMax]]
        set neighbours $left_edges
    }
    if {![dict exists $neighbours $key]} {
        continue
    }
    set neighbour [[block] findInst [dict get $neighbours $key]]
    $inst swapMaster $to_master
    lappend npc_swaps "[$inst getName] beside [$neighbour getName] ([string map {sky130_fd_sc_hd__ ""} [[$neighbour getMaster] getName]], [$inst getOrient])"
}
puts "ECO npc cells made [string map {sky130_fd_sc_hd__ ""} $npc_to]: [llength $npc_swaps]"
foreach line $npc_swaps {
    puts "ECO npc $line"
}
open_incremental_route $before
