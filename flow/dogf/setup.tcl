# =============================================================================
# setup.tcl : dogf block settings for every stage
# =============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set design         dogf
set build_dir      build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set build_dir $::env(FLOW_DIR)
}
set synth_netlist  build/synth/dogf.v
set func_sdc       constraints/func.sdc
set threads        $::env(THREADS)

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------
set kit_dir        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef       $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs      [list $kit_dir/lef/sky130_fd_sc_hd.lef $kit_dir/lef/sky130_ef_sc_hd.lef]
set site           unithd
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance   14
set tie_master     sky130_fd_sc_hd__conb_1
set dont_use       {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

# Slow corner for setup and hold, fast corner for hold. The SRAMs have only a
# typical view, which both corners read (10% derate in the SDC).
set corners {
    slow {lib ss_100C_1v60  rc max}
    fast {lib ff_n40C_1v95  rc min}
}
set sram_masters   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set view_dir       $build_dir/views

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# The outline of RTL freeze, held as it stands: a later synthesis can't move
# it. It was sized at 45% starting utilization and 1.33 height to width.
set utilization    0.45
set aspect         1.33
set core_margin    10.0
set core_width     2294.02
set core_height    3057.28
set macro_halo     20.0
set macro_edge_gap 60.0

# Slots north to south; each macro is found by the top-level instance that
# holds it. West macros are mirrored so that port 0's control pins face the
# spine.
set macro_slots {
    1 {west u_bank0        east u_bank4}
    2 {west u_bank1        east u_bank5}
    3 {west u_moment_table east u_label_table}
    4 {west u_bank2        east u_bank6}
    5 {west u_bank3        east u_bank7}
}
set channel_heights {140 200 200 140}
set west_orient    MY
set east_orient    R0

set pin_h_layer    met3
set pin_v_layer    met2
set west_pins      {core_clk core_rst_n meas_data* meas_valid meas_ready}
set east_pins      {obj_clk obj_rst_n obj_data* obj_valid obj_ready}
set south_pins     {scan_en scan_mode scan_in* scan_out*}

# Every fourth met4 track is kept free for the chip's own routing.
set reserved_layer met4
set reserved_every 4
set reserved_pin_gap 3.0

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
set power_net      vccd1
set ground_net     vssd1
set rail_width     0.48
set strap4_width   1.6
set strap4_pitch   [expr {2 * $reserved_every * 0.92 * 4}]
set strap5_width   3.2
set strap5_pitch   54.4

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set padded_masters {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__fa_*
    sky130_fd_sc_hd__fah* sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__conb_1
}
# The cells fill about 12% of the free core (the placer's minimum feasible
# density). At a target density of 0.60 the release run at 8a1704a packed the
# labeler's wide fan-outs at the middle of the spine, where the detailed
# router left 668 of its markers. The target is lowered, and the placer's
# routability mode spreads the cells of congested bins further.
set place_density     0.30
set place_routability 1
set signal_layers  met1-met4
set clock_layers   met3-met4

# Lower layers lose the most capacity to pin access, so they are derated more.
# Adjustments of 0.50, 0.40, 0.20 and 0.10 still overflowed after 50 extra
# iterations of the router. The routability mode of global placement reads
# the same adjustments.
set layer_adjustments {met1 0.30 met2 0.20 met3 0.10 met4 0.05}
