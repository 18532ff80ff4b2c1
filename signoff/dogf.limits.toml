kind = "block"
kit = "sky130hd"
cells = 72000                  # ceiling: twice the planned 36,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # met5 for power only

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.658             # 79 MHz
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "obj_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 8.2]          # 65% of the period on data and valid
output_ns = [0.0, 8.2]         # ready is sampled late across the die
against = "pin"                # the clock tree's insertion counts inside the 35%

[[timing.port]]
name = "obj_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"                # budgets at the block's pins, as the timing model shows them

[power]                        # each SRAM macro assumed at 4 mW
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

[[goal]]
figure = "bench_object_latency_cycles"
max = 2400                     # object list complete after the last word

[[goal]]
figure = "frame_lane_cycles"
value = "bench_best_frame_cycles * bench_lanes"
max = 4096                     # 512 cycles a frame at best with 8 lanes

[[goal]]
figure = "die_area_um2"
max = 7121000                  # 2314.02 x 3077.28 um at RTL freeze, 45% starting utilization
