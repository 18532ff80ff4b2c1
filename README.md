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
listed below and in `signoff/pending`.

## Targets and results

The routed figures come from run r08, whose stage scripts are those of the
landed commit (RTL frozen at 747b70c), and from the whole `signoff` run made
on it. SRAM timing rests on the kit's typical-only view with a 10% derate,
so every figure through an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 36,000 | 34,158 at eight lanes after synthesis | runs/r01_synthesis.rst |
| Setup at ss_100C_1v60, 12.658 ns and 20 ns | WNS >= 0 | -3.286 ns, 402 endpoints (routed, extracted) | runs/r08_gate_copies.rst |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | +0.021 ns | runs/r08_gate_copies.rst |
| Frame time | best frame x lanes <= 4,096 | 512 x 8 = 4,096 | bench workload run |
| Object list latency | <= 2,400 core_clk cycles | 976 | bench workload run |
| Outline | height / width 1.33 | 2314.02 x 3077.28 um (1.3298) | runs/freeze.rst |
| Starting utilization | 45% | 45.05% | runs/freeze.rst |
| Insertion delay, skew (core_clk) | 3.0 ns, 0.6 ns | 4.682 ns, 0.924 ns | runs/r08_gate_copies.rst |
| Insertion delay, skew (obj_clk) | 3.0 ns, 0.6 ns | 1.398 ns, 0.184 ns | runs/r08_gate_copies.rst |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.056% (vccd1), 0.059% (vssd1), fed at the met5 block pins | runs/r08_gate_copies.rst |
| Power | recorded | 123.5 mW on the workload at tt_025C_1v80 | runs/r08_gate_copies.rst |
| Scan | eight balanced chains | 8 x 952 flops, one lockup latch; shift simulation passes on the final netlist | runs/r08_gate_copies.rst |
| Clock trunk below met3 | none | 6.3 mm of trunk wire on met1 and met2 | runs/r08_gate_copies.rst |
| Padding | one site beside every scan flop, full adder, mux4 | held on all 9,342 cells | runs/r08_gate_copies.rst |
| Reserved met4 tracks | no block shape | 317 SRAM pin stubs on tracks that cross an SRAM | runs/r08_gate_copies.rst |
| Routing and DRC | clean | 257 router markers, 88 deck violations, 23 LVS shorts | runs/r08_gate_copies.rst |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | CI, r08 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI, r08 |

## Closed and open

Closed:

- The full RTL at eight lanes passes all twelve bench runs, on the RTL and
  on the synthesised and final netlists (`signoff` bench and gatesim), with
  coverage and mutants above their bars. The RTL is frozen at 747b70c
  (runs/freeze.rst).
- Equivalence of the final netlist with the synthesised one and with the RTL,
  structure, crossings, SDC, constraints, corners, parasitics, placement,
  macros, grid, power and static drop pass in the whole `signoff` run. Hold
  meets in both modes at every corner.
- Eight scan chains are stitched, and the project's scan shift simulation
  passes through every chain on the stitched and the final netlists.
- The floorplan check, the four-state reset check, the scan shift check and
  the manufacturability check each fail on their bad inputs in
  `tests/cases/`.

Open, with the figures of run r08 (all listed in `signoff/pending`):

- Clock tree: core_clk reaches 4.68 ns insertion and 0.92 ns skew against
  3.0 and 0.6 ns, after three different trees (runs r05, r07, r08). Each
  gate copy drives up to 16 flops, which gives clock pin slews of 205 ps at
  the typical corner against 150 ps.
- Setup misses by 3.3 ns on 402 endpoints. The worst paths pass a chain of
  nine buffers that the repair after the antenna diodes put on one long
  labeler net. The scan enable net to the gate copies was never repaired
  (5.65 ns slew).
- Routing: 257 router markers, 88 deck violations and 23 LVS shorts are
  left, in the densest rows of the spine. The routed picture shows the cells
  packed into the middle third of the spine at the placement density of
  0.60.
- 118 nets break the antenna rule after detailed routing.
- Clock trunk wire on met1 and met2 (6.3 mm): the detailed router leaves the
  global route guides, which lie on met3 and met4.
- Reserved tracks: the SRAM pin stubs lie in reserved tracks that cross an
  SRAM, which the SRAM's own met4 already occupies. 259 of 629 reserved
  tracks are free from edge to edge.
- Port timing from the core_clk pin: meas_ready misses setup by 2.4 ns and
  the measurement inputs miss hold by 1.1 ns, because of the tree's
  insertion delay (doc/design_review.rst, case c).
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
- The static drop is fed at every met5 block pin. The limit of the
  specification is shared between the block and the chip, and the chip's
  share has not been set.
- The hand-off LEF obstructs every used layer whole, so the free reserved
  tracks are not open in it yet.

## Use

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The PDK is found
through `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-checks, generated cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, reset check, flow through placement with the floorplan check, scan shift check, `signoff run --early` |
| `make place`, `make cts`, `make route`, `make gds` | flow stages, saved under `build/flow/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/flow/handoff/` |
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
| `scripts/` | the project's own checks: floorplan, reset, scan, manufacturability, clock tree, port timing |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and the sign-off figures |
