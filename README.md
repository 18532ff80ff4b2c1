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

![Routed dogf block](doc/images/dogf_routed_small.png)

The block is routed and streamed to GDS, and the whole `signoff` run on it
ends in SIGNOFF OPEN: it is **not signed off**, and every open item is
listed below and in `signoff/pending`. Release 1.0 has not been made.

## Targets and results

The routed figures come from run r08 (RTL frozen at 747b70c) and the whole
`signoff` run made on it; its database is the one the hand-off views in
`views/` were written from. Run r09 rebuilt the clock stage and the global
route stage on r08's placement with the scripts of this commit; its figures
are given where it has them. SRAM timing rests on the kit's typical-only
view with a 10% derate, so every figure through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 36,000 | 34,158 at eight lanes after synthesis | runs/r01_synthesis.rst |
| Setup at ss_100C_1v60, 12.658 ns and 20 ns | WNS >= 0 | -3.286 ns, 402 endpoints (r08); -1.542 ns, TNS -15.1 ns (r09), routed and extracted | r08; r09 |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | +0.021 ns under the mean-arrival budgets of r08; -0.134 ns routed | r08; r09 |
| Port budgets from the clock pins | 8.2 ns outside (meas_*), 9.0 ns (obj_*) | meas_ready -0.732 ns at global route | r09 |
| Frame time | best frame x lanes <= 4,096 | 512 x 8 = 4,096 | bench workload run |
| Object list latency | <= 2,400 core_clk cycles | 976 | bench workload run |
| Outline | height / width 1.33, die area <= 7,121,000 um2 | 2314.02 x 3077.28 um (1.3298), 7,120,887 um2, held as constants | runs/freeze.rst |
| Starting utilization | 45% | 45.05% | runs/freeze.rst |
| Insertion delay, skew (core_clk) | 3.0 ns, 0.6 ns | 4.682 ns, 0.924 ns routed (r08); 2.926 ns, 0.368 ns at the clock stage and 3.717 ns, 0.968 ns routed (r09) | r08; r09 |
| Insertion delay, skew (obj_clk) | 3.0 ns, 0.6 ns | 1.398 ns, 0.184 ns routed (r08); 1.328 ns, 0.100 ns routed (r09) | r08; r09 |
| Clock pin slew at tt | 150 ps | 205 ps routed; 126 ps at the clock stage | r08; r09 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.056% (vccd1), 0.059% (vssd1), fed at the met5 block pins | r08 |
| Power | recorded | 123.5 mW on the workload at tt_025C_1v80 | r08 |
| Scan | eight balanced chains | 8 x 952 flops, one lockup latch; shift simulation passes on the final netlist | r08 |
| Clock trunk below met3 | none | 6.3 mm of trunk wire on met1 and met2 | r08 |
| Padding | one site beside every scan flop, full adder, mux4 | held on all 9,342 cells | r08 |
| Reserved met4 tracks | no block shape | 317 SRAM pin stubs on tracks that cross an SRAM; 258 of 629 tracks open edge to edge in the LEF | r08 |
| Routing and DRC | clean | 257 router markers, 88 deck violations, 23 LVS shorts, 118 antenna nets (r08); 532 router markers, 114 antenna nets (r09, deck and LVS not run) | r08; r09 |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | CI, r08 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI, r08 |

The run records are runs/r08_gate_copies.rst, runs/r09_placement_trials.rst
and runs/r09_clock_route.rst.

## Closed and open

Closed:

- The full RTL at eight lanes passes all twelve bench runs, on the RTL and
  on the synthesised and final netlists (`signoff` bench and gatesim), with
  coverage and mutants above their bars. The RTL is frozen at 747b70c
  (runs/freeze.rst).
- Equivalence of the final netlist with the synthesised one and with the RTL,
  structure, crossings, SDC, constraints, corners, parasitics, placement,
  macros, grid, power and static drop pass in the whole `signoff` run of
  r08.
- Eight scan chains are stitched, and the project's scan shift simulation
  passes through every chain on the stitched and the final netlists.
- The hand-off views (`make handoff`): GDS, a LEF whose met4 is open over
  the 258 free reserved tracks, Liberty models at ss_100C_1v60,
  tt_025C_1v80 and ff_n40C_1v95 each written in a session of its own, SPEF
  per corner, netlists and SDC. The LEF and Liberty files are committed in
  `views/` and compared by the sign-off's rebuilt check; the Liberty and LEF
  checks and the pin order (doc/pin_order.rst) pass on r08.
- The floorplan, four-state reset, scan shift, manufacturability, Liberty,
  LEF and pin order checks each fail on their bad inputs in `tests/cases/`.
- The core_clk tree is built by script from the pin (trunk, spine, ribs and
  taps, dogf Block Specification, section 8.1), and meets insertion, skew
  and clock pin slew at the clock stage of r09. The scan enable to the gate
  copies is repaired.

Open (all listed in `signoff/pending`):

- Clock tree: the scripted tree meets its limits at the clock stage
  (2.93 ns, 0.37 ns) but routed in r09 it reaches 3.72 ns insertion and
  0.97 ns skew, 27% over its clock-stage figure. r08's tree routed to
  4.68 ns and 0.92 ns with 205 ps of clock pin slew. No whole `signoff` run
  was made on r09.
- Setup: -3.29 ns routed in r08, -1.54 ns (TNS -15.1 ns) routed in r09.
  At global route in r09 the worst paths are the moment table's read into the resolution (-1.53 ns), meas_ready
  from the clock pin (-0.73 ns), clock gate enables in the ingest (-0.60 ns)
  and lane to labeler (-0.49 ns). Hold misses by 0.13 ns routed in r09, after
  the antenna diodes, which no repair follows.
- Routing: 257 router markers, 88 deck violations, 23 LVS shorts and 118
  antenna nets in r08; 532 markers (mostly met1 shorts and spacing) and 114
  antenna nets in r09.
- Placement by data flow: unit regions and held bank cells missed setup by
  10 to 18 ns at the clock stage (runs/r09_placement_trials.rst), so the
  flow keeps r08's timing-driven placement at a density of 0.60.
- Clock trunk wire on met1 and met2 (6.3 mm in r08): the detailed router
  leaves the global route guides, which lie on met3 and met4.
- Reserved tracks: the SRAM pin stubs lie in reserved tracks that cross an
  SRAM, which the SRAM's own met4 already occupies. A pin on such a track
  cannot be reached from met3 inside the macro, because the SRAM's met3
  obstruction starts 0.62 um inside its edge.
- The closing ECO on the routed database (`make eco`) does not finish. Its
  repairs run and the detailed router now reads the routed wires, since the
  start's parasitics are extracted in a session of their own (extraction
  rewrote the wires, which gave DRT-1010). The router then crashes while it
  writes its routes back, so the final stage reads the route stage's database.
- meas_valid is not registered before its first logic: it feeds the skid
  buffer's write enables and the meas_ready flop directly, where the plan asks
  for a flop first.
- Two mutants survive. The labeler's union-queue stall cannot rise in the
  whole block, because the moment unit's stall always holds the words first.
  The other, `!tail[0]` in the moment unit's `carry_slot`, is equivalent (a
  SAT proof in Yosys).
- Release 1.0 and its clean-checkout `make signoff` run have not been made.

## Use

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The PDK is found
through `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-checks, generated cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, reset check, flow through placement with the floorplan check, scan shift check, pin order regenerated and compared, `signoff run --early` |
| `make place`, `make cts`, `make route`, `make gds` | flow stages, saved under `build/flow/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF per corner and SDC per mode in `build/flow/handoff/` |
| `make release-views`, `make check-liberty`, `make check-lef`, `make pin-order` | committed views in `views/`, their checks, and doc/pin_order.rst |
| `make signoff` | every result from a clean checkout to GDS, the whole `signoff` run and the project's own checks (several hours) |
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
