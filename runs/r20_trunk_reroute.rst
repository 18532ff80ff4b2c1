   =========================================================================
   r20_trunk_reroute.rst : the ECO's trunk nets on the clock layers
   =========================================================================

####################################################################
Run r20: The ECO Routes Its Trunk Nets on the Clock Layers
####################################################################

1. Runs
=======

=======  =========  =======  ==================================================
Run      Commit     Threads  What ran
=======  =========  =======  ==================================================
F        3ba2452    8        run r19 D's build folder up to the route stage
                             (b80b1fc's flow), copied; then ``make
                             release-views`` and ``make signoff
                             SIGNOFF_ARGS=--record`` in a worktree, which ran
                             the ECO, final, GDS, hand-off and sign-off stages
F2       07640a1    8        the same start as F, with the ECO's slew buffers
                             (section 4); stopped by hand in its first round,
                             when F's sign-off showed the faults of section 6
F3       e82e4ba    10       the same start as F, with the ECO of main at
                             385f109 (sections 4 and 6); ``make gds``, then
                             ``signoff run --only
                             antenna,electrical,slack,clocks``
G        9264069    8        run r19 D's clock database, then ``make route``:
                             the global route stage with the trunk diodes held
                             (section 5), route_clock and route
=======  =========  =======  ==================================================

3ba2452, 07640a1 and e82e4ba are d6de32a (the r19 record's head) with the
ECO of main picked onto it (4ee4ab9; 3405a76; the ECO files of 385f109),
so that the build folder's stages before the ECO, unchanged there, were not
run again. Main's route_clock.tcl differs from theirs only in that the
nets held apart now come from held_nets.tcl, which the ECO shares (a trial
of main's route_clock.tcl on G's global route database is in section 5).
Runs F, F2 and F3 each ran in their own worktree and build folder; G ran
beside them at a lower priority (``nice 10``).

2. The ECO's Trunk Nets on the Clock Layers
===========================================

Cause, from run r19 D (runs/r19_trunk_diodes.rst section 5): a trunk net
that the ECO changes is routed again with the incremental global route,
which gives it the signal layers. The gate copy nets that take the
change's useful-skew buffers (and so become trunk nets, without the
clock_2cut rule), the trunk net of the far register's clock buffer, and
the rib nets that take the ECO's diodes all came out of it with long guides
on met1 and met2.

Trials on D's first round database (eco.round1.odb), counting guides below
met3 longer than one global route cell on its seven trunk nets without
wires:

=========================================  ======================
Global route of the seven nets             Long guides below met3
=========================================  ======================
as the ECO left them (incremental route)   22 (379.5 um)
incremental route again, layer range       unchanged (no new
narrowed to met3-met4                      route)
routed alone on met3-met4, every other     0
net held apart (route_clock's way)
=========================================  ======================

Fix (4ee4ab9, eco.tcl ``route_trunk_nets_alone``): once each incremental
route has ended (round 0 and every repair round), the trunk nets among the
nets it routed, by the manufacturability check's own rule (from the clock
ports through buffers, inverters and clock gates; a net with a load that is
no clock pin is a trunk net), get the clock_2cut rule and a global route of
their own on met3 and met4, with every other net's pins and guides held
aside and restored after, as route_clock does. It takes about 30 s.

Run F, from its logs::

   ECO round 0 nets rerouted: 2389, trunk nets among them routed on the clock layers: 7
      u_labeler.loop_clk u_labeler.loop_clk_copy_1 u_labeler.loop_clk_copy_3
      u_labeler.loop_clk_copy_5 u_labeler.loop_clk_copy_49
      u_labeler.loop_clk_copy_103 clknet_0_obj_clk_regs
   ECO round 1 nets rerouted: 808, trunk nets among them routed on the clock layers: 5
      clkbuf_rib_24_net clkbuf_rib_38_net clkbuf_rib_44_net clkbuf_rib_113_net
      clknet_0_obj_clk_regs
   ECO round 2 nets rerouted: 364, trunk nets among them routed on the clock layers: 0
   ECO round 3 nets rerouted: 264, trunk nets among them routed on the clock layers: 0
   ECO round 4 nets rerouted: 8, trunk nets among them routed on the clock layers: 0

Trunk wire below met3 on the routed databases, read by a copy of the
project's manufacturability check that prints each net's sum (the check's
own total is the same figure):

=======================  =============  =============  ==================
Routed database          Run D or D2    Run F          Nets in F
=======================  =============  =============  ==================
round 1                  637.35 um      294.11 um      gate copy nets
                                                       127.5, obj_clk
                                                       root net 59.6,
                                                       spine and rib
                                                       107.0
round 2                  (not read)     490.51 um      rib 113, 44, 38,
                                                       24: 194.4; a tap
                                                       net 3.7
round 3                  1,572.29 um    (not read)
final (the project's     none           490.51 um,
check in make signoff)                  277 shapes
=======================  =============  =============  ==================

Per net: clknet_0_obj_clk_regs fell from 338.98 um to 59.63 um, the six
gate copy nets from 227.36 um to 127.5 um, and the two rib nets whose
leftover antenna breaks took ECO diodes from 635.99 and 245.52 um (D2,
clkbuf_rib_113_net and clkbuf_rib_44_net) to 88.89 and 43.31 um. What is
left is the detailed router's own: it joins met3 to a pin through met1 or
met2 runs of a few microns, and on clknet_0_obj_clk_regs it ran a 350 um
met1 path in D whose guides were on met3 already; the router has no layer
range per net.

3. The Pin Without Access Point (DRT-1231)
==========================================

In run r19 D2 the route of every round from round 2 on stopped on the same
pin, u_resolve.cluster_map[198]'s RESET_B, and a new session with that
cell's wires taken away routed clean each time, at about 17 minutes a stop.
Why the pin loses its access point was not found. Fix (4ee4ab9): the stage
lists the cells of its stops (eco.round.access_stops), and each later route
session takes away their wires first. Run F::

   ECO route stopped at pin u_resolve.cluster_map\[198\]$_DFFE_PN0P_/RESET_B (DRT-1231): wires of 6 nets destroyed
                                                                 (round 2, first session, 379 s)
   ECO round 3 wires taken away at earlier access stops: 6       (routed clean, 744 s)
   ECO round 4 wires taken away at earlier access stops: 6       (routed clean, 682 s)
   ECO round 5 wires taken away at earlier access stops: 6       (routed clean, 662 s)

One stop in F's ECO against one a round in D2. F's ECO took 6,474 s on 8
threads.

4. Slew Left by the Rounds
==========================

Run F, from the repair sessions::

   TIMING round1 setup_wns_ns -0.426 setup_tns_ns -17.389 hold_wns_ns 0.079
   ECO round 1 antenna_nets 152 slew_pins 23 capacitance_pins 1
   TIMING round2 setup_wns_ns -0.419 setup_tns_ns -17.282 hold_wns_ns 0.077
   ECO round 2 antenna_nets 10 slew_pins 12 capacitance_pins 1
   TIMING round3 setup_wns_ns -0.406 setup_tns_ns -18.442 hold_wns_ns 0.081
   ECO round 3 antenna_nets 2 slew_pins 14 capacitance_pins 1
   TIMING round4 setup_wns_ns -0.401 setup_tns_ns -21.224 hold_wns_ns 0.081
   ECO round 4 antenna_nets 3 slew_pins 15 capacitance_pins 1
   TIMING round5 setup_wns_ns -0.400 setup_tns_ns -21.084 hold_wns_ns 0.081
   ECO round 5 antenna_nets 1 slew_pins 15 capacitance_pins 1

(run r18 B: -0.377, -0.315, -0.318, -0.323 and -0.323 ns, slew pins 17, 2,
2, 0, 0, antenna nets 165, 8, 2, 1, 0.) Round 3's repair session listed
the pins that it could not size away::

   ECO routed slew pins left: 12 {fanout35048/A 0.872 (wire33022 sky130_fd_sc_hd__buf_16)}
      {_33909_/Y 0.811 (_33909_ sky130_fd_sc_hd__a222oi_1)} {_35080_/Y 0.795 (... a222oi_1)}
      {_36726_/Y 0.770 (... a222oi_1)} {_36804_/Y 0.756 (... a222oi_1)} {_34446_/Y 0.752 (... a222oi_1)}
      and their loads

The kit has no a222oi larger than _1, and buf_16 is the largest buffer; the
repair_design that follows sees these nets on placement estimates, which
lie under the routed slew, and leaves them. Fix (3405a76, eco.tcl
``buffer_slew_nets``): such a pin gets a buf_6, at the driver taking every
load when the driver's output is over, else at the centre of the loads that
are over. On F's round 3 database (trial, no route) it built six buffers
for those twelve pins. Run F2 ran the ECO with it and was stopped in its
first round; run F3 carries it (section 6).

5. Trunk Diodes Held at the Global Route Stage (run G)
======================================================

Cause, from run r19 D: the global route stage's legalisations moved 39 of
the clock stage's 896 diodes away from their cells, one of them at
clkbuf_rib_113's pad, whose rib net then broke the met3 antenna rule after
route_clock. Fix (97c97e8, 9264069, global_route.tcl): each diode that
abuts the input it guards, and that input's cell, are held FIRM from the
timing repair's legalisation through the antenna repair (which legalises
its own diodes: a first trial that held them for each detailed_placement
alone kept 866 of the 896 pairs) and placed again after. Run G::

   ROUTE trunk diodes abutting their cells: 896 of 896, set FIRM
   ROUTE trunk diodes abutting their cells: 896 of 896, set PLACED
   TIMING global_route_repaired setup_wns_ns -0.659 setup_tns_ns -68.866 hold_wns_ns 0.026
   ROUTE clock trunk guides below met3 longer than a gcell: 0
   ROUTE clock trunk antenna_nets 2

The two nets over the antenna rule after route_clock are clkbuf_rib_44_net
(as in D: its diode abuts the pad, but the router joins them only through
met4) and clkbuf_rib_60_net at clkbuf_tap_188/A (met3 side area), whose
diode abuts too; clkbuf_rib_113_net is no longer among them. So the hold
keeps every pair together, and what is left is the router's joining of a
diode above met3, which no placement step reaches. G's route stage left
24 markers (D: 29) and 137 nets over the antenna rule before its ECO (D:
136), in 4,297 s at a lower priority beside runs F and F3. G's ECO was not
run.

Main's route_clock.tcl, whose nets held apart now come from held_nets.tcl,
was run on G's global route database in a trial folder (4 threads); its
lines before the detailed route equal G's::

   ROUTE clock trunk nets 1846, other nets held with cell pins 52207
   ROUTE guides kept aside 502007
   ROUTE clock trunk guides below met3 longer than a gcell: 0

(G: ``other nets held 52207``, ``guides kept aside 502007``, and 0 long
guides below met3.) Its detailed route then ended as G's did: 25
violations left by the route_clock route, the same two trunk nets over the
antenna rule (clkbuf_rib_44_net, clkbuf_rib_60_net), 185,740 cell pins
connected again, 502,007 guides restored, and 1,843 trunk nets fixed with 3
left routed in markers.

6. Sign-off of Run F
====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in F's worktree (the
sign-off's groups, one line each; notes left out)::

   signoff 1.6d: dogf (block, sky130hd)
   N/A   lock         (no lock to compare with in the worktree's folder)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        16 of 16 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  crossings    7 of 7 items passed, 337 s
   FAIL  antenna      0 of 1 items passed, 642 s
           fail nets: 1 nets break an antenna rule: net23001 on met3 at u_bank4.u_macro/addr0[4] (ratio 459.20, at most 400.00); see build/signoff/dogf/antenna/antenna.rpt
   PASS  grid         7 of 7 items passed, 685 s
   PASS  placement    4 of 4 items passed, 770 s
   PASS  parasitics   3 of 3 items passed, 859 s
   FAIL  electrical   11 of 19 items passed, 872 s
           fail slew/func/ss_100C_1v60: 15 pins over; worst fanout35048/A 0.8724 ns (at most 0.75), ANTENNA_5558/DIODE 0.8724 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_moment_table.u_macro/dout1[4] 42.28 fF (at most 27.56)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_moment_table.u_macro/dout1[4] 41.11 fF (at most 27.56)
           fail capacitance/func/ff_n40C_1v95: 1 pins over; worst u_moment_table.u_macro/dout1[4] 37.54 fF (at most 27.56)
           fail slew/shift/ss_100C_1v60: 15 pins over; worst fanout35048/A 0.8724 ns (at most 0.75), ANTENNA_5558/DIODE 0.8724 ns (at most 0.75)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_moment_table.u_macro/dout1[4] 42.28 fF (at most 27.56)
           fail capacitance/shift/tt_025C_1v80: 1 pins over; worst u_moment_table.u_macro/dout1[4] 41.11 fF (at most 27.56)
           fail capacitance/shift/ff_n40C_1v95: 1 pins over; worst u_moment_table.u_macro/dout1[4] 37.54 fF (at most 27.56)
   OPEN  slack        40 of 42 items passed, 910 s
           fail setup/func/ss_100C_1v60: -0.40007 ns (at least 0), u_labeler.node_label[17]$_DFF_P_/Q to u_labeler.pair_label[0][20]$_DFFE_PP_/D; 134 of 18550 endpoints miss, by 20.99 ns in all [open: the slack row of signoff/pending]
           fail output_setup/func/ss_100C_1v60: -0.097264 ns (at least 0), u_ingest.meas_ready$_DFF_PN0_/Q to meas_ready; 1 of 74 endpoints miss, by 0.09726 ns in all [open: the slack row of signoff/pending]
   PASS  power        4 of 4 items passed, 937 s
   PASS  corners      12 of 12 items passed, 1016 s
   PASS  macros       11 of 11 items passed, 1068 s
   PASS  constrained  19 of 19 items passed, 1083 s
   FAIL  clocks       14 of 16 items passed, 1083 s
           fail slew/func/tt_025C_1v80: 175.87 ps (at most 150), u_objout.u_obj_reset.stage[0]$_DFF_PN0_/CLK; 7 of 7617 pins over
           fail slew/shift/tt_025C_1v80: 175.87 ps (at most 150), u_objout.u_obj_reset.stage[0]$_DFF_PN0_/CLK; 7 of 7617 pins over
   PASS  sdc          21 of 21 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 1084 s
   PASS  routing      6 of 6 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1330 s
   PASS  rtl          6 of 6 items passed, 1457 s
   PASS  lvs          11 of 11 items passed, 2186 s
   PASS  drc          3 of 3 items passed, 3806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dogf (not signed off): 25 passed; failed: antenna, clocks, electrical; open: slack; not applicable: lock, frozen, levels, faults, record

The project's own checks in the same ``make signoff``: scan shift through
all eight chains of the final netlist and the four-state reset check pass;
the Liberty and LEF checks and their bad inputs pass; the manufacturability
check fails (trunk wire below met3 490.51 um; 323 shapes in reserved tracks
that cross an SRAM; padding held); the clock report fails::

   FAIL  core_clk.insertion   3.041 ns at u_labeler.line_valid\[63\]$_DFFE_PN0P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.518 ns, earliest 2.523 ns at u_bank4.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.676 ns at u_objout.u_obj_reset.stage\[0\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.203 ns, earliest 1.473 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)
   SIGN-OFF FAILED: signoff check-manufacturing clock-report

(r18 B: core_clk 2.940 ns and 0.470 ns, obj_clk 1.579 ns and 0.135 ns.)
The core_clk insertion grew by about 0.1 ns, as meas_ready's arrival did
(below). Main's check_manufacturing.tcl and clock_report.tcl, which now take
their clock cell kinds and trunk nets from flow/dogf/clock_cells.tcl, were
run on F's final database after this sign-off: their lines equal those of
F's own copies, the database path aside.

The lock check is N/A in a worktree outside the project's folder (there is
no lock to compare with there); ``signoff run --only lock`` passes in the
project's own checkout. F's figures are in runs/r20_F_signoff.csv (the
``--record`` output of that run); runs/signoff.csv stays run r18 B's, the
last sign-off with only the slack open.

F's routed database, drawn by flow/dogf/final_picture.tcl:

.. image:: r20_F_final.png
   :width: 50%

Against run r18 B, four checks fail that passed there, each read in F's
reports and databases:

* **clocks**: 7 obj_clk leaf pins with 175.87 ps of slew at tt (limit 150
  ps). The leaf net clknet_2_3__leaf_obj_clk_regs still ran 520 um east to
  ANTENNA_4906, a diode that the global route stage had put beside
  obj_valid's clock pin; the change moves obj_valid to a clock buffer of
  its own (the far register's buffer) and left the diode on the leaf net.
  In B's route no diode stood there. Fix (e926093, eco_timing.tcl): the
  diodes on such a leaf net that stand as far from the leaf buffer go with
  the nearest far register to its new net (F3's round 0:
  ``u_objout.obj_valid$_DFFE_PN0P_/CLK (528 um, fed from
  clknet_0_obj_clk_regs, 1 diodes with it)``).
* **electrical**: 15 slew pins at ss (section 4) and the moment table's
  dout1[4] at 42.28 fF (limit 27.56 fF), an SRAM output that no sizing
  reaches. Fix (3405a76, e926093, eco.tcl): the slew buffers of section 4,
  and a buffer at the pin of each driver over its capacitance limit on the
  routed parasitics (trial on F's last round: ``u_moment.m1_rdata\[4\] (2
  loads, at the driver)``).
* **antenna**: net23001 on met3 at u_bank4.u_macro/addr0[4] (ratio 459.20,
  at most 400). The ECO's antenna-only round 4 added 9 diodes; its last
  route (round 5) left this net over and the stage ends there by design.
  F3's antenna report names the net's diode (ANTENNA_5278) as a pin of
  the net, but the met3 piece on the SRAM pin breaks the side-area rule
  (459.20 against 400, on the 0.06 um2 of gate that the flow's LEF copy
  gives SRAM inputs), so the diode joins that piece only above met3: the
  same way as the rib nets left over at route_clock (section 5). Not
  fixed.
* **slack**: besides the labeler's setup (-0.400 ns, r18 B -0.323 ns), the
  meas_ready output misses its pin budget by 0.097 ns (r18 B: +0.081 ns).
  Its register's clock arrives 0.178 ns later than in B (2.967 against
  2.789 ns at ss): 0.092 ns in the balancing delay cell clkbuf_pad_513
  behind clkbuf_rib_113, whose rib net the ECO routed again (section 2),
  and 0.082 ns spread over the port and the trunk, spine and rib drivers
  above it, whose nets carry the clock stage's diodes since run r19 D (B's
  tree had none); the diodes' load is the likely cause there, not measured
  apart.
  Not fixed: the register's branch can't simply be made earlier, since the
  port registers must stay within 500 ps of the mean arrival.

Run F3 ran the ECO of main at 385f109 on the same route (7,921 s on 10
threads, one DRT-1231 stop, in round 2), then the final and GDS stages::

   ECO clock buffers beside far registers: 1 {u_objout.obj_valid$_DFFE_PN0P_/CLK (528 um, fed from clknet_0_obj_clk_regs, 1 diodes with it)}
   ECO routed slew and capacitance buffers: 6 (round 0), 1, 3 and 6 (rounds 1 to 3)
   TIMING round1 setup_wns_ns -0.433 setup_tns_ns -18.032 hold_wns_ns 0.078
   ECO round 1 antenna_nets 150 slew_pins 23 capacitance_pins 0
   TIMING round2 setup_wns_ns -0.460 setup_tns_ns -19.424 hold_wns_ns 0.079
   ECO round 2 antenna_nets 9 slew_pins 11 capacitance_pins 0
   TIMING round3 setup_wns_ns -0.454 setup_tns_ns -23.503 hold_wns_ns 0.081
   ECO round 3 antenna_nets 3 slew_pins 14 capacitance_pins 0
   TIMING round4 setup_wns_ns -0.412 setup_tns_ns -14.822 hold_wns_ns 0.081
   ECO round 4 antenna_nets 2 slew_pins 0 capacitance_pins 0
   ECO round 5 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.412 hold_wns_ns 0.081

The slew pins that each repair round buffers are new ones (nets that the
round before routed again); round 3's six buffers left none after round 4.
No capacitance pin from round 1 on (F: one in every round).

``signoff run signoff/dogf.toml --only antenna,electrical,slack,clocks -j
10`` on F3's final database and GDS (a partial run, no sign-off)::

   FAIL  antenna      0 of 1 items passed, 115 s
           fail nets: 1 nets break an antenna rule: net23001 on met3 at u_bank4.u_macro/addr0[4] (ratio 459.20, at most 400.00)
   PASS  electrical   19 of 19 items passed, 240 s
   OPEN  slack        40 of 42 items passed, 241 s
           fail setup/func/ss_100C_1v60: -0.41183 ns (at least 0), u_labeler.node_label[17]$_DFF_P_/Q to u_labeler.pair_label[0][20]$_DFFE_PP_/D; 102 of 18550 endpoints miss, by 14.71 ns in all
           fail output_setup/func/ss_100C_1v60: -0.089904 ns (at least 0), u_ingest.meas_ready$_DFF_PN0_/Q to meas_ready; 1 of 74 endpoints miss
   PASS  clocks       16 of 16 items passed, 399 s
   SIGNOFF FAIL dogf (not signed off): 2 passed; failed: antenna; open: slack; not run: (the other groups)

So the ECO's fixes of this record clear the electrical and clocks checks
on F's route. The antenna break is the same net as F's: the last round's
route leaves it over, and no repair follows. The project's checks on F3's
final database (main's scripts): trunk wire below met3 443.77 um in 250
shapes; 324 shapes in reserved tracks that cross an SRAM; padding held;
clock report core_clk 3.041 ns insertion (fails against 3.0 ns) and 0.518
ns skew, obj_clk 1.580 ns and 0.106 ns. The other sign-off groups, the
hand-off views and the scan and reset checks were not run on F3.

7. Open
=======

* No run of main's head from a clean checkout: F3 starts from run r19 D's
  route (b80b1fc's flow), and main's global route and route_clock stages
  (sections 5 and 1) have run only in run G and the route_clock trial.
* meas_ready's pin budget and the core_clk insertion (section 6, 3.041 ns
  against 3.0 ns in F): the clock stage's trunk diodes and the ECO's new
  route of a rib net slow the tree.
* Setup at ss (-0.400 ns in F, -0.323 ns in r18 B): five attempts are
  recorded (runs/r17_launch_gates.rst section 8).
* Trunk wire below met3: 490.51 um in F, on the detailed router's joins of
  met3 to pins through met1 and met2, which its guides do not bind.
* The ECO's last route can leave an antenna break (F: one net at an SRAM
  address pin), since no repair follows it.
* The pin that loses its access point in every round after the first
  (u_resolve.cluster_map[198]'s RESET_B): its cause was not read; the ECO
  now takes its cell's wires away before each later route.
* Reserved-track SRAM pin stubs: a listed miss (runs/r19_trunk_diodes.rst
  section 4); 323 shapes in F.
