   =========================================================================
   r13_placement_density.rst : placement density trials, judged at global route
   =========================================================================

###############################################################
Run r13 Trials: Placement Density and Routability Mode
###############################################################

1. Cause
========

The release run at 8a1704a (runs/release-1.0.rst) left 1,140 markers in
the routing check, 668 of them in one box of the spine (x 1200 to 1400,
y 1000 to 1400 um). Queries on its databases, read for this record:

* The global placer printed ``Minimum Feasible Density 0.1200 (cell_area /
  free_area)``: the cells need 12% of the free core. The target density
  of 0.60 let the timing-driven placer pack the labeler at five times that.
* In the release run's routed database, 229 placement-stage buffers and
  the labeler's comparison and selection logic (xnor2, xor2, a222oi,
  a22oi) stand in a 140 x 100 um box of the hot spot. Traced back through
  the buffers, their roots are the labeler's ``node_label`` registers and
  the logic of their wide fan-outs.
* Marker counts per 100 um box of the release route (the database's
  markers): 985 at (1300, 1200), 381 at (1100, 1800), 331 at (1300, 1100),
  303 at (1100, 1500); the spine runs from x = 753 to 1560 um.
* The worst slew and capacitance of the release (net20646, 3.94 ns, a
  placement buffer driving 500 fF) is a detour: its routed wire in
  ``final.def`` reaches from x = 882 to 1388 um and from y = 1348 to
  2058 um. The global-route estimate already gave it 3.70 ns.

2. Trials
=========

Four placements were run side by side from the release run's floorplan and
grid (the same content as the landed scripts make), each through scan
stitching, the place, clock and global route stages, in build folders of
their own. Threads: 5 each (D: 4). The trials used the place stage's first
version of the output port register move, which did not follow buffers,
so meas_ready was not moved in them.

=====  =======  ============  =============  ===========  ==========  ===============
Trial  Density  Routability   Global place   Clock stage  GRT before  GRT after repair
                mode          WNS (ns)       WNS (ns)     repair      and diodes
=====  =======  ============  =============  ===========  ==========  ===============
rel.   0.60     off           -0.664         -0.237       -1.250      -0.655 / -9.8
A      0.40     on            -3.794         -3.413       -3.484      -3.446 / -130.0
B      0.40     off           -1.983         -3.731       -3.857      -3.898 / -72.1
C      0.30     on            -3.259         -0.339       -0.770      -0.495 / -36.0
D      0.50     off           -0.737         -0.371       -1.073      -0.536 / -4.7
=====  =======  ============  =============  ===========  ==========  ===============

The last column gives WNS / TNS in ns at ss with global-route parasitics.
Global-place figures are the placer's own estimate with its virtual repair.
The worst path of A and B is one scan path, from the lockup latch
``scan_lockup_7_0`` (core_clk, falling edge) to an obj_clk register's scan
data pin, timed by the flow's functional constraints with the scan enable
released; in B the next worst are the labeler's ``pair_label`` endpoints at
-0.88 ns, in A at -1.15 ns. In C and D every failing path is a labeler
path (C: ``node_label[10]`` to ``pair_label``).

Cell density per 50 um bin in the global route database (cells other than
fill, decap and taps, counted by their centre):

=====  ===========  ===============  ===============
Trial  Max density  Bins over 0.50   Bins over 0.70
=====  ===========  ===============  ===============
rel.   0.96         289              102
A      0.81         103              11
B      0.83         165              13
C      0.72         49               2
D      0.90         269              47
=====  ===========  ===============  ===============

Global routing ended without overflow in every trial (``ROUTE overflow
macro_pin_tiles 0 congested_tiles 0``). Slew violations in the repaired
global-route report: release 393 pins (worst 3.70 ns), B 250 (worst
1.07 ns), C 233.

A global route with stricter layer adjustments (0.55, 0.45, 0.20 and 0.10)
was tried as a congestion probe on the clock databases; only A's finished
(404 congested tiles, most of them over the moment table's pins), and the
probes of the release and B were stopped after 25 minutes, so the probe
gives no comparison.

3. Outcome
==========

Trial C (target density 0.30 with the routability mode) has the fewest
dense bins and the best setup at global route, and it is the landed
setting (commit 7a21483). Its labeler paths are the worst at -0.495 ns,
which the detailed route and the closing repair are to recover. D has the
smallest TNS but five times C's dense bins, close to the release run's.
Whether C's spread placement routes without markers is decided by its
detailed route: runs/r14_spread_route.rst.
