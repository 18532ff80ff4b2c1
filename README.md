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

![Routed dogf block of the release run](doc/images/dogf_routed_small.png)

The block is routed and streamed to GDS from a clean checkout by
`make signoff`. **It is not signed off.** The release run at commit d81ca9d
(runs/release-1.0.rst) ended in SIGNOFF FAIL: besides the open layout and
timing items, its final netlist had one clock gate copy whose clock pin the
tree builder left unconnected, so the final gate-level simulation fails.
**Release 1.0 is withheld**: no view of that run is released, and `views/`
still holds the LEF and Liberty models of run r08. The fault is fixed in
the clock stage at commit 620e35f, which has been run through the clock
stage only. Every open item is listed below and in `signoff/pending`.

## Targets and results

"Release" below is the clean-checkout `make signoff` run at d81ca9d
(runs/release-1.0.rst, figures in runs/signoff.csv); "r08" is the last
whole run whose final netlist passed the gate-level simulation, and whose
database the committed views come from. SRAM timing rests on the kit's
typical-only view with a 10% derate, so every figure through an SRAM is an
estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 36,000 | 34,148 after synthesis (31,467 logic cells) | release, d81ca9d |
| Setup at ss_100C_1v60, 12.658 ns and 20 ns | WNS >= 0 | -0.548 ns, 124 endpoints, TNS -20.8 ns | release, d81ca9d |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | -0.038 ns at ff, 9 endpoints | release, d81ca9d |
| Port budgets from the clock pins | 8.2 ns outside (meas_*), 9.0 ns (obj_*) | meas_ready -0.413 ns; inputs and obj_* meet | release, d81ca9d |
| Frame time | best frame x lanes <= 4,096 | 512 x 8 = 4,096 | release, d81ca9d (bench) |
| Object list latency | <= 2,400 core_clk cycles | 976 | release, d81ca9d (bench) |
| Outline | height / width 1.33, die area <= 7,121,000 um2 | 2314.02 x 3077.28 um (1.3298), 7,120,887 um2 | release, d81ca9d |
| Starting utilization | 45% | 45.05% at the floorplan; 48.8% in the final database (signoff) | runs/freeze.rst; release |
| Insertion delay, skew (core_clk) | 3.0 ns, 0.6 ns | 3.731 ns, 1.042 ns routed (2.926, 0.368 ns at the clock stage) | release, d81ca9d |
| Insertion delay, skew (obj_clk) | 3.0 ns, 0.6 ns | 1.313 ns, 0.106 ns routed | release, d81ca9d |
| Clock pin slew at tt | 150 ps | 143 ps | release, d81ca9d |
| Port register skew | 0.5 ns (func) | 0.423 ns core_clk, 0.066 ns obj_clk at ss | release, d81ca9d |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.056% (vccd1), 0.059% (vssd1); not measured in the release run | r08, 9d73b7b |
| Power | recorded | 123.5 mW at tt_025C_1v80; not measured in the release run | r08, 9d73b7b |
| Scan | eight balanced chains | 8 x 952 flops; shift passes on 7 chains of the release netlist, chain 3 fails | release, d81ca9d |
| Clock trunk below met3 | none | 24.6 mm routed; 0 um after the route_clock stage (not yet detail-routed through) | release, d81ca9d; r10, d89c39f |
| Padding | one site beside every scan flop, full adder, mux4 | held on all 9,342 cells | release, d81ca9d |
| Reserved met4 tracks | no block shape | 319 SRAM pin-stub shapes on tracks that cross an SRAM; 258 of 629 tracks open edge to edge | release, d81ca9d |
| Routing and DRC | clean | 708 router markers, 260 deck violations, 57 LVS shorts, 124 antenna nets | release, d81ca9d |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | release, d81ca9d |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 100% | release, d81ca9d |

The run records are runs/release-1.0.rst, runs/r10_clock_trunk.rst,
runs/r09_clock_route.rst, runs/r09_placement_trials.rst and
runs/r08_gate_copies.rst.

## Closed and open

Closed:

- The full RTL at eight lanes passes all twelve bench runs on the RTL and on
  the synthesised netlist, with coverage and mutants above their bars
  (release run). The RTL is frozen at 747b70c (runs/freeze.rst).
- The final netlist equals the synthesised one apart from the fault below,
  and lock, design, size, grid, parasitics, corners, macros, placement, SDC,
  exceptions, goals and the clocks check (slew, port skew) pass in the
  release run.
- The hand-off flow (`make handoff`) builds GDS, a LEF with the 258 free
  reserved tracks open, Liberty at ss, tt and ff each in its own session,
  SPEF per corner, netlists and SDC from a clean checkout; on the release
  run's database the Liberty check (largest difference 4.9 ps) and the LEF
  check pass, and both fail on their bad inputs.
- The four-state reset check passes (693 core cycles), and the floorplan,
  reset, scan shift, manufacturability, Liberty, LEF and pin order checks
  each fail on their bad inputs in `tests/cases/`.
- The clock trunk can be routed on met3 and met4 only: the route_clock
  stage routes it alone and fixes it (0 um below met3 on run r10's global
  route database).

Open (all listed in `signoff/pending`):

- Functional fault of the release run: the tree builder built a tree for 11
  of a tap's 12 sinks, leaving one moment-queue gate copy's clock pin
  unconnected. Structure, crossings, constrained, equivalence, RTL
  comparison, the final gate-level simulation, power and IR drop failed on
  it, and the scan shift check fails chain 3. The clock stage now connects
  a dropped sink again and stops on any unconnected clock pin (620e35f);
  no routed run has this fix yet.
- Release 1.0: withheld until a clean-checkout run with the fix passes the
  final gate-level simulation. The committed views are r08's.
- Setup -0.548 ns (ingest read pointer to a frame gate copy's enable),
  meas_ready -0.413 ns, hold -0.038 ns after the antenna diodes, 722 slew
  misses at ss. The closing ECO on the routed database runs its repairs but
  its router stops with DRT-1231 (runs/r10_clock_trunk.rst, section 4).
- Clock tree: 3.731 ns insertion and 1.042 ns skew routed, with the trunk on
  met1 and met2. The route_clock stage (d89c39f) keeps it on met3 and met4,
  but no detailed route has run with it yet.
- Routing: 708 router markers, 260 deck violations, 57 LVS shorts and 124
  antenna nets, mostly met1 in the spine's densest rows.
- Placement by data flow: unit regions and held bank cells missed setup by
  10 to 18 ns at the clock stage (runs/r09_placement_trials.rst), so the
  flow keeps the timing-driven placement at a density of 0.60.
- Reserved tracks: the SRAM pin stubs lie in reserved tracks that cross an
  SRAM, which the SRAM's own met4 already occupies. A pin on such a track
  cannot be reached from met3 inside the macro, because the SRAM's met3
  obstruction starts 0.62 um inside its edge.
- meas_valid is not registered before its first logic: it feeds the skid
  buffer's write enables and the meas_ready flop directly, where the plan asks
  for a flop first.
- Two mutants survive. The labeler's union-queue stall cannot rise in the
  whole block, because the moment unit's stall always holds the words first.
  The other, `!tail[0]` in the moment unit's `carry_slot`, is equivalent (a
  SAT proof in Yosys).

## Use

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The PDK is found
through `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-checks, generated cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, reset check, flow through placement with the floorplan check, scan shift check, pin order regenerated and compared, `signoff run --early` |
| `make place`, `make cts`, `make global_route`, `make route_clock`, `make route`, `make gds` | flow stages, saved under `build/flow/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF per corner and SDC per mode in `build/flow/handoff/` |
| `make release-views`, `make check-liberty`, `make check-lef`, `make pin-order` | committed views in `views/`, their checks, and doc/pin_order.rst |
| `make signoff` | every result from a clean checkout to GDS, the hand-off views, the whole `signoff` run and the project's own checks (3 h 44 min on 12 threads in the release run); `SIGNOFF_ARGS=--record` records runs/signoff.csv |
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
| `scripts/` | the project's own checks: floorplan, reset, scan, manufacturability, clock tree, views, pin order |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | released LEF and Liberty models, generated by `make release-views` |
| `runs/` | run table, run records and the sign-off figures |
