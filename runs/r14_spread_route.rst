   =========================================================================
   r14_spread_route.rst : the spread placement routed and signed off
   =========================================================================

###########################################################
Run r14: Spread Placement to Route and Sign-off, at 7a21483
###########################################################

1. Run
======

The flow of commit 7a21483 (target density 0.30 with the placer's
routability mode, output port registers moved beside their port buffers;
runs/r13_placement_density.rst) was run in a worktree of that commit on
12 threads through ``make route``, and then ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. The build folder was seeded with trial C's
floorplan, grid and global placement databases (built by the same
scripts, so their content stamps held and those stages were not run
again); the place stage and everything after it ran in this run. The
ECO stage was not part of the chain at 7a21483, so the final stage read
the route stage's database.

==============  ==========  ===========================
Stage           Time (s)    Release run (8a1704a)
==============  ==========  ===========================
global_place    1,523 (C)   1,002
place           381         347
clock           465         184
global_route    660         726
route_clock     576         323
route           1,424       7,732
final           88          82
==============  ==========  ===========================

The place stage printed::

   PLACE port register u_ingest.meas_ready$_DFF_PN0_ of meas_ready moved 410 um to its buffer, with 2 buffers

2. Detailed Route
=================

The router's markers per iteration fell from 34,941 after iteration 0 to
1,551 after iteration 3, 105 after iteration 6 and 42 after the last; the
release run's route left 1,200 after 16 iterations in 2 h 9 min. Every one
of the 42 markers lies on met1 between a clock trunk net, fixed by the
route_clock stage, and a signal net (Metal Spacing 22, Short 20); sources
named in ``reports/route_drc.rpt``: 25 tap nets, 11 rib nets and 5 pad
nets of the trunk. The route_clock stage fixed 1,836 of 1,846 trunk nets
and left 10 in its own markers. 152 nets broke the antenna rule after the
route (114 in the release run).

3. Sign-off
===========

::

   SIGNOFF FAIL dogf (not signed off): 21 passed; failed: clocks, rebuilt; open:
   routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen,
   levels, faults, record

``lock`` was not applicable because the worktree has no locked limits
beside it; ``rebuilt`` failed because ``views/`` holds release 1.0's
models. The other checks against the release run:

============================  ======================  =====================
Figure                        Release (8a1704a)       r14 (7a21483)
============================  ======================  =====================
Routing check                 1,140                   37 (met1 spacing 21,
                                                      met1 shorts 16)
Deck violations (DRC)         397                     25 (m1.2 22, m1.1 2,
                                                      npc.2 1)
LVS shorts                    120                     14, each a trunk net
                                                      and a signal net
Antenna nets                  114                     152
Setup, core, ss               -0.194 ns (29 ep.)      -0.463 ns (91 ep.,
                                                      14.92 ns in all),
                                                      labeler node_label to
                                                      pair_label
meas_ready, ss                -0.263 ns               -0.324 ns
Hold                          +0.030 ns               +0.049 ns
Slew over 0.75 ns, ss         476 pins, worst 3.94    282 pins, worst 0.90
Capacitance, ss               11 pins                 0 pins
Clock pin slew, tt            141.9 ps                183.29 ps at 8 pins
                                                      (obj_valid's leaf)
Cell area                     599,414 um2             658,230 um2
Wire length                   3.65 m                  4.41 m
Power, tt                     134.2 mW                139.15 mW
============================  ======================  =====================

The project's own checks: Liberty (three corners), LEF, scan shift
(8 chains of 952), reset (693 cycles) and the clock report pass
(core_clk insertion 2.947 ns against 3.0 ns, skew 0.454 ns; obj_clk
1.574 ns, 0.148 ns). The manufacturability check fails: 194.92 um of trunk
wire in 61 shapes off met3 and met4, and 324 signal wire shapes in reserved
tracks; padding holds on all 9,342 padded cells; 259 of 629 reserved tracks
are free from edge to edge.

4. Diagnosis
============

* Routing, DRC and LVS: all that is left stands where a signal net's pin
  access meets a fixed trunk net's pin access on met1. The router may not
  touch the fixed wire, so these markers can only be cleared by releasing
  those trunk nets; the ECO stage now does that (run r15).
* Setup: the labeler paths lost 0.27 ns against the release run, from the
  longer wires of the spread placement (wire length +21%). meas_ready: the
  register now stands at the pin, but the two buffers that the global
  placer's repair put between it and the port buffer moved with it and
  only add delay; the ECO stage now removes such buffers on a failing
  port.
* Clock pin slew: the obj_valid register, moved to its port on the east
  edge, hangs on a leaf buffer 525 um away whose eight clock pins all reach
  183 ps at tt. The ECO stage now gives such a register a clock buffer of
  its own.
* Antennas: the longer wires raise the count; the ECO stage's diode rounds
  repair them on the detailed routes.

.. image:: r14_final.png
   :width: 50%
