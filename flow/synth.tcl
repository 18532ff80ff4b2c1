# =============================================================================
# synth.tcl : Yosys synthesis to a flat sky130hd netlist
# =============================================================================

yosys -import

set top        $::env(DESIGN_TOP)
set files      $::env(DESIGN_FILES)
set out_dir    $::env(SYNTH_DIR)
set cell_lib   $::env(SLOW_LIB)
set macro_libs $::env(MACRO_LIBS)
set dont_use   $::env(DONT_USE_CELLS)
file mkdir $out_dir

#------------------------------------------------------------------------------
# Read
#------------------------------------------------------------------------------
# Kit cells and macros are read as black boxes, so the RTL's own instances of
# clock gates and SRAMs are kept as they are. Unpacked arrays are read as
# registers, not as memories: the memory passes widened the labeler's
# pair_label (32 words of 6 bits) to 2 words of 96 bits, whose flops came out
# named pair_label[1][0] and so on, names that the RTL gives to other bits,
# and the sign-off's comparison with the RTL matched them by name and failed
# (run r24 A; runs/r25_register_names.rst). As registers, the array's flops
# are named pair_label[0] to pair_label[191], names that no other bit has.
read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}
read_slang --keep-hierarchy --no-implicit-memories --top $top {*}$files
hierarchy -check -top $top

#------------------------------------------------------------------------------
# Generic synthesis, one module per unit
#------------------------------------------------------------------------------
synth -top $top -extra-map +/choices/kogge-stone.v
opt -purge

# Registers take the name of the signal they drive, so that the netlist keeps
# the RTL's register names after flattening.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constr "set_load 0.01"
close $constr
abc -liberty $cell_lib -constr $out_dir/abc.constr -D $::env(ABC_CLOCK_PS) {*}$dont_use_args
opt_clean -purge

#------------------------------------------------------------------------------
# Unit report
#------------------------------------------------------------------------------
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/units.rpt stat -liberty $cell_lib {*}$stat_libs

#------------------------------------------------------------------------------
# Flat netlist
#------------------------------------------------------------------------------
flatten
opt_clean -purge
splitnets
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
tee -o $out_dir/check.rpt check -mapped
tee -o $out_dir/cells.rpt stat -liberty $cell_lib {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
