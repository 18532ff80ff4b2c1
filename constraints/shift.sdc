# =============================================================================
# shift.sdc : dogf scan shift mode constraints
# =============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
# Both clock ports take the one tester clock, so the two domains are timed
# together here and a chain may pass from one to the other.
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name obj_clk  -period 40.000 [get_ports obj_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
set_case_analysis 1 [get_ports scan_en]     ;# every flop shifts
set_case_analysis 1 [get_ports scan_mode]   ;# raw reset ports reach the flops

# Scan mode routes the raw reset ports to the flops, so both are held inactive
# while shifting and no reset reaches a flop during a shift.
set_case_analysis 1 [get_ports core_rst_n]  ;# core reset held inactive
set_case_analysis 1 [get_ports obj_rst_n]   ;# object reset held inactive

#------------------------------------------------------------------------------
# Boundary
#------------------------------------------------------------------------------
set data_inputs  [get_ports {meas_data[*] meas_valid obj_ready scan_in[*]}]
set data_outputs [get_ports {meas_ready obj_data[*] obj_valid scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_clk obj_clk}]
set_load 0.010 $data_outputs

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# core_clk: scan and measurement ports
#------------------------------------------------------------------------------
# The tester drives and samples every port a quarter period from the clock.
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {scan_in[*] meas_data[*] meas_valid}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] meas_ready}]

set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

#------------------------------------------------------------------------------
# obj_clk: object port
#------------------------------------------------------------------------------
set obj_outside  [at_mean_arrival obj_clk]
set obj_inputs   [get_ports obj_ready]
set obj_outputs  [get_ports {obj_data[*] obj_valid scan_out[7]}]

set_input_delay  {*}$obj_outside -max 10.0 $obj_inputs
set_input_delay  {*}$obj_outside -min  0.0 $obj_inputs
set_output_delay {*}$obj_outside -max 10.0 $obj_outputs
set_output_delay {*}$obj_outside -min  0.0 $obj_outputs

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
# The tester clock reaches obj_clk's short tree about 3 ns before core_clk's
# leaves, so the functional inputs of the FIFO's pointer synchronisers would
# fail hold here. While shifting, scan_en selects every flop's scan input, so
# the functional D pins carry nothing. They keep a bound of one period and
# have no hold check; the scan inputs of the same flops keep theirs. The
# reset copies are constant in this mode and need no entry.
set write_pointer_sync [get_pins {u_objout.u_fifo.u_write_pointer.*/D}]
set read_pointer_sync  [get_pins {u_objout.u_fifo.u_read_pointer.*/D}]

set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_sync  ;# write pointer within one period
set_false_path -hold                     -from [get_clocks core_clk] -to $write_pointer_sync  ;# D unused while shifting
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks obj_clk]  -to $read_pointer_sync   ;# read pointer within one period
set_false_path -hold                     -from [get_clocks obj_clk]  -to $read_pointer_sync   ;# D unused while shifting

#------------------------------------------------------------------------------
# Design rules
#------------------------------------------------------------------------------
set_max_transition 0.75 [current_design]
set_max_fanout     16   [current_design]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]
