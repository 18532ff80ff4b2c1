..
   =========================================================================
   history.rst : the figures and changes of runs r08 to r25, as the README
   gave them at commit 6c7ec60
   =========================================================================

############################################################
Runs r08 to r25: Figures and Changes
############################################################

The README gave these paragraphs, lists and the table below until run
r26 (runs/r26_clean.rst). They are kept here as they stood at commit
6c7ec60; each figure names the run that made it, and that run's own
record gives how it was made.

1. Runs r18 to r25
==================

**Run r25 B3 is the layout of main's RTL and flow (39823b1).** The
block is not signed off, because the manufacturability check fails and
the flow has not run as a whole from a clean checkout. Its
stages up to the route ran in run r25 B from an empty build folder (a
worktree, ``make route`` at 4e7c1da, 12 threads); the closing ECO, the npc
stage, the final stage, GDS and hand-off views ran again at 39823b1's flow
(runs/r25_register_names.rst, sections 4 to 8). ``make signoff
SIGNOFF_ARGS=--record`` on its build folder in a clone of main at 39823b1
(run B3) gave **SIGNOFF PASS: every sign-off group passes**, and
runs/signoff.csv and views/ (Liberty; the LEF is unchanged) are B3's.
Setup meets at ss (+0.018 ns), hold at ff (+0.081 ns),
meas_ready meets its budget (+0.342 ns), and the rtl, drc, antenna,
lvs and electrical groups pass. The project's clock report passes too
(core_clk insertion 2.993 ns, skew 0.456 ns), and so do the
Liberty, LEF, scan and reset checks; the manufacturability check still
fails on the clock trunk's wire below met3 (911.79 um) and the
reserved tracks (325 shapes), a row of signoff/pending. The
changes since run r24 A: synthesis reads unpacked arrays as registers, so
that flops keep names of their own and the ``rtl`` group can match them
(4e7c1da); the ECO checks the output port branches on each round's
extraction, speeds the pads above failing launch registers, never takes a
pad out (which left a false endpoint in the session's timer), runs up to
six timing rounds (14245ab, fff36d5) and speeds the nearest pad with a
faster master above the latest registers (39823b1); and the npc stage
makes an and2_0 with a neighbour at its npc tab an and2_1 (caa132f). Run
B2, the same route with the ECO of fff36d5 and the npc stage, also gave
SIGNOFF PASS, with core_clk insertion at 3.054 ns. Figures below that name
no r25 run come from earlier RTL or flows.

**Release 1.0** is commit 9560e58 (tag ``release-1.0``), built by the
clean-checkout ``make signoff`` run at commit 8a1704a (runs/release-1.0.rst),
which ended with SIGNOFF OPEN. Since release 1.0 the placement is spread
(target density 0.30 with the placer's routability mode) and the closing
ECO stage, in rounds that each route in a session of their own and repair
on their own extraction, is part of the chain. Run r18 B built 4b99836's
flow again from a clean checkout's build folder on a new build
machine, through the ECO and ``make signoff``: its route and ECO repeat
run r17's, and the ECO's new antenna-only round took the last antenna net.
The sign-off finds routing, DRC, LVS, antennas, parasitics, clocks and
electrical clean; setup (-0.323 ns) stays open, and the project's
manufacturability check fails on the clock trunk's wire below met3.
``views/`` now holds run r23 Q's Liberty (its LEF is unchanged since r22). ``signoff/pending`` lists every
open item.

**Run r20** (runs/r20_trunk_reroute.rst) took the ECO's trunk nets onto
met3 and met4 (trunk wire below met3 443.77 um in run F3, against 2,471.91
um in r18 B), and found four new sign-off failures in run F, two of which
main's ECO then cleared (clock pin slew, slew and capacitance).

**Run r21** (runs/r21_eco_clock_antenna.rst) ran main's flow from run r20
G's route, whose stages' content stamps equal main's, and added four ECO
steps: a buffer at an SRAM input whose diodes don't protect it (the
antenna break at u_bank4's addr0[4] in F and F3), a clock branch of its
own for the register of a failing output port (meas_ready), shorter
balancing pads above the latest registers while setup holds (core_clk
insertion), and a new route, alone, for signal nets that a round's route
leaves in markers. Run I (96071f2, the first two steps, with buffers at
every pin) went through ``make signoff``: meas_ready met its budget and the
clocks check passed, but antenna buffers at standard cell pins only moved
those violations to the buffers' inputs (6 nets), two of round 0's slew
buffer nets were routed over SRAMs on met3 (30 markers in every round,
routing and LVS failing on them), and 2 slew pins were left. The buffers
are now kept to SRAM pins and the marker nets are routed again.
Run K ran main's ECO (c7fdb59, then 7c60097 and 104e72c, committed while
it ran and checked out before the repair sessions they change) on the same
route. Its partial sign-off (antenna, parasitics, electrical, slack,
clocks, routing, lvs) passes every group but the labeler's setup (-0.411
ns), meas_ready meets its budget, and the clock report passes (core_clk
insertion 2.981 ns, skew 0.469 ns); the manufacturability check still
fails on the trunk wire below met3 (695.69 um) and the reserved-track SRAM
stubs (320 shapes). K's drc group, the other sign-off groups, hand-off
views, scan and reset checks were not run, and main's head has not run
from a clean checkout.

**Run r22** (runs/r22_eco_slew_round.rst) ran main's flow through ``make
signoff`` on the same route (not a clean checkout: the stages from synthesis
to the route ran in runs r19 D and r20 G and carry main's content stamps).
Run L (2c6b65f, in the main checkout) failed electrical on 16 slew pins
that round 4's route made after the last slew repair, and ``rebuilt``, since
views/ had not been released from it. The antenna-only round now mends
slew on the routed parasitics too (6a2b0ad). Run M (6a2b0ad: L's ECO with
rounds 4 and 5 run again, then ``make release-views`` and ``make signoff
SIGNOFF_ARGS=--record``) gave **SIGNOFF OPEN with only the slack open**
(setup -0.454 ns on 110 labeler endpoints): routing, DRC, LVS, antennas,
electrical, clocks and every other group pass, meas_ready meets its
budget, and the scan, reset, Liberty and LEF checks and the clock report
(core_clk 2.981 ns, skew 0.469 ns) pass. Run N signed M's database off
again in the main checkout at 8b0ccc7, where the lock check passes too:
SIGNOFF OPEN, 29 groups passed, slack open. The manufacturability check
fails on the trunk wire below met3 (621.92 um) and the reserved-track SRAM
stubs (320). runs/signoff.csv and views/ were M's until run r23. The
figures below name their run.

**Run r23** (runs/r23_slow_cells.rst) read where r22 M's worst path spends
its time: two or4_4 of 1.16 and 1.19 ns and an or3_4 of 0.81 ns, cells
whose falling output waits on a stack of four or three p-channel
transistors at ss and that the timing repair never restructures. The ECO
now rebuilds such cells on failing paths as two levels of smaller cells of
the same function (or3, or4, xnor3, xor3, maj3, a311o and a222oi; each
form is checked against the kit's Liberty functions for every input value
by ``make check-cell-rebuild``, in CI). Run O (the OR forms alone, 39d7967)
on M's route went through ``make signoff``: **SIGNOFF OPEN with only the
slack open at -0.215 ns on 13 endpoints** (M: -0.454 ns on 110), every
other group passing, the project's checks as in M. Run P added the other
forms and a setup margin of 0.15 ns (placement estimates of changed nets
were 0.096 ns optimistic at the median) and a fourth timing round; its
rounds routed at -0.258, -0.104, -0.012 and +0.003 ns, but the fourth
repair, aiming at the margin, moved 52 nets and left -0.031 ns. Run Q
(e962b7b, main's ECO: P's, and no setup repair in a round whose routed
setup already meets) repeated P from its round 4: **setup meets at
sign-off** (+0.003 ns; only ten groups run), while the electrical check
fails on 8 pins of a scan-enable net at 0.753 ns (limit 0.75 ns) that the
last round's diodes and route took over. A clean
clone of 4dcac71 with an empty build folder ran ``make signoff`` from
synthesis on 2026-12-26 (run r23 clean, section 6 of the record);
its synthesis, floorplan, power grid and global placement came out
identical to the build folder that runs M to Q share, its global route did
not (-0.614 ns against -0.659 ns after repair), and it was stopped in the
route stage when this work was landed: main's head has not signed off from
a clean checkout.

2. Runs Behind the Figures
==========================

- **r25 B3**: run B's build folder up to the route, the ECO, npc, final,
  GDS and hand-off stages at 39823b1's flow (worktree, 10 threads), then
  ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a clone of main at
  39823b1 (runs/r25_register_names.rst section 8).
- **r25 B2**: an empty build folder in a worktree, ``make route`` at 4e7c1da,
  the ECO at fff36d5, the npc, final, GDS and hand-off stages at caa132f
  (12 threads), then ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on
  that build folder in the main checkout at caa132f (runs/r25_register_names.rst).
  **r25 B1**: the same build folder before the npc stage, the same command
  at fff36d5 (drc failed; stopped in the project's checks).
- **r24 A**: an empty build folder at 3155e85 with the ECO of 4afd670,
  ``signoff run --record`` in the main checkout at 30cbdb5 (runs/r24_arithmetic.rst).
- **release**: clean-checkout ``make signoff`` at 8a1704a (runs/release-1.0.rst).
- **r14**: the spread placement to route and ``make signoff`` at 7a21483, the
  final stage reading the route (runs/r14_spread_route.rst).
- **r15 H**: the ECO stage of c1bf5f4 on r14's route, then ``make signoff``
  (runs/r15_eco.rst).
- **r16 K**: the ECO stage of b684678 on r14's route, then ``make signoff
  THREADS=8 SIGNOFF_ARGS=--record`` at b684678 (runs/r16_trunk_npc.rst, with
  trials J and L).
- **r17 clean**: a fresh clone with an empty build folder, ``make route`` at
  ced01c8, then the same clone at 669d648 through ``make signoff THREADS=7``
  (runs/r17_launch_gates.rst).
- **r17 P**: the ECO of 817a70f on the same route, then ``make signoff
  THREADS=8 SIGNOFF_ARGS=--record`` in its worktree.
- **r18 B**: a fresh clone's ``make route`` at c53250b (8 threads) to the
  global route, that build folder in a worktree at 4b99836, then ``make route
  THREADS=14``, ``make release-views THREADS=14`` and ``make signoff THREADS=14
  SIGNOFF_ARGS=--record`` (runs/r18_antenna_round.rst).
- **r19 D**: r18 B's build folder, the clock, global route and route_clock
  stages again at b80b1fc (8 threads), the route and the ECO at d61b552 (14
  threads), stopped in the ECO's round 3; D2 carried it on from a new
  round 2 route with 5575f01's ECO to round 4, stopped by hand; no final database
  (runs/r19_trunk_diodes.rst).
- **r20 F**: r19 D's route (b80b1fc's flow), then the ECO at 3ba2452 and
  ``make release-views`` and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
  in a worktree (runs/r20_trunk_reroute.rst; its figures in
  runs/r20_F_signoff.csv). **r20 F3**: the same route, main's ECO at
  385f109 (worktree commit e82e4ba), ``make gds`` and ``signoff run --only
  antenna,electrical,slack,clocks``. **r20 G**: r19 D's clock database, main's
  global route stage at 9264069, route_clock and route.
- **r21 I**: r20 G's build folder (its stages' content stamps equal main's),
  then the ECO at 96071f2, ``make release-views`` and ``make signoff THREADS=7
  SIGNOFF_ARGS=--record`` in a worktree (runs/r21_eco_clock_antenna.rst; its
  figures in runs/r21_I_signoff.csv). **r21 K**: the same start, the ECO of
  c7fdb59 to round 1's route, of 7c60097 for round 1's and 2's repair
  sessions and of 104e72c from round 3's on (the steps changed between
  sessions of one stage, section 6 of the record), then ``signoff run --only
  antenna,electrical,slack,clocks,routing,lvs,parasitics`` and the clock
  report and manufacturability check run directly on its final database.
- **r22 L**: r21 H's build folder up to the route (main's content stamps),
  then ``make signoff SIGNOFF_ARGS=--record`` at 2c6b65f in the main
  checkout (8 threads); its own checks did not run (the checkout changed
  under make, runs/r22_eco_slew_round.rst section 2; its figures in
  runs/r22_L_signoff.csv). **r22 M**: L's build folder, the ECO's round 4
  repair and round 5 again with 6a2b0ad's eco.tcl, then ``make
  release-views`` and ``make signoff SIGNOFF_ARGS=--record`` in a worktree at
  6a2b0ad (its figures in runs/r22_M_signoff.csv). **r22 N**: M's build
  folder in the main checkout at 8b0ccc7, ``make signoff
  SIGNOFF_ARGS=--record`` (the sign-off stage only; the same figures).
- **r23 O**: M's build folder up to the route (main's content stamps), the
  ECO of 39d7967 (slow OR cells rebuilt), ``make release-views`` and ``make
  signoff SIGNOFF_ARGS=--record`` in a worktree (runs/r23_slow_cells.rst).
  **r23 P**: the same start with the ECO of section 3 and 4 of the record
  (worktree; its fourth timing round put in during round 4's route,
  round 6 by hand), ``make final gds release-views`` and ``signoff run --only
  rebuilt,antenna,electrical,slack,clocks,routing,parasitics,equiv,rtl,gatesim``.
  **r23 Q**: P's build folder after round 4's route, main's ECO at
  e962b7b from round 4's repair session on (by hand, as the Makefile
  runs it), then as P. views/ holds Q's Liberty. **r23 clean**: a fresh clone of 4dcac71 with an empty build
  folder, ``make signoff SIGNOFF_ARGS=--record`` from synthesis, stopped in the route stage (section 6 of the record).

3. Targets and Results by Run
=============================

SRAM timing rests on the kit's typical-only view with a 10% derate, so
every figure through an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - Cells
     - about 36,000
     - 37,798 after synthesis (r25 B, unpacked arrays as registers); 37,793 after synthesis (r24 A, with the resolution unit's five dividers); 34,148 before the arithmetic changed
     - r25 B2, caa132f; r24 A, 3155e85; release, 8a1704a
   * - Setup at ss_100C_1v60, 12.658 ns and 20 ns
     - WNS >= 0
     - r25 B3: meets, +0.018 ns; r25 B2: meets, +0.026 ns (signoff run); r24 A (new RTL): -0.230 ns on 45 of 19,164 endpoints (lane dyn to labeler pair_label); meets in r23 Q (+0.003 ns; ``signoff run --only``, ten groups); r23 P -0.031 ns on 2 endpoints; r23 O -0.215 ns on 13 of 18,550 endpoints (labeler carry_valid to pair_label); r22 M -0.454 ns on 110 (labeler to pair_label; r22 L the same); r18 B -0.323 ns on 94; r21 K -0.411 ns on 102, r21 I -0.469 ns on 99; r20 F -0.400 ns on 134; r20 F3 -0.412 ns on 102; r17 P -0.323 ns; r17 clean -0.361 ns; release -0.194 ns
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 Q, e962b7b; r23 P, worktree; r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836; r20 F, 3ba2452; r21 K, 104e72c
   * - Hold at ss, tt and ff, both modes
     - >= 0 with 50 ps uncertainty
     - r25 B3: meets, +0.081 ns at ff; r25 B2: meets, +0.080 ns at ff; r24 A: meets, +0.080 ns at ff; meets, +0.080 ns in r23 O and r22 M (r18 B +0.081 ns; r15 H: -0.025 ns at ff)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836
   * - Port budgets from the clock pins
     - 8.2 ns outside (meas_*), 9.0 ns (obj_*)
     - r25 B3: all meet (meas_ready +0.342 ns); r25 B2: all meet (meas_ready +0.340 ns, its register on a branch of its own at 2.418 ns); r24 A: meas_ready -0.148 ns, the other ports meet; all meet (meas_ready +0.081 ns); r20 F: meas_ready -0.097 ns, its register clocked 0.178 ns later; r20 F3 -0.090 ns; r21 I, K, r22 M and r23 O meet (meas_ready's register on a clock branch of its own, 2.654 ns estimated against 2.871)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836; r20 F, 3ba2452; r21 I, 96071f2; r21 K, 104e72c
   * - Frame time
     - best frame x lanes <= 4,096
     - 512 x 8 = 4,096
     - bench at 3155e85 (r15 H the same)
   * - Object list latency
     - <= 2,400 core_clk cycles
     - 1,323 (workload figure); 1,552 at most over the bench runs (review_b); 976 before the arithmetic changed
     - bench at 3155e85; r15 H
   * - Outline
     - height / width 1.33, die area <= 7,121,000 um2
     - 2314.02 x 3077.28 um (1.3298), 7,120,887 um2
     - r15 H
   * - Starting utilization
     - 45%
     - 45.05% at the floorplan
     - runs/freeze.rst
   * - Insertion delay, skew (core_clk)
     - 3.0 ns, 0.6 ns
     - r25 B3: 2.993 ns, 0.456 ns routed (clock report passes); r25 B2: 3.054 ns (over), 0.515 ns routed (clock report); r24 A: 3.094 ns (over), 0.435 ns routed (clock report); 2.978 ns, 0.465 ns routed (clock report, r23 O); r22 M and r21 K 2.981 ns, 0.469 ns; r21 I 3.001 ns, 0.491 ns; r20 F 3.041 ns, 0.518 ns; r18 B 2.940 ns, 0.470 ns
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r21 K, 104e72c; r21 I, 96071f2; r20 F, 3ba2452; r18 B, 4b99836
   * - Insertion delay, skew (obj_clk)
     - 3.0 ns, 0.6 ns
     - r25 B3: 1.509 ns, 0.097 ns; r25 B2: 1.510 ns, 0.099 ns; r24 A: 1.473 ns, 0.091 ns; 1.603 ns, 0.122 ns routed (r23 O); r22 M 1.602 ns, 0.122 ns; r21 K 1.601 ns, 0.120 ns; r20 F 1.676 ns, 0.203 ns; r18 B 1.579 ns, 0.135 ns
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r21 K, 104e72c; r20 F, 3ba2452; r18 B, 4b99836
   * - Clock pin slew at tt
     - 150 ps
     - r25 B3: meets (clocks check, 121.4 ps); r25 B2: meets (clocks check, 121.2 ps); r24 A: meets (clocks check, 121.9 ps); meets (r15 H: 180.31 ps on one obj_clk leaf); r20 F: 175.87 ps on 7 obj_clk leaf pins, a diode left on their leaf net (main's ECO moves such diodes with the far register, e926093; r20 F3 meets); r21 I, K, r22 M and r23 O meet (clocks check)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836; r20 F, 3ba2452; r20 F3, e82e4ba; r21 K, 104e72c
   * - Slew at ss
     - 0.75 ns
     - r25 B3: meets (electrical check, worst 0.63 ns); r25 B2: meets (electrical check, worst 0.630 ns); r24 A: meets (electrical check); meets (r16 K: 7 SRAM data pins over, worst 0.853 ns); r20 F: 15 pins over, worst 0.872 ns, and one SRAM output at 42.28 fF against 27.56 fF (main's ECO buffers such pins, 3405a76, e926093; r20 F3 meets); r21 I: 2 pins at 0.778 ns and r22 L: 16 pins, worst 0.795 ns, left by the route after the last slew repair (the antenna-only round mends them since 6a2b0ad); r21 K, r22 M and r23 O meet; r23 Q: 8 pins of a scan-enable net at 0.753 ns after the last round's diodes and route (runs/r23_slow_cells.rst section 5)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 Q, e962b7b; r23 O, 39d7967; r22 M, 6a2b0ad; r22 L, 2c6b65f; r18 B, 4b99836; r20 F, 3ba2452; r20 F3, e82e4ba; r21 K, 104e72c
   * - Static IR drop
     - 3% per rail, 4 mW per SRAM
     - r25 B3: passes (1.06 mV); r25 B2: passes (1.06 mV); r24 A: passes (1.06 mV); passes (ir check)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, r22 M, r18 B
   * - Power
     - recorded
     - r25 B3: 141.25 mW; r25 B2: 141.27 mW; r24 A: 142.6 mW; 139.3 mW at tt_025C_1v80 (r22 M 139.4 mW, r18 B 139.2 mW)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967
   * - Scan
     - eight balanced chains
     - shift passes on all 8 chains of r25 B3's final netlist; 7,819 flops in chains of 977 and 978, shift passes on all 8 chains of the final netlist (r25 B2); 7,819 flops in chains of 977 and 978, shift passes on the stitched netlist (r24 A, 3155e85); 8 x 952 flops, shift passes on all 8 chains of the final netlist
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85; r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836
   * - Clock trunk below met3
     - none
     - r25 B3: 911.79 um in 427 shapes; r25 B2: 786.39 um in 325 shapes; r24 A: 1,094.55 um in 254 shapes; 629.57 um in 350 shapes in r23 O (r23 P 657.12 um, r23 Q 660.32 um); 621.92 um in 345 shapes in r22 M, nearly all on trunk nets that the ECO routes again (63.93 um after the route stage; routing them before the signal nets, with their neighbours cleared, kept 382.20 um in probes, runs/r22_eco_slew_round.rst section 4); 695.69 um in 372 shapes in r21 K and 514.61 um in 267 in r21 I (the ECO's insertion step routes more rib nets again in K), 443.77 um in 250 in r20 F3 (r18 B 2,471.91 um in 1,076): the detailed router's joins of met3 to pins on met1 and met2; pin access stacks are counted apart
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r21 K, 104e72c; r21 I, 96071f2; r20 F3, e82e4ba; r18 B, 4b99836
   * - Padding
     - one site beside every scan flop, full adder, mux4
     - r25 B3: held on all 9509; r25 B2: held on all 9,509; r24 A: held on all 9,532; held on all 9,342 cells
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836
   * - Reserved met4 tracks
     - no block shape
     - r25 B3: 325 signal wire shapes; r25 B2: 325 signal wire shapes; r24 A: 327 signal wire shapes; 320 signal wire shapes on tracks that cross an SRAM in r23 O, r22 M, r21 K and I (r20 F 323, r18 B 325), the met4 stubs to the SRAMs' edge pins (no via from met3 fits under them, runs/r19_trunk_diodes.rst section 4); 259 of 629 tracks free edge to edge, 258 open in the LEF
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r21 K, 104e72c; r20 F, 3ba2452; r18 B, 4b99836
   * - Routing
     - clean
     - r25 B3: clean; r25 B2: clean; r24 A: clean; clean, r23 O, r22 M and L, r18 B, r20 F and r21 K (r21 I: 30 markers and 4 shorts on two slew buffer nets routed over SRAMs on met3) (release: 1,140 markers; r15 H: 25 open trunk nets)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836; r20 F, 3ba2452; r21 K, 104e72c
   * - DRC
     - clean
     - r25 B3: clean; r25 B2: clean (r25 B1: 2 npc.2 at and2_0 cells, section 5 of its record); r24 A: clean; clean, r23 O, r22 M and L, r18 B and r20 F (r21 I: 129 spacing errors on those two nets; r21 K not run) (release: 397; r15 H: 1 npc.2)
     - r25 B3, 39823b1; r25 B2, caa132f; r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836; r20 F, 3ba2452
   * - LVS
     - clean
     - r25 B3: clean; r25 B2: clean; r24 A: clean; clean, r23 O, r22 M and L, r18 B, r20 F and r21 K (r21 I: shorts on two slew buffer nets over SRAMs; release: 120 shorts; r15 H: 25 opens)
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r18 B, 4b99836; r20 F, 3ba2452; r21 K, 104e72c
   * - Antennas
     - none
     - r25 B3: none; r25 B2: none; r24 A: 1 net (net31562, met1 ratio 820.94 against 400); none in r23 O, r22 M and L and in r21 K (SRAM pins whose diodes the router joins above met3 now get a buffer); r21 I: 6 nets at buffers that stood for standard cell pins; r20 F and F3: 1 net at an SRAM address pin; none in r18 B
     - r25 B3, 39823b1; r25 B2, caa132f; r24 A, 3155e85 (ECO 4afd670); r23 O, 39d7967; r22 M, 6a2b0ad; r21 K, 104e72c; r21 I, 96071f2; r20 F, 3ba2452; r18 B, 4b99836
   * - Coverage
     - 90% of lines and branches
     - 99.6% lines, 99.3% branches
     - bench at 3155e85 (release the same)
   * - Mutants
     - 85% of 30, 70% of 20
     - 93.3%, 100% (the same two survivors as in release 1.0 and r15 E)
     - bench at 3155e85

The run records are runs/r25_register_names.rst, runs/r24_arithmetic.rst, runs/r23_slow_cells.rst, runs/r22_eco_slew_round.rst, runs/r21_eco_clock_antenna.rst, runs/r20_trunk_reroute.rst, runs/r19_trunk_diodes.rst, runs/r18_antenna_round.rst, runs/r17_launch_gates.rst, runs/r16_trunk_npc.rst, runs/r15_eco.rst, runs/r14_spread_route.rst,
runs/r13_placement_density.rst, runs/release-1.0.rst, runs/r12_eco.rst,
runs/r11_release_candidate.rst, runs/r10_clock_trunk.rst,
runs/r09_clock_route.rst, runs/r09_placement_trials.rst and
runs/r08_gate_copies.rst.

4. Closed Items and Changes by Run
==================================

- The full RTL at eight lanes passes all twelve bench runs on the RTL, with
  coverage and mutants above their bars (at 3155e85). The RTL was frozen at
  747b70c (runs/freeze.rst) and changed again from 2959d30 to 3155e85 for the
  arithmetic of the cell update and the records (runs/r24_arithmetic.rst);
  the synthesised and final netlists of run r25 B pass the gate simulation
  of every bench run (gatesim, B2).
- The placement no longer packs the labeler: at a target density of 0.30
  with the routability mode the detailed route took 24 minutes and left 42
  markers (release: 2 h 9 min, 1,200), all between fixed trunk nets and
  signal nets (run r14). The closing ECO stage, now in the chain, clears
  every marker and short (runs r15 E and H).
- meas_ready meets its pin budget (r15 H): its register stands at the pin
  and the buffers between were removed by the ECO.
- core_clk insertion 2.947 ns within its 3.0 ns target (r14).
- The hand-off flow (``make handoff``) builds GDS, a LEF with the 258 free
  reserved tracks open, Liberty at ss, tt and ff each in its own session,
  SPEF per corner, netlists and SDC. The Liberty and LEF checks pass on
  r14's and r15 H's databases and fail on their bad inputs.
- The four-state reset check passes (693 core cycles), the scan shift passes
  through all eight chains of the final netlist, and the floorplan, reset,
  scan shift, manufacturability, Liberty, LEF and pin order checks each fail
  on their bad inputs in ``tests/cases/``.

Since run r16 K (runs/r16_trunk_npc.rst): every detailed route of the ECO
has a session of its own (the router kept its first copy of the design
within a session and left 25 trunk nets without wires in r15 H); routing,
DRC, LVS, antennas and parasitics are clean; hold meets; the clock pin slew
meets (the far register's clock buffer hangs on its leaf buffer's input
net); the npc.2 at an and2_0 beside a decap_12 is gone (that filler is
split).

Since run r17 (runs/r17_launch_gates.rst): a clean-checkout build to the
route repeats run r14's placement and route exactly; the ECO sizes up the
drivers of slow pins on the routed extraction (the SRAM data pins' routes
run round the SRAM, which the repair's estimate does not see), and the
sign-off's electrical check is clean. Launch gate copies, tried in the
clean run, gave no earlier clock once routed and were taken out.

Since run r18 (runs/r18_antenna_round.rst): when the ECO's last repair
round's route leaves antenna violations, that round adds diodes only and a
fifth round routes them; the sign-off's antenna check is clean. The clock
trunk's own antenna violations were read on the route_clock stage (19 rib
nets, met3, at the balancing delay cells' small inputs); jumpers on the
trunk's global route did not reach them and were taken out.

Since run r19 (runs/r19_trunk_diodes.rst): the clock stage abuts a diode
to each input of less than 2 um2 of gate on trunk nets that span more than
40 um (896 diodes), which took the trunk's own antenna breaks from 19 nets
to 2; the ECO's round 0 moves the signal cell of each marker at a fixed
trunk net to a free place nearby (19 cells in run D), so that no tap net
was routed again below met3; a net that the incremental global route
leaves without guides gets guides over its pins before the detailed route;
a route that stops on a pin without access is routed again in a new
session.

Since run r20 (runs/r20_trunk_reroute.rst): each trunk net that an ECO
round routes again gets the clock rule and a global route of its own on
met3 and met4, with every other net held apart; the cells of earlier
DRT-1231 stops lose their wires before each later route; a slew pin that no
size of its driver mends, and a driver over its capacitance limit, get a
buffer; the far register's clock buffer takes the diodes beside that
register off the leaf net; the global route stage holds the clock stage's
diodes and their cells FIRM through its legalisations (896 of 896 still
abut in run G, against 857 in r19 D).

Since run r21 (runs/r21_eco_clock_antenna.rst): an SRAM input whose
diodes don't protect it gets a buffer beside it; a failing output port's
register gets a clock branch of its own (meas_ready meets its budget in
runs I and K); the ECO shortens the clock stage's balancing pads above the
latest registers while setup holds (core_clk insertion 2.981 ns in K);
signal nets that a round's route leaves in markers are routed again alone
(K's routes from round 4 on ended with no marker).

Since run r22 (runs/r22_eco_slew_round.rst): the ECO's antenna-only round
also sizes up or buffers the drivers of slow pins on the routed
parasitics, and ends the stage early only with no antenna, slew or
capacitance miss (run M: 16 slew pins after round 4's route, 0 after
round 5). Run M's ``make signoff`` leaves only the slack open, with the
clock report, scan, reset, Liberty and LEF checks passing.

Since run r23 (runs/r23_slow_cells.rst): the ECO rebuilds slow complex
cells on failing paths (or3, or4, xnor3, xor3, maj3, a311o, a222oi) as two
levels of smaller cells of the same function, each form checked against
the kit's Liberty functions (``make check-cell-rebuild``, and its bad
input, in CI); the setup repairs aim 0.15 ns above zero; rounds 1 to 4
repair timing, and a round whose routed setup meets makes no setup
repair. On r22 M's route, setup went from -0.454 ns (M) to -0.215 ns
(O, full sign-off, only the slack open) and to met (Q, ten groups run;
the equivalence, gate simulation, antenna, routing and clocks groups
pass).

Since run r25 (runs/r25_register_names.rst): synthesis reads unpacked
arrays as registers, so every flop keeps a name of its own and the ``rtl``
group matches the netlist to the RTL (it failed in r24 A on the labeler's
widened pair_label memory); the ECO checks the output ports' register
branches on each round's extraction, speeds the pads above failing launch
registers, never takes a pad out, and runs six timing rounds before its
antenna-only rounds; the npc stage makes an and2_0 with a neighbour at its
npc tab an and2_1; the insertion step speeds the nearest pad with a
faster master above the latest registers. Runs B2 and B3: SIGNOFF PASS,
30 groups; B3's clock report passes (core_clk 2.993 ns).

5. Open Items at Run r25 B3
===========================

- Run r25 B3 passes the sign-off (SIGNOFF PASS) and the clock report, but
  the manufacturability check fails on the clock trunk's wire below met3
  (911.79 um) and 325 reserved-track shapes, a row of
  signoff/pending. Its cell count, 37,798 in the sign-off's count, is 5%
  over the planned 36,000; its starting utilization is 0.4542.
- Main's flow has not run as a whole from a clean checkout: runs B and B3
  ran its stages in worktrees, B3 from B's route (the stages before carry
  the same content), and the sign-off in a clone of main.
- Clock trunk wire below met3: 911.79 um in r25 B3, 786.39 um in r25 B2, 621.92 um in r22 M (695.69 um in r21 K),
  nearly all on trunk nets that the ECO routes again, among them leaf nets
  that round 0's useful-skew buffers turn into trunk nets. Routing those
  nets in detail before the signal nets, even with the neighbours' wires
  taken away, kept 382.20 um, and with met1 and met2 closed the router did
  not finish (probes, runs/r22_eco_slew_round.rst section 4); the router
  has no layer range per net. Three attempts missed zero: the ECO's
  moves of signal cells off trunk cells (r19 D), the global route of the
  ECO's trunk nets alone on met3 and met4 (r20; best figure 443.77 um in
  r20 F3) and the trunk-first detailed routes of r22's probes.
- The ECO ends at its ninth round whatever that round's route leaves (two
  antenna-only rounds may come before it; B2 needed none). Antenna buffers stand only
  at SRAM pins; at standard cell pins, buffers moved the violation to the
  buffer's input (r21 I).
- Reserved tracks: the met4 stubs to the SRAMs' top and bottom edge pins
  lie in reserved tracks that cross an SRAM. A via from met3 onto such a
  pin inside the macro does not fit the kit's rules (the via's met3 would
  stand 0.295 um from the macro's met3 obstruction, against 0.3 um), and
  with the blockages closed to 0.3 um from the edge the router still left
  the pins on met4 (398 markers, trial r19 S). Listed miss.
- Placement by data flow: unit regions and held bank cells missed setup by
  10 to 18 ns at the clock stage (runs/r09_placement_trials.rst); the flow
  keeps timing-driven placement, now at a density of 0.30.
- meas_valid and obj_ready are not registered before their first logic
  (dogf Interface Specification, section 2, names both), where the plan asks
  for a flop first.
- Two mutants survive. The labeler's union-queue stall cannot rise in the
  whole block, because the moment unit's stall always holds the words first.
  The other, ``!tail[0]`` in the moment unit's ``carry_slot``, is equivalent (a
  SAT proof in Yosys).
