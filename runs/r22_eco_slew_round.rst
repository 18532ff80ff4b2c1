   =========================================================================
   r22_eco_slew_round.rst : main's flow through make signoff, slew mending
   in the antenna-only round, and the trunk wire below met3
   =========================================================================

####################################################################
Run r22: Main's Flow Through Sign-off
####################################################################

1. Runs
=======

=======  =========  =======  ==================================================
Run      Commit     Threads  What ran
=======  =========  =======  ==================================================
L        2c6b65f    8        run r21 H's build folder up to the route (H's
                             ECO and later files left out), whose stages'
                             content stamps equal main's, in the main
                             checkout; ``make signoff SIGNOFF_ARGS=--record``
                             ran the ECO, final, GDS, hand-off and sign-off
                             stages (no ``make release-views`` first)
M        6a2b0ad    8        L's build folder, copied once L's ECO had ended,
                             in a worktree: the ECO's round 4 repair session
                             and round 5's route, extraction and repair
                             sessions again with 6a2b0ad's eco.tcl, run by
                             hand as the Makefile runs them; then the ECO's
                             content stamp taken again, ``make
                             release-views`` and ``make signoff
                             SIGNOFF_ARGS=--record``
N        8b0ccc7    8        M's build folder copied to the main checkout's
                             build folder; ``make signoff
                             SIGNOFF_ARGS=--record`` ran the sign-off stage
                             only (every flow stage's content stamp equal
                             to main's head, whose changes since 6a2b0ad
                             are the run record's)
P1-P5    (none)     6        probes on run r21 K's round 1 database (the
                             start of K's first route session), no flow
                             change: the trunk nets without wire routed in
                             detail before the signal nets (section 4)
=======  =========  =======  ==================================================

This is not a clean checkout's build: the stages from synthesis to the
route ran in runs r19 D and r20 G, and make ran none of them again, since
their content stamps (hashes of each stage's scripts, inputs and tools)
equal main's. A clean build takes about 6.5 hours on this machine (global
placement 2,974 s, placement 759 s, clock 969 s, global route 1,705 s,
route_clock about 2,000 s, route 2,160 to 4,300 s, ECO about 7,000 s,
sign-off about 3,600 s), so it was not run.

Results (sections 2 and 3 give the tool lines):

=====================  ========================  ==========================
Item                   Run L (2c6b65f)           Run M (6a2b0ad)
=====================  ========================  ==========================
sign-off groups run    all (``make signoff``)    all (``make signoff``)
antenna                PASS                      PASS
electrical             FAIL, 16 slew pins        PASS
rebuilt                FAIL, views/ not          PASS
                       released from the run
slack                  OPEN, setup -0.454 ns     OPEN, setup -0.454 ns
                       (meas_ready meets)        (meas_ready meets)
clocks                 PASS                      PASS
routing                PASS                      PASS
lvs                    PASS                      PASS
drc                    PASS                      PASS
verdict                SIGNOFF FAIL              SIGNOFF OPEN (slack
                                                 only)
own checks             not run (section 2)       all pass but the
                                                 manufacturability check
core_clk insertion     not run                   2.981 ns (PASS)
and skew                                         0.469 ns
trunk below met3       not run                   621.92 um, 345 shapes
reserved-track shapes  not run                   320
=====================  ========================  ==========================

2. Run L: Main's Head Through Sign-off
======================================

L's ECO took 6,939 s on 8 threads with no DRT-1231 stop. Its round 0 made
the same changes as run r21 K's (meas_ready's clock branch, 11 balancing
pads shortened), and its repair sessions read::

   ECO insertion pads changed: 11, latest register clock 2.964 ns at u_labeler.pair_label[0][18]$_DFFE_PP_/CLK
   ECO round 1 antenna_nets 152 slew_pins 30 capacitance_pins 0 setup_wns_ns -0.437 hold_wns_ns 0.078
   ECO round 1 signal nets in markers routed again: 3 eco_slewnet_0_1 eco_slewnet_0_2 _13963_
   ECO round 2 antenna_nets 4 slew_pins 19 capacitance_pins 0 setup_wns_ns -0.380 hold_wns_ns 0.080
   ECO round 3 antenna_nets 3 slew_pins 6 capacitance_pins 0 setup_wns_ns -0.437 hold_wns_ns 0.080
   ECO round 4 antenna_nets 1 slew_pins 16 capacitance_pins 0 setup_wns_ns -0.454 hold_wns_ns 0.080
   ECO round 5 antenna_nets 0 slew_pins 16 capacitance_pins 0 setup_wns_ns -0.454 hold_wns_ns 0.080

(setup figures rounded here.) The routes of rounds 1 to 5 ended with 32,
0, 0, 0 and 0 markers. Unlike run r21 K, where 104e72c's step was checked
out only before round 3's repair, the slew buffer nets of round 0 were
routed alone from round 1's repair on, and round 2's route left no marker.

``make signoff SIGNOFF_ARGS=--record`` (groups that did not pass, with
their first lines; all others passed)::

   FAIL  rebuilt      1 of 4 items passed, 1 s
           fail views/dogf_ff_n40C_1v95.lib: 800 entries differ from build/flow/handoff/dogf_ff_n40C_1v95.lib: ...
   FAIL  electrical   17 of 19 items passed, 726 s
           fail slew/func/ss_100C_1v60: 16 pins over; worst _35080_/Y 0.7952 ns (at most 0.75), _35082_/B1 0.7952 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 16 pins over; worst _35080_/Y 0.7952 ns (at most 0.75), _35082_/B1 0.7952 ns (at most 0.75)
   OPEN  slack        41 of 42 items passed, 731 s
           fail setup/func/ss_100C_1v60: -0.4537 ns (at least 0), u_labeler.node_label[17]$_DFF_P_/Q to
           u_labeler.pair_label[0][20]$_DFFE_PP_/D; 110 of 18550 endpoints miss, by 13.9 ns in all
   PASS  lvs          11 of 11 items passed, 2331 s
   PASS  drc          3 of 3 items passed, 3676 s
   SIGNOFF FAIL dogf (not signed off): 27 passed; failed: electrical, rebuilt; open: slack;
   not applicable: frozen, levels, faults, record

The lock check passed (L ran in the main checkout). ``rebuilt`` compares
the committed views/ with the run's hand-off; L ran no ``make
release-views``, so views/ was still run r18 B's. The project's own checks
did not run in L: 6a2b0ad was committed in the main checkout while L's
sign-off stage ran, and the first of them (``make check-liberty``, which
depends on the hand-off and so on the ECO) started the ECO again, since
eco.tcl's content had changed. That make was stopped in the ECO's round 0,
before any later stage's file was written again; L's final database, GDS
and sign-off report were kept. Run M runs every project check.

3. Slew After the Antenna-only Round
====================================

Cause, read in L's repair logs: round 3's repair cleared its 6 slew pins,
and round 4's route (253 nets routed again) came back with 16. Round 4 is
the last repair round (``last_repair_round``), whose repair adds only
diodes and antenna buffers, so no repair followed, and round 5 ended the
stage with the same 16. The sign-off's worst pins are _35080_'s own
output and its load _35082_/B1 (0.7952 ns); _35080_ is an a222oi_1, for
which the kit has no larger size.

Fix (6a2b0ad, eco.tcl): the antenna-only round also runs
``upsize_slew_drivers`` on the routed parasitics (size up each slow pin's
driver; a pin that no size mends, and a driver over its capacitance limit,
get a buffer) and legalises the changed cells; it ends the stage early
only with no antenna, slew or capacitance miss. Run M's round 4 repair::

   ECO round 4 antenna_nets 1 slew_pins 16 capacitance_pins 0 setup_wns_ns -0.4537019777180453 hold_wns_ns 0.08022371882757337
   ECO routed slew drivers sized up: 2
   ECO routed slew u_resolve.u_relabel.g_lane[3].u_compose_gate.u_cell/SCE 0.773>0.648 (fanout35344 buf_6>buf_8)
   ECO routed slew u_bank6.u_macro/din0[22] 0.694>0.545 (wire29392 buf_8>buf_12)
   ECO routed slew pins left: 2 {_35080_/Y 0.795 (_35080_ sky130_fd_sc_hd__a222oi_1)} {_35082_/B1 0.795 (_35080_ sky130_fd_sc_hd__a222oi_1)}
   ECO routed slew and capacitance buffers: 1 {_09436_ (1 loads, at the driver)}
   ECO round 4 diode cells legalised: 3
   ECO round 4 nets rerouted: 7, trunk nets among them routed on the clock layers: 0

and round 5 (route 1,030 s, 0 markers)::

   ECO round 5 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.4537019777180453 hold_wns_ns 0.08022371882757337

Rounds 4 and 5 took 1,407 s. M's sign-off:

``make release-views`` then ``make signoff SIGNOFF_ARGS=--record`` in M's
worktree (4,198 s in all, the final, GDS and hand-off stages included)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 407 s
   OPEN  slack        41 of 42 items passed, 411 s
           fail setup/func/ss_100C_1v60: -0.4537 ns (at least 0), u_labeler.node_label[17]$_DFF_P_/Q to
           u_labeler.pair_label[0][20]$_DFFE_PP_/D; 110 of 18550 endpoints miss, by 13.88 ns in all
   PASS  clocks       16 of 16 items passed, 546 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  lvs          11 of 11 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 2950 s
   SIGNOFF OPEN dogf (not signed off): 28 passed; open: slack; not applicable: lock, frozen, levels, faults, record

Every other group passed (runs/signoff.csv holds M's figures; L's are in
runs/r22_L_signoff.csv, which differ from M's in cell area and wire length
only). The lock check is N/A in a worktree outside the project's folder,
as in runs r20 F and r21 I; in L, in the main checkout, it passed, and
signoff/dogf.limits.toml still equals the lock. The project's checks in
the same ``make signoff``::

   SCAN CHECK PASS chains 8 flops 7616 lengths 952 952 952 952 952 952 952 952 shifts 1940
   RESET CHECK PASS (693 core cycles checked)
   FAIL  clock.trunk        40747 shapes, 345 outside met3-met4 (621.92 um of wire), 18032 pin stack shapes ...
   PASS  padding.cells      9342 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    320 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks ...
   PASS  core_clk.insertion   2.981 ns at u_labeler.pair_label\[1\]\[25\]$_DFFE_PP_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.469 ns, earliest 2.512 ns at u_bank0.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.602 ns at u_objout.u_fifo.u_write_pointer.stage\[15\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.122 ns, earliest 1.480 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)

The Liberty and LEF checks and their bad inputs pass (the timing models
within 3.4 ps of the database at every port; 258 of 629 reserved tracks
free in the LEF). ``make signoff`` ended with ``SIGN-OFF FAILED:
check-manufacturing``. views/ now holds M's Liberty (``make
release-views``); its LEF is unchanged. The routed picture is
runs/r22_M_final.png.

Run N signed M's database off again in the main checkout at 8b0ccc7
(3,920 s): make ran no flow stage, and the sign-off gave the same
figures (runs/signoff.csv came out unchanged) with the lock check passing::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   OPEN  slack        41 of 42 items passed, 332 s
   PASS  lvs          11 of 11 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 3092 s
   SIGNOFF OPEN dogf (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

Its own checks repeat M's: scan, reset, Liberty, LEF and the clock report
pass, the manufacturability check fails on the same two items.

M is the first run since r18 B whose sign-off leaves only the slack open,
now with meas_ready meeting its budget and the core_clk insertion within
its 3.0 ns. Its setup (-0.454 ns) is 0.131 ns worse than r18 B's and
0.043 ns worse than r21 K's, on the same labeler paths. The rounds'
figures moved between -0.380 ns (round 2) and -0.454 ns (rounds 4 and 5);
what makes the difference from K (whose rounds 1 and 2 routed the marker
nets without the step of 104e72c) was not read.

4. Trunk Wire Below met3
========================

Where it comes from, read with a copy of the manufacturability check's
trunk item that also lists each shape below met3 with its net and its
distance from the net's nearest pin (a probe, not part of the
repository), on run r21 K's databases:

==================  ===============  ==========================================
Database            Below met3       Nets
==================  ===============  ==========================================
route (main's)      63.93 um, 24     clkbuf_rib_107_net 43.43 um,
                                     clkbuf_rib_13_net 15.63 um,
                                     clkbuf_rib_109_net 4.88 um
after round 1       469.14 um, 251   the 22 trunk nets that round 0 changed
                                     and routed again: 6 labeler loop clock
                                     nets, 9 balancing pad nets, 5 rib nets,
                                     obj_clk's root net and the port branch
                                     net
after round 2       664.51 um, 351   the 6 trunk nets whose pins round 1's
                                     repair changed (5 rib nets and
                                     obj_clk's root net), routed again
final               695.69 um, 372   clkbuf_spine_7_net 31.87 um (released
                                     to the router in a marker)
==================  ===============  ==========================================

Run M's final database, read the same way, has 621.92 um in 345 shapes:
214.3 um on the six labeler loop clock nets, 270.7 um on ten rib nets
that the ECO routed again, 63.9 um on the three rib nets of the route
stage, 36.5 um on obj_clk's root net, 22.0 um on eight balancing pad nets,
9.9 um on the port branch net and 4.7 um on a tap net (K's
clkbuf_spine_7_net marker did not occur in M).

Of K's 372 shapes, 224 (500.7 um of wire) touch or come within 2 um of one
of the net's own pins, and 93 (89.9 um) lie more than 20 um from any: met2
jogs between met3 pieces, such as clkbuf_rib_113_net's at y = 1,830 to
1,842 um from x = 360 to 777 um. Six of the nets were leaf nets in the
route (a gate copy and its registers, within about 40 um): round 0's
useful-skew step hung clock buffers on them, which made them trunk nets.
u_labeler.loop_clk_copy_1, for one, took two clkbuf_1 (eco_skewbuf_0_103
and _107); its route joins pair_label[0][60]'s CLK at (1,265.1, 528.7) to
eco_skewbuf_0_103's A at (1,272.4, 496.0) by a 32 um met2 run and met1,
though its guides below met3 cover only its pins' global route cells.

The probes asked whether the signal wires around the trunk make the router
go below met3, since the route_clock stage, which routes the trunk before
any signal net, leaves only 63.93 um. Each read K's round 1 database, held
every other unrouted net apart (held_nets.tcl), routed the 22 trunk nets in
detail on their own (6 threads) and measured as above:

=====  ===================================================  ==============
Probe  What else                                            Below met3
=====  ===================================================  ==============
K      (K's own round 1 route, all nets together)           469.14 um, 251
P1     nothing                                              453.78 um, 275
P3     the wires of the 186 signal nets with met3 or met4   408.51 um, 220
       in the 22 nets' met3 and met4 guides taken away
P4     also the 538 more with met1 to met3 within 2 um of   382.20 um, 209
       those nets' pins (724 in all)
P5     as P4, with the routing layers set to met3 and met4  not measured:
       for the detailed route                               225, 91, 78,
                                                            16, 16
                                                            violations,
                                                            stopped
=====  ===================================================  ==============

(P2, the routing layer setting without clearing, stopped at its start: the
router rejects ``-bottom_routing_layer`` in favour of ``set_routing_layers``,
DRT-0509; P5 uses the latter.) P1, P3 and P4 each routed clean (0
violations, 745 to 891 s). Clearing the neighbours took off at most 19%
of K's figure; loop_clk_copy_1 kept 68.7 to 73.1 um in every probe (67.1
um in K). The router's own
choice for these short nets, and not the signal wires around them, puts
most of the wire below met3; with met1 and met2 closed to it, it could not
reach every pin (P5). No flow change came of the probes. What is left to
try: keep the useful-skew buffers off leaf nets (hang them from the rib
above), so that no leaf net becomes a trunk net, and route the changed
trunk nets in a session that routes nothing else, as route_clock does.

5. Open
=======

* Setup -0.454 ns at ss on 110 endpoints (labeler node_label to
  pair_label), the same paths as in every run since r15.
* Trunk wire below met3 (section 4).
* Reserved-track SRAM stubs (listed miss).
* A clean-checkout ``make signoff`` of main's head was not run (section 1).
