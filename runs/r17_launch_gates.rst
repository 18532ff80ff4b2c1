   =========================================================================
   r17_launch_gates.rst : a clean-checkout build, routed slew, launch gates
   =========================================================================

###############################################################
Run r17: Clean-Checkout Build, Slew on Routed Parasitics, Skew
###############################################################

1. Runs
=======

=======  =======  =======  ===================================================
Run      Commit   Threads  What ran
=======  =======  =======  ===================================================
clean    ced01c8  8        a fresh ``git clone`` with an empty build folder
                           and an empty HOME: ``make route``
clean    669d648  7        the same clone brought to 669d648 (``git pull``,
                           which changed only the ECO's scripts and the
                           Makefile's eco recipe), then ``make signoff
                           SIGNOFF_ARGS=--record``; no stage before the ECO
                           ran again (their content stamps held)
M        (local)  7        the ECO of 669d648's first form, on a copy of run
                           r14's route (as r16's trials); stopped in round 3
N        669d648  7        the same on the same copy; stopped in round 3,
                           since the clean run repeats it
O        (local)  7        N, with each launch gate copy's clock taken from
                           the capture gate's clock net; stopped after
                           round 1
P        817a70f  7, 8     the head's ECO on the same copy (routed-slew
                           sizing kept, launch gate copies and the skew step
                           in the repair rounds taken out) on 7 threads, then
                           ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
                           in its worktree
=======  =======  =======  ===================================================

The clean build repeats run r14 to the route: the placed database holds the
same 96,212 instances at the same places and masters as run r16 K's build
folder (run r14's), the route's marker report is the same file byte for
byte, and the route stage counts the same 152 antenna nets; the global
route's timing is the same (-0.802 ns, repaired -0.698 ns). Stage times on
8 threads: global_place 1,622 s, place 349 s, clock 511 s, global_route
655 s, route_clock 616 s, route 1,664 s.

2. Diagnosis on Run r16 K's Final Database
==========================================

Read with OpenSTA on K's final database and its extraction:

* Slew. ``u_bank2.u_macro/din0[8]`` (0.853 ns at ss) sits at (591, 713) um
  on the SRAM's south edge; its driver, the wire buffer ``wire29352``
  (buf_6), stands at (593, 1155) um north of the SRAM. The routed net
  holds 0.177 pF of wire (``report_net``), about twice the straight 442 um
  that the repair's placement estimate takes, and the buffer's own output
  slew is 0.571 ns. The six other pins are the same kind. The repair on
  estimates saw them clean in every round.
* Setup. 74 of the 76 failing endpoints are launched by one register,
  ``u_labeler.node_label[17]``. Its clock comes through the clock gate copy
  ``u_labeler.u_loop_gate.u_cell_copy_119`` (sdlclkp_4, CLK at 2.318 ns,
  GCLK at 2.736 ns), and its own data input has 0.344 ns of setup slack and
  0.827 ns of hold slack. The capture registers (pair_label) arrive at 2.60
  ns early and 2.79 to 2.90 ns late, with 0.047 ns of reconvergence credit:
  launch and capture part high in the tree, so the 5% derate costs both
  sides in full.

3. Changes Tried
================

* Routed-slew sizing (``upsize_slew_drivers``, eco.tcl): while a session
  holds the extracted parasitics (the change and each repair round), each
  slew violator and each SRAM input pin over 90% of its limit gets its
  driver sized up in its own family. On K's final database it brought all
  seven SRAM pins under the limit (``din0[8] 0.853>0.581 (wire29352
  buf_6>buf_12)``) and seven near ones further down; in the ECO it sized 57
  drivers in the change and 3, 2 and 1 in the rounds.
* Launch gate copies: each launch register of a failing path in a gate
  copy's group gets a gate copy of its own, kept where its outputs gain and
  its inputs keep 0.15 ns. On K's final database: node_label[17] -0.323 >
  -0.131 ns at its output, the block's worst -0.323 > -0.272 ns and the
  total 8.03 > 4.80 ns, all on estimates.
* Useful skew bounded at 2.90 ns instead of 2.85 ns, and the launch copies
  and the skew step run again in every repair round.
* Trial O: a launch copy's clock taken from the clock net of a capture
  register's gate where that net carries the same clock ungated and in the
  same phase, so that the timer's reconvergence credit covers the shared
  path. On K's final database node_label[28] went -0.302 > +0.013 ns on
  estimates.

Two faults showed on the way. The first trial M stopped with a segmentation
fault in the timer's parallel arrival search (ArrivalVisitor::
pruneCrprArrivals) at a slack query in the useful skew, after launch copies
had been tried and destroyed; on one thread it stopped at the same query.
Cells tried and not kept are now only taken out of their nets, and
destroyed after the last timing query; the trials ran through after that.

4. Results of the ECO Rounds
============================

Clean run at 669d648 (launch copies and skew in every round)::

   TIMING eco_start setup_wns_ns -0.463 setup_tns_ns -15.243 hold_wns_ns 0.049
   ECO routed slew drivers sized up: 57
   ECO launch gate copies: 7 ...
   ECO useful skew buffers: 28
   TIMING round1 setup_wns_ns -0.417 setup_tns_ns -8.653 hold_wns_ns 0.080
   DRV round1 slew_pins 17 capacitance_pins 0 fanout_pins 3
   TIMING round2 setup_wns_ns -0.310 setup_tns_ns -5.645 hold_wns_ns 0.079
   DRV round2 slew_pins 3 capacitance_pins 0 fanout_pins 5
   TIMING round3 setup_wns_ns -0.289 setup_tns_ns -5.336 hold_wns_ns 0.080
   DRV round3 slew_pins 8 capacitance_pins 0 fanout_pins 5
   TIMING round4 setup_wns_ns -0.361 setup_tns_ns -3.458 hold_wns_ns 0.081
   DRV round4 slew_pins 0 capacitance_pins 0 fanout_pins 5
   ECO round 4 antenna_nets 1
   eco: 2823 s, extraction 40 s

Trials M and N gave the same rounds 1 and 2 (N: round 2 -0.310 ns, 5.645
ns in all); the runs repeat exactly on the same inputs and thread count.

* Slew closes: 0 pins after round 4 (K: 7).
* The launch copies do not hold once routed. Round 4's worst path starts at
  node_label[15], whose copy (round 3, estimated -0.289 > -0.229 ns) left
  its clock at 2.782 ns routed. Read on both databases with their
  extractions, u_labeler.carry_valid's clock arrives at 2.851 ns in K and
  at 2.870 ns behind its copy (``eco_launch_gate_0_6``) in the clean run:
  the copy, legalised beside the register and routed, is no earlier than
  the loaded gate it replaced. The estimate carried the new clock nets
  without their routed wire.
* Trial O made it worse: node_label[21]'s copy, fed from a capture gate's
  clock net, had its clock at 3.074 ns routed, and round 1 ended at
  -0.620 ns (44.2 ns in all) with hold at -0.111 ns. O was stopped there.
* The total negative slack fell (8.03 to 3.46 ns), but the worst path and
  one antenna net (left by round 4, which does not repair) got worse. The
  launch copies and the repeated skew step were taken out; trial P (the
  head) keeps the routed-slew sizing with K's useful skew.

5. Sign-off of the Clean Run
============================

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in the clean clone at
669d648 took 91 min 19 s from the ECO on (ECO 2,823 s)::

   SIGNOFF FAIL dogf (not signed off): 25 passed; failed: antenna,
   electrical, rebuilt; open: slack
   fail setup/func/ss_100C_1v60: -0.36055 ns, u_labeler.node_label[15]$_DFF_P_/Q
     to u_labeler.pair_label[1][68]$_DFFE_PP_/D; 37 of 18561 endpoints miss,
     by 3.458 ns in all
   fail nets: 1 nets break an antenna rule: net35204 on met1 at
     g_lane[1].u_lane.g_gate[2].u_gate.u_cell_copy_10/SCE (ratio 893.95, at most 400.00)
   fail pending/*: nothing fails under the pending row dogf:electrical: remove the row
   SIGN-OFF FAILED: signoff check-manufacturing

* electrical failed only on its pending row: no slew or capacitance miss
  is left (K: 7 SRAM data pins).
* routing, DRC (1,886 s), LVS (1,102 s), parasitics, clocks, IR, gate-level
  simulation, mutants and the RTL comparison pass.
* rebuilt failed on K's views in views/ (scan_in and meas_valid constraint
  entries differ by 5 to 20 ps), as a new database must.
* antenna: one clock gate copy's scan-enable net, which the last round
  routed and no round after it repaired.
* Project checks: clock report PASS (core_clk 2.956 ns and 0.486 ns, obj_clk
  1.577 ns and 0.133 ns), Liberty at three corners PASS, LEF PASS, scan
  shift on the final netlist PASS (8 x 952 flops), reset PASS (693 core
  cycles); manufacturability FAIL: trunk wire below met3 2,547.12 um in
  1,122 shapes (K: 2,188.63 um; the launch copies' clock nets were routed
  again), 325 signal wire shapes in reserved tracks that cross an SRAM,
  padding held on all 9,342 cells.
* Cell area 665,198 um2, power 139.243 mW, wire 4.42 m.

runs/signoff.csv was written by this run in the clone and then by trial P
(section 6); the committed one is P's.

6. Trial P
==========

P's ECO on run r14's route (7 threads, 2,896 s)::

   ECO routed slew drivers sized up: 57
   ECO useful skew buffers: 23
   TIMING round1 setup_wns_ns -0.377 setup_tns_ns -6.561 hold_wns_ns 0.080
   TIMING round2 setup_wns_ns -0.315 setup_tns_ns -9.579 hold_wns_ns 0.079
   TIMING round3 setup_wns_ns -0.318 setup_tns_ns -11.335 hold_wns_ns 0.081
   TIMING round4 setup_wns_ns -0.323 setup_tns_ns -9.846 hold_wns_ns 0.081
   ECO round 4 antenna_nets 1 slew_pins 0 capacitance_pins 0

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in P's worktree::

   SIGNOFF FAIL dogf (not signed off): 25 passed; failed: antenna,
   electrical, rebuilt; open: slack
   fail setup/func/ss_100C_1v60: -0.32282 ns, u_labeler.node_label[17]$_DFF_P_/Q
     to u_labeler.pair_label[1][68]$_DFFE_PP_/D; 94 of 18550 endpoints miss,
     by 9.846 ns in all
   fail nets: 1 nets break an antenna rule: net35172 on met1 at
     g_lane[1].u_lane.g_gate[2].u_gate.u_cell_copy_10/SCE (ratio 906.70, at most 400.00)
   fail pending/*: nothing fails under the pending row dogf:electrical: remove the row

electrical failed only on its stale row and rebuilt on K's views; with P's
hand-off Liberty copied into views/ (committed with this record; the LEF
did not change), ``signoff run --only rebuilt`` in P's worktree passed all
four items. The pending list was rewritten (slack, antenna,
manufacturing); ``signoff run --only antenna,electrical`` with it in P's
worktree gave antenna open and electrical passed. The other items were not
run again with the new list.

===========================  ======================  ======================
Figure                       r16 K                   r17 P
===========================  ======================  ======================
Setup, ss                    -0.323 ns (76 ep.,      -0.323 ns (94 ep.,
                             8.03 ns in all)         9.85 ns in all)
Hold                         +0.080 ns               +0.081 ns
Slew over 0.75 ns, ss        7 SRAM data pins        none
Antenna nets                 0                       1
Routing, DRC, LVS,           clean                   clean
parasitics, clocks
core_clk insertion, skew     2.936 ns, 0.467 ns      2.940 ns, 0.470 ns
obj_clk insertion, skew      1.577 ns, 0.133 ns      1.579 ns, 0.135 ns
Trunk wire below met3        2,188.63 um             2,471.91 um (1,076
                                                     shapes)
Cell area, power             665,172 um2, 139.2 mW   665,148 um2, 139.2 mW
===========================  ======================  ======================

Project checks on P: clock report, Liberty (three corners), LEF, scan
shift (8 x 952 flops) and reset (693 core cycles) pass; manufacturability
fails (trunk wire below met3, 325 signal wire shapes in reserved tracks
that cross an SRAM; padding held on all 9,342 cells). The antenna net is
the same clock gate copy's scan-enable pin in the clean run and in P: the
rounds route that net again late, and the round that routes last does not
repair.

.. image:: r17_final.png
   :width: 50%

7. Clock Trunk Below met3
=========================

Read per net on K's final database (met1 and met2 wire of the trunk nets,
summed per net): 1,017.9 um on 64 nets, against 173.2 um on 10 nets on the
route's database. By cause:

=================================  =====  ========
Trunk nets with wire below met3    Nets   Wire, um
=================================  =====  ========
diodes added by the ECO's rounds   26     610.9
named in the route's markers and   28     233.8
set ROUTED by the ECO
diodes from the route stage,       10     173.2
unchanged
=================================  =====  ========

The diodes stand on trunk nets because of antenna violations at small
input pins on long rib nets: the route's antenna report names 19 trunk
nets, each at a pad cell (clkdlybuf4s15_1, clkdlybuf4s25_1, clkbuf_2) or a
tap inverter (clkinv_4) hanging on a rib (for example clkbuf_rib_44_net at
clkbuf_pad_27/A, clkbuf_pad_44/A and clkbuf_pad_45/A). A diode's link to
its pin runs on met1 more than 1 um from either pin. The fix belongs to the
clock stage (a large input, or the pad cells at the rib driver, at the end
of each long rib wire) and reruns every stage from the clock tree; it was
not run.

8. Open
=======

* Setup at ss, -0.323 ns on the labeler's paths to pair_label (trial P).
  Attempts: r15 H (-0.308 ns), r16 J (-0.335 ns), r16 K (-0.323 ns, useful
  skew), r17 clean (-0.361 ns, launch gate copies), r17 O (-0.620 ns after
  one round, copies fed from the capture gates' nets). The reads of section
  2 show where the time goes: about twenty cells from node_label to pair_label,
  two of them or4_4 at about 1.2 ns each, and 0.28 ns of derate on clock
  paths that part high in the tree. The next steps need earlier stages to
  run again: the labeler's node and pair registers under gate copies that
  share a tap (so that the reconvergence credit covers most of the tree), or
  the pair registers placed by the labeler logic.
* One antenna net after the last round (the round that routes last does not
  repair). A fifth round, or a final diode-only repair ahead of the last
  route, would take it.
* Clock trunk wire below met3 (section 7).
* Reserved-track SRAM pin stubs, as in run r16.
