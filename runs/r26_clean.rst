..
   =========================================================================
   r26_clean.rst : main's whole flow from a clean checkout at 6c7ec60
   =========================================================================

####################################################################
Run r26: Main's Whole Flow from a Clean Checkout
####################################################################

1. Run
======

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` was started on a fresh
clone of commit 6c7ec60 with an empty ``build/`` folder on 2026-12-27 at
06:43 UTC. It built every stage from synthesis to GDS and the hand-off
views, ran the whole ``signoff`` run and then the project's own checks,
and ended at 10:31 UTC after 13,722 s (3 h 49 min) with ``SIGN-OFF
FAILED: signoff check-manufacturing clock-report``. The machine ran
nothing else of size meanwhile (two single-session probes of section 5,
at 1 thread each). Stage times, from the stage logs:

==============  ==========  ==========================================
Stage           Time (s)    Result
==============  ==========  ==========================================
synthesis       65          37,808 cells
floorplan       6
pdn             15
global_place    2,068       -2.809 ns
stitch          4
place           502         -2.663 ns
clock           422         -0.045 ns
global_route    766         -0.833 ns, -0.639 ns after repair
route_clock     1,144       59 markers, 18 trunk nets left in them
route           1,948       49 markers, 122 antenna nets
eco             2,964       rounds 1 to 5 (section 2)
npc             512         13 and2_0 made and2_1, then one round
final           103         +0.089 ns, hold +0.081 ns
gds             12
==============  ==========  ==========================================

The slacks are the flow's own setup figures at the slow corner. Up to the
global route stage's repair they equal run r25 B's (12 threads, 4e7c1da,
whose stages to the route have the same content), and from there the two
runs part: the global route stage left 534,832 guides of signal nets here
and 534,834 in B, and the route stage 122 antenna nets against B's 123.
The Makefile's default thread count is now 10, so that ``make signoff``
repeats this run.

2. ECO and npc Stages
=====================

The ECO's rounds (setup at the slow corner and hold at the fast corner on
each round's own extraction after its route; antenna nets and slew pins
that the round's route left):

=======  ===========  ==========  ========  ==========
Round    Setup (ns)   Hold (ns)   Antenna   Slew pins
=======  ===========  ==========  ========  ==========
start    -0.189       +0.043      122       330
1        +0.012       +0.076      133       8
2        +0.084       +0.082      12        2
3        +0.084       +0.081      1         0
4        +0.089       +0.081      1         0
5        +0.089       +0.081      0         0
=======  ===========  ==========  ========  ==========

Round 5 left no antenna net, slew or capacitance pin, and the stage ended
there. Round 0's insertion step made seven balancing pads faster
(estimated latest register clock from 3.044 to 3.004 ns) and stopped at
u_moment.u_queue.g_slot[0].g_entry[1].value[31], above which no pad with a
faster master was left; the launch step changed no pad. Round 1 moved
meas_ready's branch from clkdlybuf4s50_1 to clkdlybuf4s25_1. The npc stage
made 13 and2_0 cells with a neighbour at their npc tab and2_1 cells, and
its round routed clean at +0.089 ns.

3. Sign-off
===========

**Verdict: SIGNOFF FAIL** (``SIGNOFF FAIL dogf (not signed off): 29 passed;
failed: rebuilt; not applicable: frozen, levels, faults, record``).

The one failing group is ``rebuilt``: the clone's views/ held run r25 B3's
Liberty models, and the three models this run built differ from them in
470 to 624 entries by more than 1% (the clock-to-output of core_clk at ff,
for example, 0.826 ns against 0.837 ns). The LEF item passes. views/ now
holds this run's models (``make release-views`` in the clone after the
run), and runs/signoff.csv its figures. Every other group passes:

=========================  ==============================================
Figure                     Run r26 clean
=========================  ==============================================
Setup at ss_100C_1v60      +0.089 ns
Hold at ff_n40C_1v95       +0.081 ns
meas_ready budget at ss    +0.320 ns
Port skew, core_clk, ss    0.279 ns (meas_ready's register at 2.436 ns)
Clock pin slew             120.4 ps
Power                      141.27 mW
IR drop                    1.06 mV
DRC, LVS, routing          clean
Antenna                    none
=========================  ==============================================

The ``rtl`` group passes with the note that 3 of 24,212 compare points
(the multiplier's step counters) rest on 20,000 random cycles.

4. The Project's Checks
=======================

The Liberty, LEF, scan (8 chains, 7,819 flops, lengths 977 and 978) and
reset (693 core cycles) checks pass, and each of their bad inputs is
caught. Two fail:

.. code-block:: text

   FAIL  clock.trunk        43319 shapes, 393 outside met3-met4 (827.05 um of wire), 19236 pin stack shapes
   PASS  padding.cells      9509 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    325 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks
   MANUFACTURING CHECK FAIL

   FAIL  core_clk.insertion   3.007 ns at u_resolve.cluster_map\[205\]$_DFFE_PN0P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.449 ns, earliest 2.558 ns at u_ingest.meas_ready$_DFF_PN0_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.506 ns at u_objout.u_fifo.u_write_pointer.stage\[11\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.097 ns, earliest 1.409 ns at u_objout.obj_data\[33\]$_DFF_PN0_/CLK (limit 0.6 ns)
   CLOCK REPORT FAIL

The insertion misses its 3.0 ns target by 7 ps: the ECO's estimate after
its seven faster pads was 3.004 ns, and no pad above the latest registers
had a faster master left. Run r25 B3, on B's route, reached 2.993 ns.

5. Where the Trunk Wire below met3 Lies
=======================================

Two probes applied the manufacturability check's trunk rule (a trunk net
is a clock net that drives a clock buffer, inverter or gate, and a shape
on met1 or met2 more than 1 um from the net's pins counts) net by net, on
run r25 B3's final database and on this run's route and final databases.
They were single OpenROAD sessions; they changed nothing.

- Of 1,991 trunk nets, 37 carry B3's 427 shapes (911.72 um) and 36 carry
  this run's 393 (827.04 um): the spine drivers (3 nets, 153.33 um here),
  the rib drivers (17 nets, 443.09 um) and their clkinv_4 inputs (5 nets,
  108.55 um), seven balancing pads, two taps, the obj_clk root and one
  port branch. 214 of this run's shapes lie in the spine, between x =
  1,100 and 1,220 um.
- After the route stage, before the ECO, 16 nets already held 466.87 um
  in 178 shapes. They are 16 of the 18 trunk nets that the route_clock
  stage left in its 59 markers (31 shorts, 24 metal spacing and 4 cut
  shorts; 53 of them on met3 in the spine between y = 1,828 and 1,849 um,
  where the spine drivers and the rib drivers stand together). The route_clock stage
  leaves those nets ROUTED rather than FIXED, and the route stage routes
  them again with every layer open; the route_clock stage's own wire is
  all on met3 and met4.
- The other 360 um are on nets that the ECO's rounds route again, among
  them the seven pads that the insertion step changed.

So the spine's crowded drivers and the route_clock stage's markers there
give more than half of the figure. This was read, not tried: no run has
spread those drivers or routed the marker nets on the clock layers alone.

6. Sign-off Again with Its Own Views (Run S)
============================================

Once views/ held this run's models (commit 80145df), the clone was brought
to 9dc2f82 and ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran
again on the same build folder; no stage was built again, since the
stages' content stamps were unchanged. It ran from 11:04 to 11:58 UTC
and gave **SIGNOFF PASS** (``SIGNOFF PASS dogf: 30 passed; not
applicable: frozen, levels, faults, record``), with ``rebuilt`` passing
its 4 items and the figures of section 3 unchanged (runs/signoff.csv did
not change). The project's checks gave the results of section 4 again:
Liberty, LEF, scan and reset pass, the manufacturability check and the
clock report fail (``SIGN-OFF FAILED: check-manufacturing clock-report``).

This is the sign-off of the layout that main's flow builds from a clean
checkout at 10 threads, but not a whole clean-checkout run: the block is
signed off only when one such run gives SIGNOFF PASS and the project's
checks pass.
