# dogf: dynamic occupancy grid filter

The dogf block keeps the 64 x 64 occupancy grid of the parking-assist radar
processor and turns each radar frame into a list of moving objects. A frame
arrives from the sensor-fusion block as 512 words of eight cells. Eight update
lanes update every cell, a raster labeler groups the dynamic cells into
8-connected clusters, a moment unit sums their statistics, and a resolution
unit sends centroid, velocity and covariance of up to 32 clusters to the
safety-processor interface. The block is one flat level on sky130hd with ten
kit SRAMs, to be closed at 79 MHz (core_clk) with a 50 MHz object port
(obj_clk).

![Routed dogf block, run r28](doc/images/dogf_routed_small.png)

**Status.** The block is not signed off, because the manufacturability
check fails and no clean-checkout run has yet given SIGNOFF PASS. The
figures below come from run r28 (runs/r28_antenna.rst) at 1467835. From
that commit on, the flow counts the kit diode's antenna pin as the
diffusion it is (the kit's cell LEF also gives it a gate area, which its
layout lacks), repairs antennas with jumpers, diodes and buffers, and
checks the antenna ratios on the GDS itself, the cells' and SRAMs'
layouts included (`make check-antenna-gds`). Run r28 built the stages
from the global route on at 10 threads; the stages before it come from
run r27's build folder, a fresh clone of 5774706 whose inputs to those
stages are the same, so run r28 is not a whole clean-checkout run. Its
sign-off passed 29 groups and failed `rebuilt`, against run r26 clean's
views, only; views/ and runs/signoff.csv now come from run r28, and run
r28 S, its build folder signed off again at 73a07a1 with those views,
gave **SIGNOFF PASS: every sign-off group passes**. On run r27's final
GDS, the layout that 5774706 builds, the stream check finds 45 pieces
over the antenna limit on 44 nets; on run r28's it finds none. Run r28 misses the core_clk insertion target by
31 ps (3.031 ns); that miss and the manufacturability one are rows of
signoff/pending.

## Targets and results

Every figure comes from run r28 at 1467835, in the sign-off group or
project check named. SRAM timing rests on the kit's typical-only view
with a 10% derate, so every figure through an SRAM is an estimate.
Earlier runs' figures, and what each change since run r08 did to them,
are in runs/history.rst and the run records in runs/.

| Target | Specification | Measured (run r28) | Met |
|---|---|---|---|
| Cells | about 36,000 | 37,808 after synthesis (37,798 in the size group's count) | 5% over |
| Setup at ss_100C_1v60, 12.658 ns and 20 ns | WNS >= 0 | +0.083 ns (slack) | yes |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | +0.081 ns at ff_n40C_1v95 (slack) | yes |
| Port budgets from the clock pins | 8.2 ns outside (meas_*), 9.0 ns (obj_*) | every port meets; meas_ready +0.218 ns at ss (slack) | yes |
| Frame time | best frame x lanes <= 4,096 | 512 x 8 = 4,096 (goals) | yes |
| Object list latency | <= 2,400 core_clk cycles | 1,323 in the workload run (goals) | yes |
| Outline | height / width 1.33, die area <= 7,121,000 um2 | 2314.02 x 3077.28 um (1.3298), 7,120,887 um2 (goals) | yes |
| Starting utilization | 45% | 45.4% at the floorplan (floorplan log) | yes |
| Insertion delay, skew (core_clk) | 3.0 ns, 0.6 ns | 3.031 ns, 0.443 ns at ss (clock report) | insertion 31 ps over |
| Insertion delay, skew (obj_clk) | 3.0 ns, 0.6 ns | 1.550 ns, 0.099 ns at ss (clock report) | yes |
| Clock pin slew at tt | 150 ps | 127.5 ps (clocks) | yes |
| Slew at ss | 0.75 ns | worst 0.67 ns, an SRAM address pin (electrical) | yes |
| Static IR drop | 3% per rail, 4 mW per SRAM | 1.06 mV, 0.06% (ir) | yes |
| Power | recorded | 141.33 mW at tt_025C_1v80 (power) | recorded |
| Scan | eight balanced chains | 7,819 flops in 8 chains of 977 and 978; shift passes through all 8 on the final netlist (scan check) | yes |
| Clock trunk below met3 | none | 1,099.82 um in 604 shapes (manufacturability check) | no |
| Padding | one site beside every scan flop, full adder, mux4 | held on all 9,509 (manufacturability check) | yes |
| Reserved met4 tracks | no block shape | 322 signal wire shapes, the met4 stubs to the SRAMs' edge pins; 259 of 629 tracks free edge to edge (manufacturability check) | no |
| Routing, DRC, LVS, antennas | clean | clean (routing, drc, lvs, antenna) | yes |
| Antennas on the GDS, cells and SRAMs included | none over the technology LEF's limit | none; nearest, a met3 clock rib piece at 92% of its limit (stream check) | yes |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches (coverage) | yes |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 100% (mutants) | yes |

## Closed and open

Closed, in run r28:

- The RTL passes all twelve bench runs with coverage and mutants above
  their bars, and the synthesised and final netlists pass the gate
  simulation of every bench run (bench, coverage, mutants, gatesim).
- Every sign-off group but `rebuilt` passes: setup, hold and every port
  budget meet at every corner and mode; the rtl comparison, equivalence,
  structure and crossings pass; routing, DRC, LVS, antennas and the
  electrical limits are clean; the IR drop is within its limit.
- The antenna ratios on the final GDS, measured with the cells' and
  SRAMs' layouts and with each metal joined only through the layers below
  it, are all within the technology LEF's limits (the stream check).
- The project's Liberty, LEF, scan shift and four-state reset checks pass
  on its final database and netlist, and the Liberty, LEF and
  manufacturability checks fail on their bad inputs in the same run (the
  floorplan, reset, scan, pin order and stream checks fail on theirs in
  `make ci`).
- `make handoff` builds GDS, a LEF with the free reserved tracks open and
  an antenna gate area of 0.06 um2 on each input, Liberty at ss, tt and ff
  (each corner in a session of its own), SPEF per corner, netlists and an
  SDC per mode.

Open (the manufacturability and core_clk insertion misses are rows of signoff/pending):

- **Manufacturability check.** Clock trunk wire below met3: 1,099.82 um in
  604 shapes in run r28, against 827.05 um in 393 in run r26 clean; which
  nets carry the added shapes was not read. In run r26 clean, 466.87 um
  was already there after the route stage, on 16 of the 18 spine and rib
  nets that the route_clock stage leaves in its markers where the spine
  and rib drivers crowd the spine, and the rest on nets that the ECO
  routes again (runs/r26_clean.rst section 5). Reserved tracks: 322 met4
  stubs to the SRAMs' top and bottom edge pins, in tracks that cross an
  SRAM; a via from met3 onto such a pin inside the macro does not fit the
  kit's rules (runs/r19_trunk_diodes.rst section 4).
- **No clean-checkout SIGNOFF PASS.** Run r28 built the stages from the
  global route on and took the earlier ones from run r27's folder; no
  whole clean run of 1467835 or later has been made.
- **core_clk insertion** 3.031 ns against 3.0 ns in run r28 (run r26 clean,
  before the antenna change: 3.007 ns). The ECO's insertion step found no
  faster pad master left above the latest registers. How much of the
  rise the clock nets' added diodes and jumpers cost was not read.
- The stream check judges the side-area rule of met1 to met5 only; li1
  and the cut layers' area rule are judged by check_antennas alone, on
  the LEFs (the sign-off's antenna group). On run r28's route database its
  ratios equal check_antennas' within 0.12% on 139 of the 140 pieces that
  both report, and one met2 piece reads 17% lower on the stream; that
  piece was not read further.
- **Cell count** 37,808, 5% over the planned 36,000.
- The `rtl` group rests 3 of 24,212 compare points (the multiplier's step
  counters) on 20,000 random cycles.
- meas_valid and obj_ready are not registered before their first logic
  (dogf Interface Specification, section 2, names both), where the plan
  asks for a flop first.
- Two mutants survive. The labeler's union-queue stall cannot rise in the
  whole block, because the moment unit's stall always holds the words
  first. The other, `!tail[0]` in the moment unit's `carry_slot`, is
  equivalent (a SAT proof in Yosys).

Release 1.0 is commit 9560e58 (tag `release-1.0`), built by the
clean-checkout run at 8a1704a (runs/release-1.0.rst), which ended with
SIGNOFF OPEN.

## Use

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The PDK is found
through `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make -j3 -O ci` | the test command (three jobs side by side; `.ci/run` runs it): model self-checks, generated cases up to date, the ECO's cell forms against the kit's Liberty (`make check-cell-rebuild` and its bad input), `signoff run --only lock,design,bench,coverage,mutants`, reset check, flow through placement with the floorplan check, scan shift check, pin order regenerated and compared, `signoff run --early`, the stream antenna check on its three small streams (`make check-antenna-gds-bad`) |
| `make place`, `make cts`, `make global_route`, `make route_clock`, `make route`, `make eco`, `make npc`, `make final`, `make gds` | flow stages, saved under `build/flow/`; the final stage reads the npc stage's database |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF per corner and SDC per mode in `build/flow/handoff/` |
| `make release-views`, `make check-liberty`, `make check-lef`, `make pin-order` | committed views in `views/`, their checks, and doc/pin_order.rst |
| `make check-antenna-gds` | antenna ratios on `build/flow/final.gds` with the cells' and SRAMs' layouts, each metal joined only through the layers below it (about 10 min at 10 threads in run r28; `build/flow/reports/antenna_gds.rpt`) |
| `make signoff` | every result from a clean checkout to GDS, the hand-off views, the whole `signoff` run and the project's own checks (3 h 49 min at the default 10 threads in run r26 clean; another thread count gives another layout from the global route stage on); `SIGNOFF_ARGS=--record` records runs/signoff.csv |
| `make picture`, `make final-picture` | placed and routed layout pictures |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and behavioural SRAM models |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, bad inputs of the project's checks, reset and scan benches |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | synthesis and the OpenROAD flow, per stage |
| `scripts/` | the project's own checks: floorplan, reset, scan, manufacturability, antennas on the stream, clock tree, views, pin order |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | released LEF and Liberty models, generated by `make release-views` |
| `runs/` | run table (runs.csv), run records, the figures of runs r08 to r25 (history.rst) and the sign-off figures (signoff.csv) |
