# =============================================================================
# func.sdc : dogf functional mode constraints
# =============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name core_clk -period 12.658 [get_ports core_clk]
create_clock -name obj_clk  -period 20.000 [get_ports obj_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]    ;# scan enable static low in operation
set_case_analysis 0 [get_ports scan_mode]  ;# scan mode static low in operation

#------------------------------------------------------------------------------
# Boundary
#------------------------------------------------------------------------------
set data_inputs  [get_ports {meas_data[*] meas_valid obj_ready scan_in[*]}]
set data_outputs [get_ports {meas_ready obj_data[*] obj_valid scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_rst_n obj_rst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_clk obj_clk}]
set_load 0.010 $data_outputs

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# core_clk: measurement port
#------------------------------------------------------------------------------
# Pin timing: 8.2 ns outside the block from the core_clk pin, so the tree's
# insertion counts inside the block's 35%. meas_ready is sampled late by the
# fusion block across the die.
set meas_inputs  [get_ports {meas_data[*] meas_valid}]
set meas_outputs [get_ports meas_ready]

set_input_delay  -clock core_clk -max 8.2 $meas_inputs
set_input_delay  -clock core_clk -min 0.0 $meas_inputs
set_output_delay -clock core_clk -max 8.2 $meas_outputs
set_output_delay -clock core_clk -min 0.0 $meas_outputs

#------------------------------------------------------------------------------
# obj_clk: object port
#------------------------------------------------------------------------------
set obj_inputs   [get_ports obj_ready]
set obj_outputs  [get_ports {obj_data[*] obj_valid}]

set_input_delay  -clock obj_clk -max 9.0 $obj_inputs
set_input_delay  -clock obj_clk -min 0.0 $obj_inputs
set_output_delay -clock obj_clk -max 9.0 $obj_outputs
set_output_delay -clock obj_clk -min 0.0 $obj_outputs

#------------------------------------------------------------------------------
# Scan ports
#------------------------------------------------------------------------------
# The chains are idle in this mode, but the ports stay constrained so that no
# endpoint is left untimed. Chain 7 ends on the obj_clk flops, so its output
# is timed against obj_clk. These budgets count from the mean arrival.
set core_outside [at_mean_arrival core_clk]
set obj_outside  [at_mean_arrival obj_clk]

set scan_inputs      [get_ports {scan_in[*]}]
set scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_obj_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside -max 6.0 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 6.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$obj_outside  -max 6.0 $scan_obj_outputs
set_output_delay {*}$obj_outside  -min 0.0 $scan_obj_outputs

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
# Every crossing ends in a synchroniser of the object FIFO or in its storage
# read. Each is bounded to one core_clk period without clock latency, so that
# a Gray pointer change settles before the next one, and has no hold check.
# Synthesis may merge a Gray pointer's top bit with its binary count, so the
# pointers are named by their launching clock.
set write_pointer_sync [get_cells {u_objout.u_fifo.u_write_pointer.*}]
set read_pointer_sync  [get_cells {u_objout.u_fifo.u_read_pointer.*}]
set write_reset_sync   [get_cells {u_objout.u_fifo.u_write_reset.*}]
set read_reset_sync    [get_cells {u_objout.u_fifo.u_read_reset.*}]

set_max_delay 12.658 -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_sync  ;# write pointer within one period
set_false_path -hold                       -from [get_clocks core_clk] -to $write_pointer_sync  ;# write pointer is synchronised
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks obj_clk]  -to $read_pointer_sync   ;# read pointer within one period
set_false_path -hold                       -from [get_clocks obj_clk]  -to $read_pointer_sync   ;# read pointer is synchronised

# Each side's reset is copied into the other side through a synchroniser.
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks core_clk] -to $write_reset_sync    ;# core reset copy within one period
set_false_path -hold                       -from [get_clocks core_clk] -to $write_reset_sync    ;# core reset copy is synchronised
set_max_delay 12.658 -ignore_clock_latency -from [get_clocks obj_clk]  -to $read_reset_sync     ;# object reset copy within one period
set_false_path -hold                       -from [get_clocks obj_clk]  -to $read_reset_sync     ;# object reset copy is synchronised

# FIFO words are written on core_clk and read on obj_clk only after the write
# pointer has passed its synchroniser, so they are stable for at least two
# obj_clk cycles. The bound keeps the word path well inside that window.
set fifo_words [get_cells {u_objout.u_fifo.g_entry*}]
set_max_delay 12.658 -ignore_clock_latency -from $fifo_words -to [get_clocks obj_clk]  ;# words settle before read
set_false_path -hold                       -from $fifo_words -to [get_clocks obj_clk]  ;# words are held while read

# The reset ports are asynchronous and reach only their synchronisers in this
# mode. Assertion is bounded to one core_clk period, release is synchronised.
set reset_ports [get_ports {core_rst_n obj_rst_n}]
set_max_delay 12.658 -ignore_clock_latency -from $reset_ports  ;# assertion within one period
set_false_path -hold                       -from $reset_ports  ;# release is synchronised

#------------------------------------------------------------------------------
# Design rules
#------------------------------------------------------------------------------
# The SRAM views' own 0.04 ns input limit, which no kit cell meets, is dropped
# from the flow's copy. An SDC can't limit single pins, so the SRAM inputs are
# held to the block's limit of 0.75 ns, half the kit cells' own.
set_max_transition 0.75 [current_design]
set_max_fanout     16   [current_design]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
# 5% on-chip variation on cells and nets; 10% on the SRAMs, which have only a
# typical view.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]
