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

![Routed dogf block of release 1.0](doc/images/dogf_routed_small.png)

**Release 1.0** is commit 9560e58 (tag `release-1.0`): the LEF and Liberty
views in `views/` built by the clean-checkout `make signoff` run at commit
8a1704a (runs/release-1.0.rst). 9560e58 differs from 8a1704a only in those
views, run records, documentation and `signoff/pending`, and the sign-off's
rebuilt check passes on it. **The
block is not signed off**: the run ended in SIGNOFF OPEN, with 23 checks
passed and routing, antenna, DRC, LVS, slack, electrical and (until its
views were committed) rebuilt open, and the project's manufacturability check
and clock report fail. The final netlist passes the final gate-level
simulation, equivalence, structure, crossings, RTL comparison and the scan
shift through all eight chains. Every open item is listed below and in
`signoff/pending`.

## Targets and results

"Release" below is the clean-checkout `make signoff` run at 8a1704a
(runs/release-1.0.rst, figures in runs/signoff.csv). SRAM timing rests on
the kit's typical-only view with a 10% derate, so every figure through an
SRAM is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 36,000 | 34,148 after synthesis (31,467 logic cells) | release, 8a1704a |
| Setup at ss_100C_1v60, 12.658 ns and 20 ns | WNS >= 0 | -0.263 ns (meas_ready); core -0.194 ns on 29 of 17,996 endpoints | release, 8a1704a |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | +0.030 ns (ff) | release, 8a1704a |
| Port budgets from the clock pins | 8.2 ns outside (meas_*), 9.0 ns (obj_*) | meas_ready -0.263 ns; inputs and obj_* meet | release, 8a1704a |
| Frame time | best frame x lanes <= 4,096 | 512 x 8 = 4,096 | release, 8a1704a (bench) |
| Object list latency | <= 2,400 core_clk cycles | 976 | release, 8a1704a (bench) |
| Outline | height / width 1.33, die area <= 7,121,000 um2 | 2314.02 x 3077.28 um (1.3298), 7,120,887 um2 | release, 8a1704a |
| Starting utilization | 45% | 45.05% at the floorplan; 48.7% in the final database (signoff) | runs/freeze.rst; release |
| Insertion delay, skew (core_clk) | 3.0 ns, 0.6 ns | 3.084 ns, 0.497 ns routed (clock report) | release, 8a1704a |
| Insertion delay, skew (obj_clk) | 3.0 ns, 0.6 ns | 1.337 ns, 0.090 ns routed | release, 8a1704a |
| Clock pin slew at tt | 150 ps | 141.9 ps | release, 8a1704a |
| Port register skew | 0.5 ns (func) | 0.103 ns core_clk, 0.056 ns obj_clk at ss | release, 8a1704a |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.056% (vccd1), 0.059% (vssd1) | release, 8a1704a |
| Power | recorded | 134.2 mW at tt_025C_1v80 | release, 8a1704a |
| Scan | eight balanced chains | 8 x 952 flops; shift passes on all 8 chains of the final netlist | release, 8a1704a |
| Clock trunk below met3 | none | 199.9 um in 95 shapes, on the 11 trunk nets left to the detailed router | release, 8a1704a |
| Padding | one site beside every scan flop, full adder, mux4 | held on all 9,342 cells | release, 8a1704a |
| Reserved met4 tracks | no block shape | 321 SRAM pin-stub shapes on tracks that cross an SRAM; 259 of 629 tracks free edge to edge, 258 open in the LEF | release, 8a1704a |
| Routing and DRC | clean | 1,140 router markers, 397 deck violations, 120 LVS shorts, 114 antenna nets | release, 8a1704a |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | release, 8a1704a |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 100% | release, 8a1704a |

The run records are runs/release-1.0.rst, runs/r12_eco.rst,
runs/r11_release_candidate.rst,
runs/r10_clock_trunk.rst, runs/r09_clock_route.rst,
runs/r09_placement_trials.rst and runs/r08_gate_copies.rst.

## Closed and open

Closed:

- The full RTL at eight lanes passes all twelve bench runs on the RTL, the
  synthesised and the final netlist, with coverage and mutants above their
  bars (release run). The RTL is frozen at 747b70c (runs/freeze.rst).
- In the release run the sign-off passes lock, design, size, structure,
  bench, crossings, equiv, coverage, placement, grid, parasitics, corners,
  power, macros, gatesim, constrained, clocks, exceptions, sdc, mutants,
  ir, rtl and goals.
- The hand-off flow (`make handoff`) builds GDS, a LEF with the 258 free
  reserved tracks open, Liberty at ss, tt and ff each in its own session,
  SPEF per corner, netlists and SDC from a clean checkout. On the release
  run's database the Liberty check (largest difference 4.9 ps) and the LEF
  check pass, and both fail on their bad inputs. The committed views are
  that run's, and the rebuilt check passes on them.
- The four-state reset check passes (693 core cycles), the scan shift passes
  through all eight chains of the final netlist, and the floorplan, reset,
  scan shift, manufacturability, Liberty, LEF and pin order checks each fail
  on their bad inputs in `tests/cases/`.
- The clock stage connects any sink that the tree builder drops and stops
  on an unconnected clock pin; the route_clock stage keeps 1,293 of the
  1,304 trunk nets on met3 and met4.

Open (all listed in `signoff/pending`):

- Setup -0.194 ns on 29 core endpoints (labeler node_label to pair_label)
  and meas_ready -0.263 ns against its pin budget; 476 slew and 11
  capacitance misses at ss (worst on a placement-stage buf_2 driving
  500 fF within a 210 um span). The
  closing ECO on the routed database repairs them (estimated -0.065 ns
  setup, hold met), but its router left more markers than the route stage
  (runs/r12_eco.rst), so it is not part of the flow's chain.
- Routing: 1,140 router markers, 397 deck violations, 120 LVS shorts and 114
  antenna nets. 668 of the markers lie in one 200 x 400 um box of the
  spine beside the moment table.
- Clock tree: core_clk insertion 3.084 ns against 3.0 ns; 199.9 um of trunk
  wire below met3 on the 11 trunk nets that route_clock leaves to the
  detailed router.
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
| `make signoff` | every result from a clean checkout to GDS, the hand-off views, the whole `signoff` run and the project's own checks (3 h 33 min on 12 threads in the release run); `SIGNOFF_ARGS=--record` records runs/signoff.csv |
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
