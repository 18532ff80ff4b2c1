   =========================================================================
   r23_slow_cells.rst : slow complex cells rebuilt in the ECO, a fourth
   timing round, and a clean-checkout build started
   =========================================================================

####################################################################
Run r23: Slow Complex Cells on the Labeler's Paths
####################################################################

1. Runs
=======

=======  =========  =======  ==================================================
Run      Commit     Threads  What ran
=======  =========  =======  ==================================================
clean    4dcac71    8        a clean clone of main's head with an empty build
                             folder: ``make signoff SIGNOFF_ARGS=--record``,
                             from synthesis on (section 6)
O        39d7967    8        run r22 M's build folder up to the route (its
                             stages' content stamps equal main's) in a
                             worktree at 4dcac71 with eco.tcl and
                             eco_timing.tcl as 39d7967 commits them: slow
                             OR cells rebuilt (the or3 and or4 forms of
                             section 3 alone, setup margin 0.05 ns as
                             before); ``make eco final gds``, ``make
                             release-views``, ``make signoff
                             SIGNOFF_ARGS=--record``
P        worktree   8        the same build folder, with every form of
                             section 3 and the setup margin of 0.15 ns;
                             rounds 0 to 3 ran with three timing rounds
                             (``last_repair_round`` 4); a fourth timing
                             round (section 4) was put in the worktree's
                             eco.tcl and Makefile while round 4's route ran,
                             so round 4's repair session and the later ones
                             ran with it; ``make eco`` then stopped after
                             round 5 (its loop still ended there), and
                             round 6 ran by hand as the Makefile now runs
                             it; ``make final gds release-views``, then
                             ``signoff run --only`` (section 5)
Q        e962b7b    8        P's build folder as it stood after round 4's
                             route, with e962b7b's ECO (P's and no setup
                             repair in a round whose routed setup meets):
                             round 4's repair session and rounds 5 and 6
                             run by hand as the Makefile runs them, then as
                             P
probes   (none)     1-4      STA sessions on M's final database and on O's
                             round 1 database (section 2)
=======  =========  =======  ==================================================

Results (sections 4 and 5 give the tool lines; setup figures at ss on
each round's own extraction):

=====================  ==================  ==================  ==================  ==================
Item                   r22 M (6a2b0ad)     O (39d7967)         P (worktree)        Q (e962b7b)
=====================  ==================  ==================  ==================  ==================
cells rebuilt,         none                21, 2, 1, 1         63, 15, 2, 0, 2     as P, then none
rounds 0 to 4
routed setup,          -0.437, -0.380,     -0.361, -0.253,     -0.258, -0.104,     as P to round 4,
rounds 1 to 6 (ns)     -0.437, -0.454,     -0.224, -0.215      -0.012, +0.003,     +0.003, +0.003
                       -0.454                                  -0.031, -0.031
last round             5                   4 (no antenna,      6                   6
                                           slew or cap miss)
sign-off setup (ns),   -0.454, 110         -0.215, 13          -0.031, 2           meets
failing endpoints
sign-off groups run    all                 all                 10 (section 5)      10 (section 5)
verdict                SIGNOFF OPEN        SIGNOFF OPEN        PARTIAL, slack      FAIL: electrical
                       (slack)             (slack)             open                (8 slew pins) and
                                                                                   the stale pending
                                                                                   row
trunk below met3 (um)  621.92              629.57              657.12              660.32
=====================  ==================  ==================  ==================  ==================

2. Diagnosis: Where the Worst Path Spends Its Time
==================================================

Run r22 M's worst path (final.timing.rpt, ss, -0.454 ns) runs from
u_labeler.node_label[17] to u_labeler.pair_label[0][20] through 28 cells.
Its three slowest stages are OR cells at their largest size::

     2    0.021    0.210    1.164    5.086 v _32138_/X (sky130_fd_sc_hd__or4_4)
     3    0.028    0.231    1.194    6.280 v _32149_/X (sky130_fd_sc_hd__or4_4)
     1    0.011    0.138    0.807    9.065 v _32422_/X (sky130_fd_sc_hd__or3_4)

A falling OR output waits for the internal NOR node to rise through three
or four p-channel transistors in series; at ss_100C_1v60 that takes 0.8 to
1.2 ns whatever the load (0.01 to 0.03 pF here), and no size of the kit
is faster. The timing repair (``repair_timing``) sizes, buffers, swaps
pins and clones, but never restructures a cell, so every ECO round since
r15 left these stages in place.

A probe listed the cells of every path within 0.3 ns of failing (287
paths, one per endpoint) by their delay: the slowest were or4 (up to
1.618 ns for an or4b_2), or3 (0.8 to 1.1 ns), then xnor3, a311o, maj3,
a2111o and a222oi_1 (0.7 to 0.9 ns). Rebuilding the six OR cells of more
than 0.5 ns on paths below 0.1 ns of slack, in the same session on M's
extracted parasitics, gave -0.406 ns (TNS 13.88 to 7.19 ns) before any
repair, and -0.156 ns estimated after ``repair_timing``; a second pass of
rebuild and repair gave -0.093 ns.

Estimate against route. Each ECO round's repair works on the routed
parasitics of the nets it leaves alone and on placement estimates for the
nets it changes; the route after it comes back slower. In M the routed
setup of each round was 0.10 to 0.16 ns worse than the repair before it
had estimated (round 1's repair -0.280 ns, round 2 routed -0.380 ns). On
O's round 1 database, the 272 endpoints within 0.5 ns of failing had
0.096 ns more slack with placement estimates on every net than with the
extracted parasitics at the median (mean 0.103 ns, 90th percentile 0.225
ns, largest 0.287 ns; the worst path -0.119 ns estimated against -0.361
ns extracted).

3. Change: Slow Complex Cells Rebuilt as Two Levels
===================================================

``rebuild_slow_cells`` (eco.tcl) runs in the ECO's change (round 0, in
eco_timing.tcl after the buffer chains) and in every timing round's repair
session before the timing repair. A cell of one of the kinds below, on a
path with less than 0.3 ns of slack, whose stage takes more than 0.5 ns,
is replaced by two levels of smaller cells of the same function, built in
the database at its place; the legalisation after the change finds them
free sites, and the repair that follows sizes them.

======  ==========================================  ==================================
Cell    Two-level form                              Stacks
======  ==========================================  ==================================
or4     nand2(nor2(A,B), nor2(C,D))                 two
or4b    nand2(nor2(A,B), nor2b(C,D_N))              two
or4bb   nand2(nor2(A,B), and2(C_N,D_N))             two
or3     nand2b(A_N=C, B=nor2(A,B))                  two
or3b    nand2(nor2(A,B), C_N)                       two
xnor3   xnor2(xor2(A,B), C)                         two
xor3    xor2(xor2(A,B), C)                          two
maj3    nand3(nand2(A,B), nand2(A,C), nand2(B,C))   three at the last stage
a311o   nand2(nand3(A1,A2,A3), nor2(B1,C1))         three at the first stage
a222oi  and3(nand2(A1,A2), nand2(B1,B2),            the kit has only a222oi_1
        nand2(C1,C2))
======  ==========================================  ==================================

First-level cells take size 2, the last the old cell's size within 2 to
4. ``make check-cell-rebuild`` (tests/check_cell_rebuild.py) evaluates
each form against the kit's Liberty functions for every input value and
checks that every input of the old cell is read and every input of a new
cell is wired once; ``make check-cell-rebuild-bad`` shows it failing on a
form with two inputs swapped (tests/cases/cell_rebuild_bad.sed). Both run
in ``make ci``. In O's sign-off the ``equiv`` and ``rtl`` groups (the
final netlist against the synthesised netlist and against the RTL,
register by register) and ``gatesim`` (the bench on the final netlist)
passed with O's rebuilt OR cells (section 5).

The setup repairs now aim 0.15 ns above zero (``eco_setup_margin``, 0.05
ns before), from the estimate against route of section 2. Run O had the
OR forms alone and the old margin; run P has all of this section.

4. Changes to the Rounds
========================

A fourth timing round (run P). P's routed setup came closer to zero in
each timing round (-0.258, -0.104, -0.012 ns; the repairs after rounds 2
and 3 estimated +0.048 and +0.009 ns), and the next round was the
antenna-only one, which repairs no timing. ``last_repair_round`` is now
5: rounds 1 to 4 repair timing, round 5 repairs antennas and slew only,
and round 6 ends the stage whatever it finds; the Makefile's loop runs to
round 6. In P the change was made in the worktree during round 4's route
session (route sessions don't read ``last_repair_round``), so round 4's
repair session and the later ones ran with it. The ECO recipe that was
running still looped to round 5 and stopped there ("no database after
the last round"); round 6 ran by hand with the same commands. P's
repair sessions from round 4 on::

   ECO round 4 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.00281730202696754 hold_wns_ns 0.08021294966392993
   ECO round 4 slow cells rebuilt: 2 {_34446_ a222oi_1 0.610 ns} {_34627_ a222oi_1 0.582 ns}
   ECO round 4 cells new or resized: 14
   ECO round 4 nets rerouted: 52, trunk nets among them routed on the clock layers: 0
   ECO round 5 antenna_nets 2 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.03089795173838171 hold_wns_ns 0.08021294966392993
   ECO round 5 antenna-only repair: no timing repair
   ECO round 6 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.030892622667712793 hold_wns_ns 0.08021294966392993

Round 4 had routed at +0.003 ns, and its repair still aimed at the 0.15 ns
margin (2 cells rebuilt, 5 resized, 9 pin swaps, +0.008 ns estimated);
round 5's route of the 52 changed nets came back at -0.031 ns. The routes
of rounds 4, 5 and 6 took 2,560 s (one worker of the third iteration ran
alone for about 30 minutes), 705 s and 862 s, each with 0 violations.

No setup repair once routed setup meets (run Q). A round whose routed
setup meets now rebuilds no cell and makes no setup repair (hold,
antenna, slew and capacitance repairs still run): every change is routed
again and moves the paths it touches. Q is P from round 4's repair
session on, with this rule (e962b7b); P's rounds 1 to 3 routed below zero,
so the rule would have changed nothing there. Q's repair sessions::

   ECO round 4 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.00281730202696754 hold_wns_ns 0.08021294966392993
   ECO round 4 setup meets on the routed parasitics: no setup repair
   ECO round 4 cells new or resized: 1
   ECO round 4 nets rerouted: 3, trunk nets among them routed on the clock layers: 0
   ECO round 5 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.00281730202696754 hold_wns_ns 0.08021294966392993
   ECO round 5 antenna-only repair: no timing repair
   ECO round 5 nets rerouted: 2, trunk nets among them routed on the clock layers: 0
   ECO round 6 antenna_nets 0 slew_pins 8 capacitance_pins 0 setup_wns_ns 0.00281730202696754 hold_wns_ns 0.08021294966392993

The antenna net of rounds 4 and 5 is net35286, the scan enable to
u_resolve.u_relabel.g_lane[3]'s sixteen capture gate copies (met2 side
area ratio 404.72 against 400); round 4's diode repair placed no diode on
it (GRT-0243, "Unable to repair antennas on net with diodes"), round 5's
inserted two on the global route.

5. Sign-off
===========

Run O's ECO took 6,009 s on 8 threads (extraction 78 s); its round 4,
the antenna-only one, found no antenna, slew or capacitance miss and ended
the stage (routes of rounds 1 to 4: 1,277, 1,013, 750 and 938 s, with 33,
0, 0 and 0 violations). Its repair sessions::

   ECO slow OR cells rebuilt: 21 {_32138_ or4_4 1.162 ns} {_32149_ or4_4 1.256 ns} {_32422_ or3_4 0.806 ns} ...
   ECO round 1 antenna_nets 150 slew_pins 26 capacitance_pins 0 setup_wns_ns -0.361 hold_wns_ns 0.077
   ECO round 1 slow OR cells rebuilt: 2 {_32292_ or4_4 1.373 ns} {_31883_ or4_1 1.442 ns}
   ECO round 2 antenna_nets 8 slew_pins 1 capacitance_pins 0 setup_wns_ns -0.253 hold_wns_ns 0.080
   ECO round 2 slow OR cells rebuilt: 1 {_32512_ or3_4 0.887 ns}
   ECO round 3 antenna_nets 2 slew_pins 17 capacitance_pins 0 setup_wns_ns -0.224 hold_wns_ns 0.080
   ECO round 3 slow OR cells rebuilt: 1 {_32060_ or4_4 1.023 ns}
   ECO round 4 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.215 hold_wns_ns 0.080

(setup and hold figures rounded here). The repairs after rounds 0 to 3
estimated -0.121, -0.018, -0.030 and -0.037 ns. O's worst path at round 3
no longer passes an OR cell: from u_labeler.carry_valid through an
xnor3_2 (1.074 ns), an a311o_4 (0.754 ns) and a maj3_4 (0.575 ns), with
the launch clock at 2.941 ns and the capture clock at 2.481 ns. Those are
the kinds that P's forms add.

``make release-views`` then ``make signoff SIGNOFF_ARGS=--record`` in O's
worktree (groups with their time; every group not listed passed)::

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  antenna      1 of 1 items passed, 508 s
   PASS  electrical   19 of 19 items passed, 776 s
   OPEN  slack        41 of 42 items passed, 785 s
           fail setup/func/ss_100C_1v60: -0.21508 ns (at least 0), u_labeler.carry_valid$_DFF_PN0_/Q to
           u_labeler.pair_label[0][20]$_DFFE_PP_/D; 13 of 18550 endpoints miss, by 1.378 ns in all
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  routing      6 of 6 items passed, 1295 s
   PASS  rtl          6 of 6 items passed, 1538 s
   PASS  lvs          11 of 11 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 4274 s
   SIGNOFF OPEN dogf (not signed off): 28 passed; open: slack; not applicable: lock, frozen, levels, faults, record

The lock check is N/A in a worktree outside the project's folder, as in
r22 M. Hold +0.080 ns, power 139.348 mW, cell area 664,311 um2 (M:
+0.080 ns, 139.371 mW). The project's checks in the same ``make
signoff``::

   SCAN CHECK PASS chains 8 flops 7616 lengths 952 952 952 952 952 952 952 952 shifts 1940
   RESET CHECK PASS (693 core cycles checked)
   LIBERTY CHECK PASS (slow, typical and fast; their bad input fails)
   LEF CHECK PASS
   FAIL  clock.trunk        40781 shapes, 350 outside met3-met4 (629.57 um of wire), 18041 pin stack shapes ...
   PASS  padding.cells      9342 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    320 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks ...
   PASS  core_clk.insertion   2.978 ns at u_labeler.pair_label\[1\]\[2\]$_DFFE_PP_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.465 ns, earliest 2.512 ns at u_bank0.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.603 ns at u_objout.u_fifo.u_write_pointer.stage\[15\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.122 ns, earliest 1.481 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)

``make signoff`` ended with ``SIGN-OFF FAILED: check-manufacturing``, as
in r22 M (trunk wire below met3 629.57 um against M's 621.92 um; 320
reserved-track shapes in both). runs/signoff.csv and views/ (Liberty;
the LEF is unchanged) are O's; the routed picture is
runs/r23_O_final.png.

P: ``make final gds release-views`` after round 6, then ``signoff run
signoff/dogf.toml --only
rebuilt,antenna,electrical,slack,clocks,routing,parasitics,equiv,rtl,gatesim``
(its own output folder, 6 jobs) beside the project's checks (``make -j4
check-manufacturing check-manufacturing-bad clock-report check-scan-final
check-reset``)::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  antenna      1 of 1 items passed, 370 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  electrical   19 of 19 items passed, 386 s
   OPEN  slack        41 of 42 items passed, 387 s
           fail setup/func/ss_100C_1v60: -0.030893 ns (at least 0), u_labeler.node_label[16]$_DFF_P_/Q to
           u_labeler.pair_label[1][32]$_DFFE_PP_/D; 2 of 18550 endpoints miss, by 0.03671 ns in all
   PASS  clocks       16 of 16 items passed, 609 s
   PASS  routing      6 of 6 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  rtl          6 of 6 items passed, 815 s
   SIGNOFF PARTIAL dogf (not signed off): 9 passed; open: slack; not run: lock, design, ...

   RESET CHECK PASS (693 core cycles checked)
   SCAN CHECK PASS chains 8 flops 7616 lengths 952 952 952 952 952 952 952 952 shifts 1940
   FAIL  clock.trunk        40762 shapes, 353 outside met3-met4 (657.12 um of wire), 18024 pin stack shapes ...
   PASS  padding.cells      9342 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    320 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks ...
   PASS  core_clk.insertion   2.977 ns at u_labeler.pair_label\[1\]\[2\]$_DFFE_PP_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.463 ns, earliest 2.514 ns at u_bank0.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.601 ns at u_objout.u_fifo.u_write_pointer.stage\[15\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.120 ns, earliest 1.480 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)

``signoff run --only drc,lvs`` was started on P's database at 10:26 UTC
and had not ended when this record was written; it is not part of it.
The other groups of the sign-off (power, ir, corners and the rest) did
not run on P, and P's Liberty and LEF checks
did not run; P's picture is runs/r23_P_final.png.

Q: as P (``make final gds release-views``, the same ``signoff run
--only`` groups, the same project checks)::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 370 s
   FAIL  electrical   17 of 19 items passed, 371 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst u_resolve.u_relabel.g_lane[3].u_capture_gate.u_cell/SCE
           0.7533 ns (at most 0.75), ANTENNA_5755/DIODE 0.7533 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 8 pins over; (the same pins)
   FAIL  slack        42 of 43 items passed, 372 s
           fail pending/*: nothing fails under the pending row dogf:slack: remove the row
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 763 s
   PASS  rtl          6 of 6 items passed, 901 s
   SIGNOFF FAIL dogf (not signed off): 8 passed; failed: slack, electrical; not run: lock, design, ...

   RESET CHECK PASS (693 core cycles checked)
   SCAN CHECK PASS chains 8 flops 7616 lengths 952 952 952 952 952 952 952 952 shifts 1940
   FAIL  clock.trunk        40759 shapes, 354 outside met3-met4 (660.32 um of wire), 18020 pin stack shapes ...
   PASS  padding.cells      9342 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    320 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks ...
   PASS  core_clk.insertion   2.977 ns at u_labeler.pair_label\[1\]\[2\]$_DFFE_PP_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.463 ns, earliest 2.514 ns at u_bank0.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.601 ns at u_objout.u_fifo.u_write_pointer.stage\[15\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.120 ns, earliest 1.480 ns at u_objout.obj_data\[10\]$_DFF_PN0_/CLK (limit 0.6 ns)

**Setup meets in Q**: every slack item passes, and the slack group fails
only because the pending row dogf:slack (written for the -0.454 ns of r22
M) now has nothing under it; that row is taken out of signoff/pending
with this record. The ECO's own figure at round 6 was +0.0028 ns.

Q's electrical miss, read: the 8 pins are the sixteen-load scan-enable net
net35286 (driver fanout35286, a buf_6) to g_lane[3]'s capture gate copies,
with its diodes. An STA session on Q's round 5 and round 6 databases with
the test ports released gave the diodes' slew as 0.730 to 0.737 ns at
round 5 (before the antenna-only round's new diode) and 0.739 to 0.753 ns
at round 6. The antenna-only round's slew mending (``upsize_slew_drivers
0.9``) takes only the pins that ``report_check_types -max_slew
-violators`` lists, plus the SRAM inputs, so a standard cell pin at 98% of
its limit is not sized; the round's diode and route then took it over.
Next step: that mending also takes standard cell pins above the share
(for example by listing violators against a limit tightened to the
share), before the last route.

Q's other groups (drc, lvs, power, ir, corners and the rest) and its
Liberty and LEF checks did not run. views/ now holds Q's Liberty (``make
release-views`` in Q; the LEF is unchanged); runs/signoff.csv stays O's,
the last run with ``--record``. Q's picture is runs/r23_Q_final.png.

6. Clean-checkout Build
=======================

A fresh clone of 4dcac71 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` (8 threads) from 05:34 UTC. Its stages so far::

   synthesis about 2 min, floorplan 9 s, pdn 21 s, global_place 3,120 s,
   stitch 5 s, place 735 s, clock 1,104 s, global_route 1,782 s

route_clock was running when the run was suspended (SIGSTOP to its
process group) from 08:03 to 09:13 UTC and from 09:45 to 10:27 UTC, so
that the ECO sessions of runs P and Q had the cores; route_clock's
recorded 10,947 s include those 6,685 s. The route stage was running when
this work was landed, and the run is stopped with it. The clean
build is thus not finished: its route, the ECO (now e962b7b's, whose
content differs from 4dcac71's, so the stage runs again in any case), the
final, GDS and hand-off stages and the sign-off remain. The clone and its
build folder are kept outside the repository; ``make signoff`` in it,
once main's head is checked out there, runs only the stages whose content
stamps changed.

Against the build folder that runs M, O, P and Q started from (stages
built in runs r19 D and r20 G, with the same content stamps): the
synthesised netlist is identical (same SHA-256), and so are the floorplan,
pdn and global placement databases. The place and clock databases differ
in their bytes while their timing reports are identical; the global route
differs: the clean build's repaired global route is at -0.614 ns (TNS
47.0 ns) against -0.659 ns (TNS 68.9 ns), from -0.784 and -0.782 ns
before the repair. So the clean build's route will not repeat M's, and
the ECO's figures of runs O to Q (made on M's route) are not the clean
build's; only its own ECO and sign-off give main's head its figures.

7. Open
=======

* Setup at ss: met in run Q (+0.003 ns) on r22 M's route with main's
  ECO (O -0.215 ns, P -0.031 ns); the clean build's own ECO has not run.
* Slew: Q's last round left 8 pins of a scan-enable net at 0.753 ns
  (limit 0.75 ns), so the sign-off's electrical check fails on Q; cause
  and next step in section 5.
* Q's and P's drc, lvs, power, ir, corners and other groups, and their
  Liberty and LEF checks, did not run (O's all passed but the slack).
* Trunk wire below met3 (own check FAIL): 660.32 um in 354 shapes in Q,
  629.57 um in O (r22 M 621.92 um); no attempt in r23.
* Reserved-track SRAM stubs: 320 shapes (listed miss).
* The clean-checkout build of section 6 reached the route stage; the ECO,
  sign-off and project checks of main's head on a clean build remain.
* The ECO's repairs still estimate changed nets from placement (section
  2); the setup margin covers the median error, not the worst.
