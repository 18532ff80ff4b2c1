# =============================================================================
# dogf.toml : sign-off configuration of the dogf block
# =============================================================================

include = "signoff/dogf.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/dogf.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Kit SRAMs: the layout is made with run-time LEF copies that add antenna gate
# areas to the input pins
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAM views limit these inputs to 0.04 ns, which no kit cell meets; they
# are held to the SDC's max transition instead
[[timing.macro_pin]]
name   = ["u_bank*.u_macro/addr0*", "u_bank*.u_macro/addr1*", "u_bank*.u_macro/wmask0*",
          "u_moment_table.u_macro/addr0*", "u_moment_table.u_macro/addr1*", "u_moment_table.u_macro/wmask0*",
          "u_label_table.u_macro/addr0*", "u_label_table.u_macro/addr1*", "u_label_table.u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns input transition limit lies below any kit cell's output"

# Boundary drivers and loads for every mode; scan shift port budgets, which
# the tester sets
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports in functional mode: the chains are idle, and the ports keep a
# budget so that no endpoint is left untimed
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_ns   = [0.0, 6.0]
output_ns  = [0.0, 6.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.0, 10.0]
output_ns  = [0.0, 10.0]

# Clock-domain crossings: the object FIFO between core_clk and obj_clk, and
# the reset synchronisers (dogf Interface Specification, sections 6 and 7)
[[crossing]]
scheme = "synchroniser"
from   = ["u_objout.u_fifo.write_gray", "u_objout.u_fifo.read_gray",
          "u_objout.u_fifo.write_bin[4]", "u_objout.u_fifo.read_bin[4]"]
reason = "Gray pointers of the object FIFO; the top bit of each binary pointer is the same register as the Gray pointer's top bit"

[[crossing]]
scheme = "qualified"
from   = ["u_objout.u_fifo.g_entry[*].entry"]
reason = "FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
reason = "asynchronous core reset into its synchroniser"

[[crossing]]
scheme = "reset"
from   = ["obj_rst_n"]
to     = ["u_objout.u_obj_reset.stage"]
reason = "asynchronous object-port reset into its synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]", "u_objout.u_obj_reset.stage[1]"]
reason = "each domain's synchronised reset also clears the FIFO pointers of the other side through a synchroniser of that side"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan, and the chains with their lockup latches are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to obj_clk"

# Released views under views/, rebuilt by make handoff from the final database
[[rebuilt]]
committed = "views/dogf.lef"
built     = "build/flow/handoff/dogf.lef"

[[rebuilt]]
committed = "views/dogf_*.lib"
built     = "build/flow/handoff/dogf_*.lib"
