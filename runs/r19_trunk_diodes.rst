   =========================================================================
   r19_trunk_diodes.rst : trunk diodes at the clock stage, route markers
   =========================================================================

#######################################################################
Run r19: Trunk Diodes at the Clock Stage, Route Markers by Cell Moves
#######################################################################

1. Runs
=======

=======  =======  =======  ===================================================
Run      Commit   Threads  What ran
=======  =======  =======  ===================================================
T        b80b1fc  6        the clock stage's new diode step (section 2) on
                           run r18 B's clock database, then route_clock.tcl
                           on it (a trial folder; the global route stage was
                           left out, so the trunk had no diodes but these)
S        737f3c0  3 and 2  the 1,071 nets on the SRAMs' top and bottom edge
                           pins routed alone (route_clock.tcl's way of
                           holding the other nets aside) on run r18 B's
                           global route database, once with the
                           reserved-track blockages ending 0.3 um from the
                           macro edge (S03) and once with the floorplan's
                           3 um (S3)
E0       89cba3b  1        the ECO's round 0 (section 3) on run r18 B's
                           route database and markers, in a trial folder
D        b80b1fc  8, 14    run r18 B's build folder copied, then ``make
         to                route_clock THREADS=8`` (clock, global_route and
         d61b552           route_clock stages again) and ``make final
                           THREADS=14`` in a worktree; the ECO's first
                           start (6932665) stopped after round 1's route on
                           a net without a wire, the second (d61b552) was
                           stopped by hand in round 3 (section 5)
R2       d61b552  14       D's round 2 start (eco.round2.odb) with the wires
                           of u_resolve.cluster_map[198]'s six nets taken
                           away, routed by the ECO's route session in a new
                           session, in a trial folder
R2B      41487dc  4        D's round 2 start as it was, routed by the new
                           route session (section 5), in a trial folder
D2       41487dc  14       D's build folder with R2's routed database as
                           round 2's route: rounds 2 to 5 by a script that
                           runs the Makefile's loop, then the final stage
=======  =======  =======  ===================================================

Runs before D's clock stage (floorplan to place) are run r18 B's, from a
fresh clone at c53250b; their files were unchanged since then.

2. Trunk Antennas: Diodes at the Clock Stage
============================================

Cause, from run r18 (runs/r18_antenna_round.rst section 3): with the trunk
routed alone, 19 rib nets broke the met3 side-area rule at small inputs
(balancing delay cells and clkbuf_2 pads of 0.213 um2, clkinv_4 taps of
1.152 um2), each reached by a met3 piece that joins the rib's driver only
through met4. The ECO's diode repair then put diodes where its legaliser
found room, and the diodes' links ran on met1 and met2 far from either pin,
which the manufacturability rule counts as trunk wire below met3.

Fix (b80b1fc, clock.tcl): before the clock stage's last legalisation, every
input with less than 2 um2 of gate (ANTENNAGATEAREA in the cell LEF) on a
trunk net whose pins span more than 40 um gets two free sites on both sides
(``set_placement_padding -instances``); once the cells are mirrored, a
diode_2 is placed abutting each such cell on its pin's side and joined to
the net. The span limit leaves out the tap nets (at most 37 um in run B) and
the pad nets (17 um); the rib, spine, trunk and port nets are in.

Run D's clock stage::

   CLOCK trunk inputs for diodes: 896 on 896 cells
   CLOCK trunk diodes placed: 896, inputs left without one: 0
   TIMING clock setup_wns_ns -0.485 setup_tns_ns -7.604 hold_wns_ns 0.034

(run B: -0.434 ns at the same point). The targets were 301 clkbuf_2, 195
clkdlybuf4s25_1, 186 clkinv_4, 160 clkdlybuf4s15_1, 46 clkdlybuf4s50_1,
7 clkbuf_16 and 1 clkbuf_8 inputs. The legalisation that makes their room
moved no cell more than 22.5 um (trial T, on B's tree).

==============================  ========  =========  =========
Trunk routed alone              Run B     Trial T    Run D
==============================  ========  =========  =========
Trunk nets over the antenna     19        1          2
rule (route_clock)
Trunk wire below met3 at        0         0          (not read)
route_clock, manufacturability
check
==============================  ========  =========  =========

The nets left over, read in D's antenna report and database:

* clkbuf_rib_44_net at clkbuf_pad_27/A (ratio 2,751.70 against 400): its
  diode abuts the pad on the pin's side, but the router joined the two only
  through met4, so the met3 piece on the pin has no diode.
* clkbuf_rib_113_net at clkbuf_pad_513/A: its diode was placed beside it at
  the clock stage, but the global route stage's legalisation (after its
  repairs and its 4,718 diodes) moved the pad 14 um and the diode 19 um
  away. 39 of the 896 diodes no longer abut their cells after that stage
  (857 do). Locking the clock stage's diodes and their cells in the global
  route stage's legalisations would keep them; not run.

3. Route Markers at the Trunk: Cell Moves in the ECO
====================================================

Cause: the route stage ends with markers that it cannot clear, each between
a fixed trunk net and a signal net on met1 (42 in runs r14, r17 and r18 B).
The four read in run B's route database each lay between a signal cell's
pin and the trunk cell or diode that it abuts (for example _41727_/A, a
nand3_1 ending at x = 837.20 um, where the clkbuf_8 of
clkbuf_tap_119_net begins). The ECO released each such trunk net to the
router (ROUTED), and the router rerouted it with met1 and met2 well away
from its pins: 233.8 um of trunk wire below met3 on 28 nets in run r17 K.

Fix (89cba3b, eco.tcl round 0): for each marker with one fixed trunk net and
a signal net, the signal net's cell nearest the marker (within 0.5 um) moves
away from the trunk cell to the nearest free place within twelve sites
along its row or two rows up or down, with one free site on both sides
beyond the block's padding; its nets are routed again as changed nets. Only
the trunk nets of markers that no move clears are set ROUTED. Each repair
round also releases the trunk nets named in its own route's markers, for
the next route (the round's marker report is deleted before each route).

==========================  ==================  ============
Round 0                     Run B (old rule)    Trial E0 and run D
==========================  ==================  ============
Route markers               42                  42 (E0), 29 (D)
Signal cells moved          none                31 (E0), 19 (D)
Trunk nets released         31                  2 (E0), 3 (D)
==========================  ==================  ============

D's route ended with 29 markers after 15 iterations (22 on tap nets, 5 on
rib nets, 2 on spine nets; run B: 42), and 136 antenna nets (B: 152).

4. Reserved-Track SRAM Pin Stubs (trial S)
==========================================

The 325 shapes in reserved tracks (run r18 B) are the met4 stubs by which
the router leaves the SRAMs' top and bottom edge pins. Read on B's final
database: 279 SRAM signal pins overlap a reserved track's wire, 62 of them
reached by a met4 stub outside the macro.

A via from met3 onto such a pin inside the macro's outline does not fit the
kit's rules. The pins are met4, 0.38 um wide and 1.06 um deep from the edge
(sky130_sram_2kbyte_1rw1r_32x512_8's LEF, din0[0] for example); the
macro's met3 obstruction begins 0.62 um inside the edge; the kit's M3M4_PR
via has met3 to +-0.16 um and met4 to +-0.165 um about its cut. With its
met4 inside the outline the cut's centre lies at least 0.165 um inside, so
its met3 reaches 0.325 um and stands 0.295 um from the obstruction, short
of met3's 0.3 um spacing. A stub beside the track is narrower than met4's
0.3 um width wherever the pin overlaps the track by more than 0.08 um, which
holds for all 62.

Trial S routed only the 1,071 nets on the SRAMs' top and bottom edge pins:

=================================  ============  ===================
Reserved blockage ends             Markers       Kind
=================================  ============  ===================
3 um from the macro edge (S3)      0             (stubs in the gap)
0.3 um from the macro edge (S03)   398           329 met4 spacing to the
                                                 blockages, 53 shorts,
                                                 16 NS metal
=================================  ============  ===================

With the gap closed, the router still leaves the pins on met4 through the
blockage rather than by a via or a met4 jog inside the macro's outline.
So the pin stubs stay a listed miss: the kit SRAM's pin and obstruction
geometry leave no other access that the router takes. A hand-made access
(a met4 jog inside the outline, below the macro's met4 obstruction at
0.62 um, to a track beside the reserved one) was not tried.

5. Run D's ECO
==============

From the stage's logs (14 threads)::

   TIMING eco_start setup_wns_ns -0.560 setup_tns_ns -24.373 hold_wns_ns 0.037
   ECO start antenna_nets 136
   ECO signal cells moved off trunk cells: 19
   ECO trunk nets in markers set ROUTED: 3
   ECO useful skew buffers: 13
   ECO cells new or resized: 847
   ECO round 1 nets given guides: 1
   ECO time detailed_route_1 689 s
   TIMING round1 setup_wns_ns -0.436 setup_tns_ns -17.314 hold_wns_ns 0.079
   ECO round 1 antenna_nets 151 slew_pins 23 capacitance_pins 1
   ECO round 1 trunk nets in markers set ROUTED: 1
   ECO route attempt 1 stopped at pin u_resolve.cluster_map\[198\]$_DFFE_PN0P_/RESET_B (DRT-1231): wires of 6 nets destroyed
   [INFO DRT-0199]   Number of violations = 2526.     (round 2, after 10 iterations)
   TIMING round2 setup_wns_ns -0.409 setup_tns_ns -19.167 hold_wns_ns 0.074
   ECO round 2 antenna_nets 8 slew_pins 13 capacitance_pins 1
   ECO round 2 trunk nets in markers set ROUTED: 53
   ECO route attempt 1 stopped at pin u_resolve.cluster_map\[198\]$_DFFE_PN0P_/RESET_B (DRT-1231): wires of 6 nets destroyed
   [INFO DRT-0199]   Number of violations = 863.      (round 3, after 10 iterations)

(run B at the same points: -0.463 ns at the start, -0.377 ns after round 1,
-0.315 ns after round 2, no DRT-1231.)

The first attempt of the first round's route ran clean: every net got a
wire, the far register's clock buffer net among them (eco_clknet_0, which
had come out of the incremental global route without guides and, before
d61b552, stopped the stage with ``round 1 left 1 nets without a wire``).

From round 2 on, each route stopped at once on a register pin without an
access point (DRT-1231), and the stage's retry, a second ``detailed_route``
in the same session after taking away the wires of that cell's six nets,
began from 7,847 violations and ended at 2,526 (round 2) and 863 (round 3).
The header of eco.tcl already records that a second detailed route in one
session does not behave like the first (run r15 H). Run D was stopped by
hand during round 3's repair.

Trial R2 took the same six wires away from D's round 2 start and routed it
in a new session: it passed the pin access and ended with no violation
(``Number of violations = 0``, 671 s). So the retry now runs in a session
of its own (41487dc): a route that stops on DRT-1231 takes away that cell's
wires, saves the round's start without its fillers, and writes the status
``reroute``, and the Makefile starts the round's route again, at most five
times. Trial R2B ran the new route session on D's round 2 start: it stopped
on the same pin after 642 s, and saved and wrote ``reroute`` (432 s more);
its second session was not run, since R2 is that session.

Run D2 carried D on from R2's routed database with the new ECO. Round 2's
repair (its own extraction)::

   TIMING round2 setup_wns_ns -0.411 setup_tns_ns -19.229 hold_wns_ns 0.074
   ECO round 2 antenna_nets 8 slew_pins 13 capacitance_pins 1
   ECO round 2 trunk nets in markers set ROUTED: 0

Round 3's first route session stopped on the same pin again (DRT-1231 at
u_resolve.cluster_map[198]'s RESET_B) and the Makefile's loop started its
second session, which routed clean (``Number of violations = 0``, 588 s).
The pin loses its access in every round after the first, so its cause lies
in what the rounds leave near it; it was not read. Round 3's repair::

   TIMING round3 setup_wns_ns -0.467 setup_tns_ns -17.281 hold_wns_ns 0.079
   ECO round 3 antenna_nets 2 slew_pins 14 capacitance_pins 1

(run B after round 3: -0.318 ns.) Trunk wire below met3 on round 3's routed
database, read as above: 1,572.29 um in 362 shapes. 881.51 um of it lie on
the two rib nets whose own antenna breaks the route_clock stage had left
(clkbuf_rib_113_net 635.99 um, clkbuf_rib_44_net 245.52 um, section 2):
the ECO's diode repair gave them diodes, and the next route routed each
whole rib net again on the signal layers. The rest: 227.36 um on the gate
copy nets with useful-skew buffers, 338.98 um on clknet_0_obj_clk_regs, and
124.44 um on four more rib, spine and tap nets. D2 went on into round 4 and
was stopped by hand when this record was written.

D's first round's routed database, drawn by flow/dogf/final_picture.tcl:

.. image:: r19_round1.png
   :width: 50%

Trunk wire below met3 on the first round's routed database (the project's
manufacturability check, per net, read by a copy of the check that prints
each net's sum; run B's database at the same point read the same way):

==================================  ===================  ===================
Trunk nets by kind                  Run B, round 1       Run D, round 1
==================================  ===================  ===================
tap nets                            322.65 um, 17 nets   none
rib and spine nets                  316.71 um, 15 nets   71.01 um, 2 nets
pad nets                            13.85 um, 3 nets     none
gate copy nets (loop_clk*) with     569.66 um, 11 nets   227.36 um, 6 nets
useful-skew buffers
clknet_0_obj_clk_regs, with the     162.72 um            338.98 um
far register's clock buffer
Total                               1,385.59 um          637.35 um, 153
                                                         shapes
==================================  ===================  ===================

Two causes remain that the diodes and the cell moves do not reach:

* The ECO's useful skew puts clkbuf_1 buffers on a clock gate copy's output
  net, which then feeds a buffer and so is a trunk net under the rule, but
  has no clock_2cut rule and is routed as a signal net.
* The far register's clock buffer hangs on a trunk net 528 um from the
  register, and that net is routed again by the ECO with the signal layers.

Both need the ECO to route the trunk nets that it changes on met3 and met4
only, as the route_clock stage does with a global route of its own on the
clock layers; not written.

6. CI
=====

``make ci`` now runs with three jobs side by side (``make -j3 -O ci`` in
the README, 63142a7 on main, 0e698cc on its branch): the source-only
sign-off groups, the model and the reset check run while the flow places.
A fresh clone of 0e698cc with an empty HOME ran ``.ci/run`` on 4 threads
and passed in 3,514 s, while run D's ECO ran on 14 threads on the same
machine. The last CI run on record (737f3c0, the CI's own machine and its
8 threads) passed in 4,438 s. Placement still takes most of the time.

7. Open
=======

* Run D2 was stopped by hand in round 4 (section 5): no final database of
  the head's flow exists yet, and so no sign-off run.
* The register pin that loses its access point in every ECO round after
  the first (u_resolve.cluster_map[198]'s RESET_B); each such stop costs a
  route session (about 10 minutes, and 7 more to save).
* Trunk wire below met3 (section 5): every trunk net that the ECO changes
  (diodes on the two rib nets left over from section 2, useful-skew buffers
  on gate copy nets, the far register's clock buffer) is routed again whole
  on the signal layers; the ECO needs a global route of its own on met3 and
  met4 for them. The clock-stage diodes that the global route stage's
  legalisation moves (39 of 896, one of them behind a leftover rib net) are
  not locked there.
* Setup at ss, -0.323 ns in run r18 B; run D2 read -0.467 ns after its
  third round (r18 B: -0.318 ns), with two rounds left that it did not run.
* Reserved-track SRAM pin stubs (section 4): a listed miss.
