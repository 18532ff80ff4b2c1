..
   =========================================================================
   r24_arithmetic.rst : rounding of the cell update and the records, and
   the layout of the new RTL started
   =========================================================================

####################################################################
Run r24: Arithmetic of the Cell Update and the Records
####################################################################

1. Runs
=======

=========  =========  =======  ================================================
Run        Commit     Threads  What ran
=========  =========  =======  ================================================
bench old  307b149    1 each   the new arithmetic cases and checks (section 3)
                               on the RTL before the change, Verilator
bench      3155e85    3        ``signoff run --only
                               lock,design,bench,coverage,mutants``
A0         2959d30    12       an empty build folder, ``make release-views``;
                               stopped after the placement (section 4)
A1         16617a6    12       the same, stopped in the global route
                               (section 4)
A          3155e85    12       the same to the hand-off views, with the ECO
                               of 4afd670 (section 5); ``signoff run
                               --only`` in two parts and the project's
                               checks (section 6)
=========  =========  =======  ================================================

2. Faults and Fix
=================

Three faults sat in the arithmetic that the dogf Interface Specification
gave in sections 5.2, 5.4 and 6.3, and that the RTL and the model followed
bit for bit.

- The records took the reciprocal R = floor(65536 / N), which lies below
  65536 / N whenever N is not a power of two. cx = (Sx R) >> 12 then came
  out up to a sixteenth short, and sxx = ((Sxx R) >> 8) - cx cx kept about
  2 cx times that shortfall. A 3-cell line at x = 58 to 60 gave sxx 2044
  against the exact 170.67, and 233 at x = 1 to 3.
- The same truncation made vxq one sixteenth low for a positive sum and
  exact for a negative one, the prior vxq >>> 4 then lost a whole LSB a
  frame, and the blend (3 mvx + 5 px) >>> 3 floored as well. An object at
  +10 settled at vxq 95 while its mirror image at -10 settled at -160, and
  without Doppler the positive one faded by 16 a frame.
- L - (L >>> (c + 2)) leaves L = 1 to 2^(c + 2) - 1 unchanged, and
  D - (D >> 2) leaves D = 1 to 3 unchanged, so small positive values never
  decayed.

The specification now rounds every scaled signed value with rnd, to nearest
with halves away from zero, so rnd(-a / d) = -rnd(a / d). Each decay step is
sgn(v) ceil(abs(v) / 2^k), the blend and the prior use rnd, and the records
are rnd(16 Sx / N) and so on for the means and rnd(256 (N Sxx - Sx Sx) /
(N N)) for the moments, which do not depend on where a shape lies.

In the lanes a positive level takes a bias of 2^(c + 2) - 1 before its
shift, the belief a bias of 3, and the blend a bias of 4 or 3 by its sign.
The resolution unit forms N N and the six products of the central moments in
its multiplier and divides with five dividers that start as their operands
arrive: two by N (10 quotient bits) for cx and cy and then abs(vxq) and
abs(vyq), three by N N (18 bits) for sxx, syy and abs(sxy). Each dividend
carries half its divisor, which gives the rounding, and the signs are put
back afterwards (dogf Block Specification, section 4.5). The reference model
follows the same rules in rnd and decay_step, and every case was
regenerated.

3. Tests
========

Three cases were added to the generator and to the bench's review_b run
(the sign-off allows twelve bench runs, so no thirteenth was listed), and
``+test=arithmetic`` plays them alone:

=================  ==========================================================
Case               Content and the bench's own check
=================  ==========================================================
covariance_places  A 3-cell line, a 5-cell plus and a 3-cell L at several
                   places; one shape's moments equal everywhere and within 1
                   of 256 times the exact covariance
mirror_velocity    Objects at +10 and -10 with Doppler for ten frames, then
                   without; the two velocities exact negatives, held without
                   Doppler
decay_zero         L = +3 and -3, and a belief of 3, with no evidence; no
                   cluster once they have decayed
=================  ==========================================================

On 307b149's RTL every bench run failed with the new cases and the
regenerated lists, the arithmetic run alone with 179 errors. With the error
limit raised, the bench's own checks printed::

   covariance frame 0 cluster 1 at (58, 1): sxx 2044, exact 170.67
   mirror frame 4: velocities (95, 95) and (-160, -160) are not mirror images
   mirror frame 11 without Doppler: cluster 0 (measured 10) moved from (95, 95) to (79, 79)
   decay frame 4: 1 clusters seen, 0 expected

The model tests gained the same three properties (every position of each
shape on the grid, the blend over all inputs, decay codes 0 to 3); all of
them fail on the old model. On 16617a6 the 13 bench runs passed, and the
sign-off groups at 3155e85 (the RTL of run A) give::

   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 255 s
   figures: bench_best_frame_cycles=512 bench_object_latency_cycles=1323

===================================  ==========  ==========  ==============
Figure                               Before      After       Bound
===================================  ==========  ==========  ==============
Best frame (cycles)                  512         512         4,096 / lanes
Object latency, workload (cycles)    976         1,323       2,400
Object latency, most of any run      (not kept)  1,552       2,400
Lines, branches (%)                  99.6, 99.3  99.6, 99.3  90
Mutants, control mutants (%)         93.3, 100   93.3, 100   85, 70
Cells after synthesis                34,148      37,793      about 36,000
===================================  ==========  ==========  ==============

The latency rose because a cluster now takes 29 engine steps where the
reciprocal and ten multiplies took about 20. The most of any run is the
review_b run's NOTE line (its overflow case has 32 clusters). The two
surviving mutants are the same as before (README, Open).

4. Placement and Area
=====================

Run A0 synthesised 2959d30 to 38,002 cells and placed it. The placed
design (ideal clocks, ss, placement parasitics) showed the labeler's known
paths at -2.955 ns and 48 new failing endpoints in the resolution unit::

   u_resolve.u_multiply.partial_low[28]/D (VIOLATED) -1.360
   u_resolve.u_multiply.partial_mid[28]/D (VIOLATED) -1.004
   u_resolve.g_moment[2].u_divide.remainder[11]/D (VIOLATED) -0.189

16617a6 made the dividers non-restoring (a step adds or subtracts the
divisor by the remainder's sign, one adder with no select after it) and gave
the multiplier a fourth stage of six 24 x 3 partial products summed in
pairs. Run A1 built it from an empty folder. Its floorplan check failed::

   FAIL  outline.utilization    starting utilization 0.4552

The outline is held by the locked die area (7,121,000 um2, 45% starting
utilization at the RTL freeze), and the new engine had added about 33,000
um2 of cells (38,702 cells; 404,800 um2 before the change, 437,730 um2 in
A1). At A1's placement the moment dividers read -2.116 ns, a ripple of
maj3 cells that synthesis built for the add or subtract, and after the
clock stage's repair the resolution unit's endpoints read::

   u_resolve.u_multiply.partial*   167 pins  worst slack 0.154
   u_resolve.g_moment*             132 pins  worst slack 0.082
   u_resolve.g_mean*                96 pins  worst slack 1.602
   u_labeler.pair_label*           192 pins  worst slack -0.400

So the repair removes misses of this size, and the extra multiplier stage
(252 flops) was not needed for timing. 3155e85 takes the multiplier back to
three stages of 24 x 6 partial products and uses two dividers by N, which
take the centroid sums at step 0 and the velocity sums at step 11 while the
centroids are held. A cluster takes 29 engine steps.

================================  ========  ========  ========
Figure                            A0        A1        A
================================  ========  ========  ========
Cells after synthesis             38,002    38,702    37,793
Cell area at floorplan (um2)      (n/a)     437,730   429,977
Starting utilization (check)      0.4544    0.4552    0.4541
Floorplan check                   passes    fails     passes
================================  ========  ========  ========

5. Layout of the New RTL
========================

Run A (3155e85, 12 threads) started from an empty build folder. Its
stages to the global route are given in the table below (ss, propagated clocks after the
clock stage; placement parasitics up to the clock stage, global route
parasitics after it).

============================  =========  ==========  ==========  =========
Stage                         Time (s)   WNS (ns)    TNS (ns)    Hold (ns)
============================  =========  ==========  ==========  =========
global_place                  1,670      -3.059      -616.0      0.000
place                         417        -2.515      -628.0      0.055
clock                         668        -0.288      -4.482      0.050
global_route, before repair   690        -1.628      -110.0      -0.055
global_route, repaired                   -0.646      -59.23      0.032
============================  =========  ==========  ==========  =========

At the global route the lanes' new decay sum (level_sum_s3) led before the
repair (-1.628 ns in g_lane[3]); after it the labeler's pair_label paths
lead again (-0.646 ns), as in every run before (r23 clean: -0.614 ns). The
global route has no overflow. The floorplan check, the scan shift check on
the stitched netlist (7,819 flops in chains of 977 and 978), the reset
check, the pin order and ``signoff run --early`` pass on A's databases.
The placement is in runs/r24_A_place.png.

route_clock took 1,082 s and the route 1,157 s (12 threads), leaving 47
markers and 141 antenna nets to the ECO, with no overflow.

The ECO of 560e040 (slew mending of every pin above 0.9 of its limit)
sized up 173 drivers in round 0, and round 1's repair session stopped::

   ECO round 1 antenna_nets 165 slew_pins 46 capacitance_pins 0 setup_wns_ns -0.635 hold_wns_ns 0.078
   ECO routed slew and capacitance buffers: 5 ... {net35932 (1 loads)} ...
   FLOW ERROR: antenna report names eco_slewbuf_0_32/A on net35932, not a pin of that net

The slew mending had buffered net35932 before the antenna buffering read
the round's report. Since only SRAM input pins take antenna buffers,
4afd670 passes over other pins before comparing their net, and leaves an
SRAM pin that the slew mending moved onto one of the round's new nets. The
ECO then ran again from the route (the stage's content stamp changed).

The second ECO took 2,730 s. Its rounds, from each round's own
extraction::

   ECO round 1 antenna_nets 165 slew_pins 46 capacitance_pins 0 setup_wns_ns -0.635 hold_wns_ns 0.078
   ECO round 2 antenna_nets 17 slew_pins 4 capacitance_pins 0 setup_wns_ns -0.530 hold_wns_ns 0.079
   ECO round 3 antenna_nets 6 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.336 hold_wns_ns 0.080
   ECO round 4 antenna_nets 3 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.293 hold_wns_ns 0.080
   ECO round 5 antenna_nets 4 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.230 hold_wns_ns 0.080
   ECO round 6 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.230 hold_wns_ns 0.080

It rebuilt 35, 8, 6 and 5 slow cells in rounds 1 to 4 (or3, or4, xor3,
xnor3, maj3 and a222oi). The final stage (77 s), GDS (13 s) and the
hand-off views followed (``make release-views``). The LEF is identical to
the committed one; the three Liberty models are new and are now in views/.
The routed layout is in runs/r24_A_final.png.

6. Sign-off of Run A
====================

The sign-off ran on A's build folder as ``signoff run --only`` of every
group except lock, bench, coverage and mutants (run at 3155e85 on the RTL,
section 3) and drc, which ran as a run of its own at the same time. The
worktree lies outside the project's parent folder, so lock was not
applicable there (it passes in the main checkout), and goals reported an
error because the bench's figures were not part of that run::

   PASS  rebuilt, design, size, structure, crossings, equiv, grid, parasitics,
         electrical, placement, corners, macros, clocks, constrained,
         exceptions, sdc, power, routing, gatesim, ir, lvs
   FAIL  antenna      0 of 1 items passed
         net31562 on met1 at u_resolve.u_relabel.g_lane[3].capture[26]$_DFF_P_/D (ratio 820.94, at most 400.00)
   FAIL  slack        40 of 42 items passed
         setup/func/ss_100C_1v60: -0.23013 ns, g_lane[0].u_lane.dyn$_DFF_P_/Q to u_labeler.pair_label[1][40]$_DFFE_PP_/D; 45 of 19164 endpoints miss
         output_setup/func/ss_100C_1v60: -0.14788 ns, u_ingest.meas_ready$_DFF_PN0_/Q to meas_ready
   FAIL  rtl          4 of 6 items passed
         164 of 7900 registers' next states differ from the RTL: u_labeler.pair_label[1][0] ...
         519 of 588 macro inputs differ from the RTL: u_moment_table.u_macro/addr0[0] ...
   SIGNOFF FAIL dogf (not signed off): 21 passed; failed: rtl, antenna, slack, goals

The drc run, on its own at the same time, passed::

   PASS  drc          3 of 3 items passed, 1517 s
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
         note: density was not checked

The rtl group's points file lists 6 registers that differ
(u_labeler.pair_label[1][0] to [5]), 93 undecided (lane state_delay and
ingest registers among them) and 158 unmatched, with u_frame_ctrl's phase
register recoded by synthesis (two RTL bits without a partner, clear_active,
resolve_active and phase[3], phase[4] in the netlist). The same
frame_ctrl and pair_label register names come out of synthesising 307b149's
RTL, whose run O passed the group, so the cause is not these names alone;
it was not read further. (Run r25 found the cause in the synthesis's memory
names, runs/r25_register_names.rst section 2.) The gate simulation of the same netlist and the
equivalence group pass.

The project's own checks on A's final database::

   FAIL  core_clk.insertion   3.094 ns at u_resolve.ring_odd\[8\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.435 ns
   PASS  obj_clk.insertion    1.473 ns
   PASS  obj_clk.skew         0.091 ns
   FAIL  clock.trunk          254 shapes outside met3-met4 (1094.55 um of wire)
   PASS  padding.cells        9532 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks      327 signal wire shapes in 629 reserved tracks
   LIBERTY CHECK PASS (slow, typical, fast)
   LEF CHECK PASS
   SCAN CHECK PASS chains 8 flops 7819 lengths 978 978 978 977 977 977 977 977 shifts 1992
   RESET CHECK PASS (693 core cycles checked)

==========================  ==================  ==================
Figure                      r23 O (old RTL)     r24 A (new RTL)
==========================  ==================  ==================
Setup WNS, endpoints        -0.215 ns, 13       -0.230 ns, 45
meas_ready budget           meets               -0.148 ns
Hold WNS                    +0.080 ns           +0.080 ns
Antenna nets                0                   1
Electrical                  passes              passes
core_clk insertion, skew    2.978, 0.465 ns     3.094, 0.435 ns
Trunk below met3            629.57 um           1,094.55 um
Reserved-track shapes       320                 327
Power (tt)                  139.3 mW            142.6 mW
==========================  ==================  ==================

The build folder is kept outside the repository. Its stages carry the
content stamps of 4afd670, so ``make signoff SIGNOFF_ARGS=--record`` in a
checkout of main with that build folder runs the sign-off and the project's
checks without building again.

Finally the whole sign-off ran in the main checkout at 30cbdb5 on A's build
folder, ``signoff run signoff/dogf.toml -j 14 --record`` (run A full), with
the pending rows of section 6 in force::

   SIGNOFF OPEN dogf (not signed off): 27 passed; open: rtl, antenna, slack; not applicable: frozen, levels, faults, record

runs/signoff.csv holds its figures.

7. Open
=======

- Run A is not signed off: setup, meas_ready's budget, one antenna net, the
  rtl group, core_clk insertion and the manufacturability misses above,
  each a row of signoff/pending (SIGNOFF OPEN in run A full).
- The cell count after synthesis, 37,793, lies 5% above the planned
  36,000, and the starting utilization, 0.4541, 0.0009 below the floorplan
  check's bound.
- The mirror case settles at 9 and -9 for a measured 10, since
  rnd((30 + 45) / 8) = 9; one LSB short, as the 6-bit state allows.
- The -3 cell of decay_zero never shows at the port (negative values
  already decayed before), so the symmetry of L and -L is tested only in
  the model.
