   =========================================================================
   r21_eco_clock_antenna.rst : antenna buffers, the port register's branch
   and the insertion pads in the ECO
   =========================================================================

####################################################################
Run r21: Antenna Buffers and Clock Trims in the ECO
####################################################################

1. Runs
=======

=======  =========  =======  ==================================================
Run      Commit     Threads  What ran
=======  =========  =======  ==================================================
H        45d3048    8        run r20 G's build folder (main's global route
                             stage, route_clock and route), copied; make ran
                             route_clock again, since its script had changed
                             since G, and the route_clock database came out
                             byte for byte equal to G's, so the route stage's
                             content stamp held and the route was not run
                             again; then the ECO, stopped by hand in round 2
                             once run I carried main's fixes
I        96071f2    7        the same start (H's build folder up to the
                             route), then ``make release-views`` and ``make
                             signoff SIGNOFF_ARGS=--record`` in a worktree:
                             ECO, final, GDS, hand-off and sign-off stages
J        da8b591    8        the same start, with the insertion pads of
                             section 4; ``make release-views`` and ``make
                             signoff SIGNOFF_ARGS=--record`` in a worktree
A        96071f2    6        trial: run r20 F3's round 4 database (its
                             antenna-only round), the repair session of
                             round 4 and the route and repair sessions of
                             round 5 with main's eco.tcl (section 2)
S        96071f2,   4        trials on run r20 F3's final database and its
         da8b591             extraction, no route: the port register step
                             and the insertion step sourced alone (sections 3
                             and 4)
T        (none)     1        trial on F3's final database: the pad above the
                             latest register taken out, one at a time, with
                             setup read after each (section 4)
=======  =========  =======  ==================================================

Every stage before the ECO in runs H, I and J is main's: the build
folder's content stamps (hashes of each stage's scripts, inputs and tools)
equal those of main's head at the start of each run, so make ran none of
those stages again but route_clock (above). This is not a clean checkout's
build: the stages from synthesis to the route ran in runs r19 D and r20 G.

Results (sections 5 and 6 give the tool lines):

=====================  ========================  ==========================
Item                   Run I (96071f2)           Run K (104e72c)
=====================  ========================  ==========================
sign-off groups run    all (``make signoff``)    antenna, parasitics,
                                                 electrical, slack, clocks,
                                                 routing, lvs
antenna                FAIL, 6 nets              PASS
electrical             FAIL, 2 slew pins         PASS
slack                  OPEN, setup -0.469 ns     OPEN, setup -0.411 ns
                       (meas_ready meets)        (meas_ready meets)
clocks                 PASS                      PASS
routing                FAIL, 30 markers          PASS
lvs                    FAIL, the same nets       PASS
drc                    FAIL, 129 on those nets   not run
core_clk insertion     3.001 ns (FAIL)           2.981 ns (PASS)
and skew               0.491 ns                  0.469 ns
trunk below met3       514.61 um, 267 shapes     695.69 um, 372 shapes
reserved-track shapes  320                       320
=====================  ========================  ==========================

2. The Antenna Break After the Last Round
=========================================

Cause, read on run r20 F3's ECO database (a probe that lists net23001's
wire shapes and ``check_antennas -net net23001 -verbose``): the net runs
from its driver place23001 (y = 2,104 um) north on met4 for 556 um at x =
1,544 um, and comes down to met3 twice near u_bank4's west edge. One met3
piece runs 16 um east to the SRAM's addr0[4] pin (met3, x = 1,560.78 um);
the other runs west to met2 and met1 and joins the net's diodes, by then
15 of them (ANTENNA_5278 to 5288 from the route stage, 5770, 5794 and
5804 from ECO rounds 1 to 4), which stand together 4 to 25 um west of the
met4. The two met3 pieces meet only on met4, so when met3 is etched the
piece on the SRAM pin has no diode: its side area against the 0.06 um2 of
gate that the flow's LEF copy gives SRAM inputs is 459.20 against 400. The
diode repair counts the diodes as protecting the net, adds another each
round, and the router joins each new one the same way.

Fix (96071f2, eco.tcl ``buffer_antenna_pins``): in a repair session, a net
that breaks the rule while diodes already stand on it gets a buf_4 beside
each violating gate pin, ahead of the diode repair; the buffer's output
then drives the short wire to the pin (the buffer's output diffusion
protects it on every layer), and the long wire ends at the buffer's input
beside the diodes. Clock nets and clock pins are left to the diodes, and
so is a pin with less than 0.5 ns of setup slack. The session reads the
pins from ``check_antennas -report_file``; a line of any other form than
the report's stops the stage.

Trial A, on F3's round 4 database::

   ECO round 4 antenna_nets 2 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.412 hold_wns_ns 0.081
   ECO round 4 antenna buffers at pins of nets with diodes: 1
   ECO round 4 antenna buffer u_bank4.u_macro/addr0[4] (net23001, 13 diodes, setup slack 5.844 ns)
   ECO round 4 antenna-only repair: no timing or design-rule repair
   ECO round 4 nets rerouted: 5, trunk nets among them routed on the clock layers: 0
   ECO time detailed_route_5 1051 s
   ECO round 5 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.413 hold_wns_ns 0.081

(F3 itself: round 5 antenna_nets 1, net23001.)

3. meas_ready's Pin Budget
==========================

The budget counts from the block's clock pin: 12.658 - 8.2 - 0.38 = 4.078
ns at ss for the tree to the register, its clock to output and the wire to
the pin. In run r20 F the register's clock arrived at 2.967 ns, 1.151 ns of
it in clkbuf_pad_513, the clkdlybuf4s50_1 that its tap shares with the
other registers of that tap, and the port missed by 0.097 ns (F3: 0.090
ns). The register's data input had 1.156 ns of setup slack, and the mean
late arrival over the 10,066 core_clk register clock pins was 2.743 ns (a
probe on F3's final database), so the register could be clocked earlier
and stay well within the sign-off's 500 ps port window.

Fix (96071f2, eco_skew.tcl, round 0): an output port under 0.05 ns of
slack has its launch register fed from the net at its branch's delay cell
input (here clkbuf_rib_113_net) through a branch of its own beside the
register: a delay cell and, since the cells between that net and the
register invert once, a clkinv_2. Of clkdlybuf4s50_1, s25, s18, s15 and
clkbuf_1 the longest that brings the port to 0.05 ns is kept, as long as
the register's clock stays within 0.35 ns of the mean arrival and its data
pins keep 0.15 ns. Trial S on F3's final database (placement estimates for
the new nets)::

   ECO port register meas_ready u_ingest.meas_ready$_DFF_PN0_: port -0.090, clock 2.959 (mean 2.743), data 1.156,
       fed from clkbuf_rib_113_net through clkbuf_pad_513, 1 inversions
   ECO port register try meas_ready sky130_fd_sc_hd__clkdlybuf4s50_1: port 0.221, clock 2.663, data 0.880

The same delay cell as the tap's pad gives 0.3 ns less, because the new
branch drives one inverter beside the register instead of a tap with its
routed net.

4. core_clk Insertion
=====================

The clock report reads the late arrivals at the slow corner with the
constraints' 5% late derate (scripts/clock_report.tcl), against the
requirements' 3.0 ns. In F3 the latest register clock was 3.041 ns
(u_labeler.line_valid[63], behind gate copy u_cell_copy_18, a clkbuf_8
under tap clkbuf_tap_78, and two clkbuf_2 pads, clkbuf_pad_55 and
clkbuf_pad_704, under rib clkbuf_rib_45); its early arrival at the same
corner, with the 5% early derate, is 2.751 ns. Every register clock pin
later than 2.96 ns in F3 stands behind a clock gate copy (a probe that
groups them by the net's driver: about 40 gate copies, one to seven late
pins each). The clock stage pads each early tap up to the tree's latest
sink on placement estimates; routed, some padded taps end up the latest.

Trial T took out the pad nearest above the latest register, one at a
time, on F3's final database (the loads joined the pad's input net without
wire, so the figures are optimistic), and read setup after each::

   TRIM clkbuf_pad_704 (clkbuf_2)        latest 3.041 > 3.004 ns   setup -0.412 > -0.412 ns   TNS -14.80 > -14.89 ns
   TRIM clkbuf_pad_705 (clkbuf_2)        latest 3.004 > 3.001      setup -0.412 > -0.412      TNS -14.89 > -14.96
   TRIM clkbuf_pad_66  (clkbuf_2)        latest 3.001 > 2.999      setup -0.412 > -0.412      TNS -14.96 > -15.93
   ... seven more, setup unchanged, TNS to -17.03 ns
   TRIM clkbuf_pad_86  (clkdlybuf4s25_1) latest 2.986 > 2.986      setup -0.412 > -0.727      TNS -17.03 > -17.71

So the insertion target and the labeler's setup meet at the same
registers: pad_86 stands above pair_label registers, the capture ends of
the failing paths, and clocking them earlier costs setup directly.

Fix (da8b591, eco_skew.tcl, round 0, before the useful skew): while the
latest register clock is later than 2.96 ns, the pad nearest above it is
made one step shorter (clkdlybuf4s50_1, s25, s15, clkbuf_2, then taken
out), and the step is kept only where the worst setup slack loses at most
5 ps; the first step that costs more ends the loop. Trial S on F3's final
database::

   ECO insertion start: latest register clock 3.041 ns at u_labeler.line_valid[63]$_DFFE_PN0P_/CLK, setup -0.412 ns
   ECO insertion clkbuf_pad_72 clkdlybuf4s15_1>clkbuf_2 not kept: setup -0.412>-0.525 ns
   ECO insertion pads changed: 14, latest register clock 2.980 ns at u_labeler.pair_label[1][74]$_DFFE_PP_/CLK
   ECO insertion clkbuf_pad_704 clkbuf_2>out (3.041>3.004 ns, setup -0.412>-0.412 ns)
   ... 12 more
   ECO insertion clkbuf_pad_710 clkbuf_2>out (2.982>2.980 ns, setup -0.412>-0.412 ns)

Run J carries it (section 5).

5. Run I: Sign-off
==================

Run I's ECO (7,613 s on 7 threads, no DRT-1231 stop), from its repair
sessions::

   TIMING eco_start setup_wns_ns -0.551 setup_tns_ns -23.508 hold_wns_ns 0.035
   ECO port register branch meas_ready u_ingest.meas_ready$_DFF_PN0_ clkdlybuf4s50_1 and an inverter, port 0.023>0.252, clock 2.871>2.654
   ECO round 1 antenna_nets 150 slew_pins 28 capacitance_pins 0 setup_wns_ns -0.418 hold_wns_ns 0.078
   ECO round 1 antenna buffers at pins of nets with diodes: 17
   ECO round 2 antenna_nets 11 slew_pins 24 capacitance_pins 0 setup_wns_ns -0.510 hold_wns_ns 0.080
   ECO round 2 antenna buffers at pins of nets with diodes: 9
   ECO round 3 antenna_nets 6 slew_pins 12 capacitance_pins 0 setup_wns_ns -0.503 hold_wns_ns 0.080
   ECO round 3 antenna buffers at pins of nets with diodes: 7
   ECO round 4 antenna_nets 8 slew_pins 2 capacitance_pins 0 setup_wns_ns -0.470 hold_wns_ns 0.080
   ECO round 4 antenna buffers at pins of nets with diodes: 5
   ECO round 5 antenna_nets 6 slew_pins 2 capacitance_pins 0 setup_wns_ns -0.469 hold_wns_ns 0.080

The detailed route of every round ended with 30 or 31 markers. ``make
signoff THREADS=7 SIGNOFF_ARGS=--record`` in I's worktree (groups that
failed, with their first lines; every other group passed but drc, lock
and the N/A groups, see runs/r21_I_signoff.csv)::

   FAIL  antenna      0 of 1 items passed, 351 s
           fail nets: 6 nets break an antenna rule: bank_p0_addr[3] on met2 at eco_antbuf_4_0/A (ratio 489.39, at most 400.00),
           net28934 on met3 at eco_antbuf_4_1/A (ratio 1738.05, at most 400.00), net33487 on met2 at eco_antbuf_4_2/A ...
   FAIL  electrical   17 of 19 items passed, 462 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst _35766_/Y 0.7776 ns (at most 0.75), _35784_/B2 0.7776 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed, 465 s
           fail setup/func/ss_100C_1v60: -0.46887 ns (at least 0), u_labeler.node_label[17]$_DFF_P_/Q to
           u_labeler.pair_label[0][20]$_DFFE_PP_/D; 99 of 18550 endpoints miss, by 13.23 ns in all
   PASS  clocks       16 of 16 items passed, 720 s
   FAIL  routing      4 of 8 items passed, 934 s
           fail rules/Short/met3: 19 in .../routing/violations.txt: eco_slewnet_0_1 and inst:u_bank1.u_macro at 671.370 1945.490 um, ...
           fail shorts: 4 shorts: eco_slewnet_0_2 to vssd1 on met3 at 643.770 714.870 um, eco_slewnet_0_2 to vccd1 on met3 at
           643.770 718.270 um, eco_slewnet_0_1 to vssd1 on met3 at 671.370 1947.030 um, ...
   FAIL  lvs          9 of 11 items passed, 1794 s
           fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 1 faults at the macro's edge: a wire touches its inner met2 at (643.76, 727.44)
           fail shorts: 1 shorts: vccd1 [place28630/VPB ...] with vssd1 [...] with eco_slewnet_0_1 [u_ingest.s0_data[53]$_DFF_P_/SCD ...]

   FAIL  drc          3 of 5 items passed, 3338 s
           fail rule/m2.2: 127 of 'm2.2 : min. m2 spacing : 0.14um' at (643.88, 938.20) in dogf, (643.88, 1052.75) in dogf, ...
           fail rule/m3.2: 2 of 'm3.2 : min. m3 spacing : 0.3um' at (671.65, 2354.75) in dogf, (671.09, 2354.75) in dogf
   SIGNOFF FAIL dogf (not signed off): 23 passed; failed: routing, antenna, drc, lvs, electrical; open: slack;
   not applicable: lock, frozen, levels, faults, record

(The lock check is N/A in a worktree outside the project's folder, as in
run r20 F.) The project's own checks in the same ``make signoff``: scan
shift through all eight chains of the final netlist, the four-state reset
check, and the Liberty and LEF checks with their bad inputs pass; the
manufacturability check fails (trunk wire below met3 514.61 um in 267
shapes; 320 signal wire shapes in reserved tracks; padding held on all
9,342 cells); the clock report::

   FAIL  core_clk.insertion   3.001 ns at u_labeler.line_valid\[63\]$_DFFE_PN0P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.491 ns, earliest 2.510 ns at u_bank0.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.600 ns at u_objout.u_fifo.u_write_pointer.stage\[15\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.120 ns, earliest 1.480 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)

The DRC spacing errors lie on the same two nets at the SRAM edges. I's
figures are in runs/r21_I_signoff.csv (the ``--record`` output).

What I shows, read in its logs, reports and databases:

* **meas_ready** meets its budget: the slack group's only miss is the
  labeler's setup (the output_setup item passes). G's route gave the port
  0.023 ns before the ECO (F's gave -0.097 ns); the branch took the
  register's clock to 2.654 ns (estimate).
* **Antenna buffers at standard cell pins move the violation**: of the 6
  nets left after round 5, 5 end at an antenna buffer's input, some after a
  chain of three (bank_p0_addr[3]: place23014/A in round 1, then
  eco_antbuf_1_3/A, eco_antbuf_2_0/A, eco_antbuf_3_0/A and eco_antbuf_4_0/A).
  A buf_4's input gate (0.2475 um2 in the kit's LEF) is no larger than the
  gate it stands for, so the long wire's ratio stays. At the two SRAM pins
  that I buffered (u_bank5 addr0[8] in round 1; u_bank4 addr0[4], F's and
  F3's net23001, in round 2), neither pin nor buffer input broke the rule
  again. Fix (c7fdb59): only SRAM (block) pins are buffered.
* **Markers kept from round 1 to the end**: the 30 markers are shorts and
  spacing at u_bank1's and u_bank2's edges on two nets that round 0's slew
  step made, eco_slewnet_0_1 (dynamic_step[4]'s buffer) and
  eco_slewnet_0_2 (bank_p0_wdata[116]'s buffer, whose 12 loads are a
  buf_2 and 11 diodes about 560 um from the buffer); later rounds routed
  only the nets whose pins had changed, and the router's repair of the
  markers, in place, failed in every round. The routing and LVS failures
  are these shorts. Fix (7c60097, eco.tcl ``reroute_marker_nets``): each
  repair session takes the wires of the signal nets in its round's markers
  away and marks them for the incremental global route (clock nets and
  supplies excluded). On I's ECO database the step names
  eco_slewnet_0_1 and eco_slewnet_0_2.
* **Slew**: the two pins over 0.75 ns at ss were left by round 3's
  repair route and no later round repairs slew (round 4 adds diodes and
  antenna buffers only).

6. Run K: Main's ECO
====================

Run K started ``make gds THREADS=8`` at c7fdb59 on the same start as I. Its
ECO stage ran as a chain of sessions, and two fixes were committed while it
ran, each checked out in K's worktree before the next session that they
change: 7c60097 (section 5, ``reroute_marker_nets``) before round 1's
repair session, and 104e72c before round 3's repair session, once round
2's route had left the same shorts on the same two nets::

   ECO round 2 signal nets in markers routed again: 5 net25669 net23413 eco_slewnet_0_2 eco_slewnet_0_1 {bank_p0_addr\[3\]}
   (round 2's route: 35 markers, 31 of them eco_slewnet_0_1 and eco_slewnet_0_2 against u_bank1, u_bank2 and the supplies)

Cause: the incremental global route, run with ``-allow_congestion``, gave
both nets the same guides over the SRAMs on met3 again; their buffers stand
on one side of u_bank1 and u_bank2 and their loads on the other. Fix
(104e72c, eco.tcl ``route_signal_nets_alone``): after the incremental
route, the signal nets in the round's markers get a global route of their
own on the signal layers, with every other net held apart as trunk nets
are (held_nets.tcl). On I's ECO database it took eco_slewnet_0_1's guides
to x = 766 to 773 um, east of u_bank1 (which ends at x = 753.02 um).

The three commits differ only in the repair sessions' steps above; round
0 and every route session ran the same code in all of them. K's ECO, from
its logs::

   TIMING eco_start setup_wns_ns -0.551 setup_tns_ns -23.508 hold_wns_ns 0.035
   ECO port register branch meas_ready u_ingest.meas_ready$_DFF_PN0_ clkdlybuf4s50_1 and an inverter, port 0.023>0.252, clock 2.871>2.654
   ECO insertion pads changed: 11, latest register clock 2.964 ns at u_labeler.pair_label[0][18]$_DFFE_PP_/CLK
   ECO round 1 antenna_nets 152 slew_pins 30 capacitance_pins 0 setup_wns_ns -0.437 hold_wns_ns 0.078
   ECO round 1 antenna buffer u_bank5.u_macro/addr0[8] (net34372, 1 diodes, setup slack 6.918 ns)
   ECO round 2 antenna_nets 3 slew_pins 19 capacitance_pins 0 setup_wns_ns -0.442 hold_wns_ns 0.080
   ECO round 2 antenna buffer u_bank4.u_macro/addr0[4] (net23001, 11 diodes, setup slack 5.884 ns)
   ECO round 3 antenna_nets 1 slew_pins 20 capacitance_pins 0 setup_wns_ns -0.402 hold_wns_ns 0.079
   ECO round 3 signal nets in markers routed alone: eco_slewnet_0_2 eco_slewnet_0_1
   ECO round 4 antenna_nets 2 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.411 hold_wns_ns 0.078
   ECO round 5 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.411 hold_wns_ns 0.078

The ECO took 6,962 s on 8 threads, with no DRT-1231 stop; the final stage
then took 204 s.

Route markers at the end of each round's detailed route: 32, 35, 31, then
0 in rounds 4 and 5, once the two nets had been routed alone.

``signoff run signoff/dogf.toml --only
antenna,electrical,slack,clocks,routing,lvs,parasitics -j 6 --out ...`` on
K's final database and GDS (a partial run, no sign-off), and the project's
clock report and manufacturability check run directly on the same
database (``make`` would have rebuilt the ECO, whose content stamp no
longer matched the checked-out eco.tcl)::

   PASS  antenna      1 of 1 items passed, 207 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  electrical   19 of 19 items passed, 370 s
   OPEN  slack        41 of 42 items passed, 372 s
           fail setup/func/ss_100C_1v60: -0.41095 ns (at least 0), u_labeler.node_label[17]$_DFF_P_/Q to
           u_labeler.pair_label[0][20]$_DFFE_PP_/D; 102 of 18550 endpoints miss, by 10.76 ns in all
   PASS  clocks       16 of 16 items passed, 576 s
   PASS  routing      6 of 6 items passed, 639 s
   PASS  lvs          11 of 11 items passed, 1632 s
   SIGNOFF PARTIAL dogf (not signed off): 6 passed; open: slack; not run: lock, design, bench, coverage, mutants, gatesim,
   size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, drc, corners, sdc, constrained,
   exceptions, rebuilt, levels, goals, faults, record

The project's clock report and manufacturability check on K's database::

   PASS  core_clk.insertion   2.981 ns at u_labeler.pair_label\[1\]\[25\]$_DFFE_PP_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.469 ns, earliest 2.512 ns at u_bank0.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.601 ns at u_objout.u_fifo.u_write_pointer.stage\[15\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.120 ns, earliest 1.480 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)
   CLOCK REPORT PASS
   FAIL  clock.trunk        40702 shapes, 372 outside met3-met4 (695.69 um of wire), 18040 pin stack shapes ...
   PASS  padding.cells      9342 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    320 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks ...
   INFO  reserved.free      259 of 629 reserved tracks free from edge to edge

So on K's database every sign-off group that was run passes but the
labeler's setup, which stays open: the antenna break, the slew and
capacitance pins, the markers, meas_ready's budget and the core_clk
insertion are each closed there. The trunk wire below met3 grew against I
(695.69 against 514.61 um): the rib nets whose pads the insertion step
changed were routed again, and the detailed router joined more of them to
their pins through met1 and met2 (not read net by net). Not run on K: the
drc, lock, rebuilt, design, bench, coverage, crossings, gatesim, rtl,
mutants, equiv and the other sign-off groups, the hand-off views, the
scan shift and the reset check on its netlist.

K's routed database, drawn by flow/dogf/final_picture.tcl:

.. image:: r21_K_final.png
   :width: 50%



7. Open
=======

* No clean-checkout ``make signoff`` of main's head: runs I and K start
  from run r20 G's route, and K's ECO changed code between its sessions
  (section 6). K's sign-off was a partial run (section 6); its drc group
  and the other groups not named there, its hand-off views and the scan
  and reset checks on its netlist were not run.
* Setup at ss: -0.469 ns in I, -0.411 ns in K (r18 B -0.323 ns); five
  attempts are recorded (runs/r17_launch_gates.rst section 8).
* Trunk wire below met3: 695.69 um in K and 514.61 um in I (F3 443.77
  um), the detailed router's joins of met3 to pins through met1 and met2;
  K's insertion step, which changes pads on rib nets, routes more of them
  again.
* Reserved-track SRAM pin stubs: a listed miss (320 shapes in I).
* Antenna buffers stand only at SRAM pins; at standard cell pins the
  repair adds diodes, which the router may join above the violating layer
  (r17 P, r20 F). A net left over after the antenna-only round ends the
  stage over the rule.
* No slew repair follows the antenna-only round: its route can leave slew
  pins (I: 2 pins at 0.778 ns).
* The insertion step trims pads only while setup holds; where the latest
  registers are the labeler's capture registers, the insertion target and
  setup compete (section 4).
* The ECO takes about two hours (I: 7,613 s on 7 threads).
