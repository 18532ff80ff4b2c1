   =========================================================================
   r16_trunk_npc.rst : the ECO in sessions of their own, on run r14's route
   =========================================================================

##################################################################
Run r16: ECO Rounds in Their Own Sessions, Trunk Whole, npc.2 Gone
##################################################################

1. Runs
=======

Each trial ran ``make eco`` on a copy of run r14's build folder (its
route database and marker report, runs/r14_spread_route.rst) in a worktree
of the named commit; the stages before the ECO were not run again (their
content stamps held).

=====  =======  =======  ====================================================
Trial  Commit   Threads  Change in the ECO stage
=====  =======  =======  ====================================================
J      aa33202  8        every round's detailed route in a session of its
                         own; trunk diodes kept; decap_12 beside an and2_0
                         split; slew margin 20%
K      b684678  7        J, and each round extracted in a session of its
                         own and repaired (antennas, slew, capacitance,
                         setup, hold) on those parasitics, up to four
                         rounds; useful skew at failing registers; the far
                         register's clock buffer fed from its leaf
                         buffer's input net
L      c23d5ab  7        K, and trunk nets rerouted by a round routed
                         globally again on the clock layers alone
=====  =======  =======  ====================================================

J and K were then each taken through ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in their worktrees (sections 4 and 6); L only
through its ECO (section 6).

2. Diagnosis of Run r15's Open Trunk Nets
=========================================

Run r15 H ended with 25 trunk nets without wires (runs/r15_eco.rst). Read
on H's ECO database: each of the 25 had its global route guides and no wire
(clkbuf_rib_36_net: 60 guides, no wire, its diodes from the route stage).
H's ECO log shows ``DRT-0150 Reading design`` once, in round 1, and not in
rounds 2 and 3: within one session the detailed router keeps the design it
read at its first call and updates it from the database's changes, and the
wires that the diode repair took away were not among them.

A fresh session on H's ECO database (``detailed_route`` with the ECO's
settings, 8 threads, 4 min 42 s) routed all 25 nets: ``trunk nets without
wire before: 25``, ``after: 0``. So each detailed route now has a session
of its own, the trunk keeps its diodes (H's taking them out again is gone),
and a route session fails if any net with two pins or more is left without
a wire.

3. npc.2 at the and2_0
======================

The one deck violation of runs r14 and r15 (npc.2, edge pair at x 1454.52
and 1454.68 um, y 1429.245 to 1429.375 um) lies at the left edge of and2_0
``_37658_``, where the filler decap_12 ``FILLER_521_3128`` abuts it. The
kit's GDS read with KLayout: the and2_0's npc polygon steps back from
x = 0 to x = 0.16 um above y = 1.345 um (y 0.975 to 1.345 um at the edge),
and the decap_12's npc (y 0.925 to 1.475 um) reaches its right edge, so the
two close into a notch 0.16 um wide against the deck's 0.27 um. Every cell
of the library was put beside each decap (3, 4, 6, 8, 12) on either side in
both row orientations and its npc checked for space and notch under
0.27 um: only and2_0 with a decap_12 on its left fails. The ECO now
replaces such a decap_12 by a decap_8 and a decap_4 after each filler
placement (one in the design, in every round).

4. Trial J
==========

::

   ECO clock buffers beside far registers: 1 {u_objout.obj_valid$_DFFE_PN0P_/CLK (525 um, fed from clknet_2_3__leaf_obj_clk_regs)}
   ECO cells new or resized: 693
   ECO nets rerouted: 2053
   ECO round 1 antenna_nets 166      (detailed route 480 s)
   ECO round 1 nets without wire: 0
   ECO round 2 antenna_nets 3        (detailed route 317 s)
   ECO round 3 antenna_nets 0        (detailed route 274 s)
   eco: 1727 s, extraction 37 s
   TIMING final setup_wns_ns -0.335 setup_tns_ns -6.323 hold_wns_ns 0.077
   DRV final slew_pins 24 capacitance_pins 0 fanout_pins 6

Sign-off (runs/signoff.csv was written by this run in J's worktree; the
committed runs/signoff.csv is L's, section 6)::

   SIGNOFF FAIL dogf (not signed off): 20 passed; failed: routing, antenna,
   drc, lvs, parasitics; open: slack, clocks, electrical, rebuilt

Routing, antenna, drc, lvs and parasitics failed only because their
pending rows (written for H) named no failure: each of these checks found
nothing else. The project's checks on J: clock report PASS (core_clk
2.925 ns and 0.456 ns, obj_clk 1.892 ns and 0.460 ns), Liberty at three
corners and LEF pass; the manufacturability check fails (trunk wire below
met3, below).

===========================  ======================  ======================
Figure                       r15 H                   r16 J
===========================  ======================  ======================
Routing check                25 trunk nets open      clean
DRC                          1 (npc.2)               0
LVS                          25 opens                clean
Antenna nets                 1                       0
Parasitics                   25 nets without         complete
Setup, ss                    -0.308 ns (78 ep.)      -0.335 ns (67 ep.,
                                                     6.32 ns in all)
Hold, ff                     -0.025 ns (2 ep.)       meets (+0.077 ns)
Slew over 0.75 ns, ss        33 pins                 24 pins (0.864 ns at
                                                     a clock gate's SCE
                                                     net with diodes)
Clock pin slew, tt           180.31 ps               178.26 ps (the same
                                                     obj_clk leaf)
core_clk skew                0.685 ns                0.456 ns
Trunk wire below met3        25 nets without wire    2,023.29 um in 994
                                                     shapes
Cell area, power             661,479 um2, 138.2 mW   664,141 um2, 139.2 mW
===========================  ======================  ======================

* The trunk nets that got diodes were routed again by the rounds' routers,
  but under guides of the whole signal range: 2,023 um of their wire lies
  on met1 and met2 (r14's route stage, whose trunk was routed on narrowed
  layers: 195 um). Trial L routes such nets globally again on the clock
  layers alone.
* J's far-register clock buffer still hung on the leaf net, whose seven
  other clock pins keep 178 ps of slew; K and L feed it from the leaf
  buffer's input net.
* The 24 slew pins are on nets that got diodes or were rerouted after the
  ECO's one repair on estimated parasitics; K and L repair again in every
  round on that round's extraction.

5. Trial K
==========

K's useful-skew step gave 23 pair_label registers a clkbuf_1 of their own
(for example ``pair_label[0][20] -0.457>-0.337``, estimated); the larger
delay cells would have put those clocks past 2.85 ns, the bound kept under
the 3.0 ns insertion target, and the worst register
(``pair_label[1][68]``, clock at 2.893 ns) got none. The setup repair then
ended at -0.246 ns estimated (H: -0.197 ns). Each round's repair read its
round's extraction::

   TIMING round1 setup_wns_ns -0.369 setup_tns_ns -6.571 hold_wns_ns 0.080
   DRV round1 slew_pins 21 capacitance_pins 0 fanout_pins 3
   TIMING round2 setup_wns_ns -0.355 setup_tns_ns -7.960 hold_wns_ns 0.077
   DRV round2 slew_pins 34 capacitance_pins 0 fanout_pins 5
   TIMING round3 setup_wns_ns -0.392 setup_tns_ns -9.701 hold_wns_ns 0.080
   DRV round3 slew_pins 7 capacitance_pins 0 fanout_pins 5
   TIMING round4 setup_wns_ns -0.323 setup_tns_ns -8.034 hold_wns_ns 0.080
   DRV round4 slew_pins 7 capacitance_pins 0 fanout_pins 5
   ECO round 4 antenna_nets 0
   eco: 2723 s, extraction 43 s

* The rounds brought slew from 24 pins (J) to 7, and each round's setup
  repair, read on the next round's extraction, gained nothing: the
  labeler's paths to pair_label stay between -0.32 and -0.39 ns.
* The diode repair inserted 636 diodes in round 1 (the global router's
  check, with its 30% ratio margin, found 318 nets where the detailed
  checker counted 169), and every net that gets one is routed again.
* Trunk wire below met3 on K's ECO database: 1,912.66 um on met1 and met2
  summed per net (39 trunk nets over 20 um, clkbuf_rib_57_net the most
  with 97 um), against 292.93 um on run r14's route database read the same
  way; the project's check counts 2,188.63 um in 1,038 shapes.

6. Trial L, and K's Sign-off
============================

L (c23d5ab, 7 threads, 2,631 s) gave every round's timing, slew and
antenna count equal to K's (round 4: setup -0.323 ns, 8.034 ns in all,
hold +0.080 ns, 7 slew pins, 0 antenna nets), and its round-2 database the
same trunk wire on met1 and met2 as K's (1,941.60 um summed per net): the
second global route of the rerouted trunk nets on the clock layers
(27 nets in round 1) changed no guide that the router used. It was taken
out again (a6c76d3), so the flow at the head is K's (b684678) and L had no
sign-off run.

K was taken through ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
its worktree (b684678); runs/signoff.csv is this run's::

   SIGNOFF FAIL dogf (not signed off): 20 passed; failed: routing, antenna,
   drc, lvs, parasitics, clocks; open: slack, electrical, rebuilt

Routing, antenna, drc, lvs, parasitics and clocks failed only because their
pending rows named no failure (each found nothing else). rebuilt failed on
release 1.0's views; with K's hand-off LEF and Liberty copied into views/
(committed with this record), ``signoff run --only rebuilt`` in K's
worktree passed all its items but the same stale-row one. The pending
list was then rewritten to the three open items below; it was not run
again with the new list.

===========================  ======================  ======================
Figure                       r16 J                   r16 K
===========================  ======================  ======================
Routing, DRC, LVS, antenna,  clean                   clean
parasitics
Setup, ss                    -0.335 ns (67 ep.)      -0.323 ns (76 ep.,
                                                     8.03 ns in all)
Hold                         +0.077 ns               +0.080 ns
Slew over 0.75 ns, ss        24 pins                 7 pins, all SRAM din
                                                     (worst 0.853 ns at
                                                     u_bank2 din0[8])
Clock pin slew, tt           178.26 ps               meets
core_clk insertion, skew     2.925 ns, 0.456 ns      2.936 ns, 0.467 ns
obj_clk insertion, skew      1.892 ns, 0.460 ns      1.577 ns, 0.133 ns
Trunk wire below met3        2,023.29 um             2,188.63 um (1,038
                                                     shapes)
Cell area, power             664,141 um2, 139.2 mW   665,172 um2, 139.2 mW
===========================  ======================  ======================

Project checks on K: Liberty (three corners), LEF, scan shift (8 x 952),
reset (693 core cycles) and the clock report pass; the manufacturability
check fails on the trunk wire below met3 and on 325 signal wire shapes in
reserved tracks that cross an SRAM (padding held on all 9,342 cells).

7. Open, With the Attempts Behind Each
======================================

* Setup, -0.323 ns at ss on labeler paths to pair_label. Three attempts:
  the spread placement with the ECO's repair on the route's extraction
  (r15 H, -0.308 ns); the ECO with a repair margin against the diodes
  (r16 J, -0.335 ns); repairs on every round's own extraction with useful
  skew at the failing registers (r16 K, -0.323 ns; the skew is bounded by
  the 3.0 ns insertion target, since the capture clocks already arrive
  late). The cause is in the placement: a labeler decision reaches the 192
  pair_label registers through placement buffers about 600 um away, and the
  registers' data logic stands with them. The next step is the placement
  itself (the labeler's pair registers by the labeler logic), which reruns
  every stage.
* Slew on seven SRAM data pins, each driven by a wire buffer about 400 um
  from the pin that the repair did not move nearer.
* Trunk wire below met3: the ECO's rounds give trunk nets diodes and route
  them again under signal-range guides; narrowing the layers for their
  incremental global route (L) changed nothing. The next step is to keep
  the trunk's wires through the diode repair, or to repair the trunk's
  antennas with the ECO's ratio margin in the route_clock stage.

.. image:: r16_final.png
   :width: 50%
