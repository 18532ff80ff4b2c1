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
A          3155e85    12       the same, running at landing (section 5)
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
stages so far are given in the table below (ss, propagated clocks after the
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

The ECO was running when this work was landed (the README gives the stage
reached), so no final database, hand-off view or sign-off of the new RTL
exists. The
build folder is kept outside the repository, and ``make release-views``
followed by ``make signoff SIGNOFF_ARGS=--record`` in a checkout of 3155e85
or later resumes from the last finished stage.

6. Open
=======

- The layout and sign-off of the new RTL (run A). Until then, views/,
  runs/signoff.csv and the layout figures in the README are of 307b149's
  RTL.
- The cell count after synthesis, 37,793, lies 5% above the planned
  36,000, and the starting utilization, 0.4541, 0.0009 below the floorplan
  check's bound.
- The mirror case settles at 9 and -9 for a measured 10, since
  rnd((30 + 45) / 8) = 9; one LSB short, as the 6-bit state allows.
- The -3 cell of decay_zero never shows at the port (negative values
  already decayed before), so the symmetry of L and -L is tested only in
  the model.
