   =========================================================================
   r15_eco.rst : the closing ECO on run r14's route, and the ECO in the chain
   =========================================================================

#############################################################
Run r15: Closing ECO on the Spread Route, Final from the ECO
#############################################################

1. Runs
=======

Each trial ran ``make eco`` on a copy of run r14's build folder (its
route database and marker report, runs/r14_spread_route.rst), in a
worktree of the named scripts:

=====  =============================  =======  ==========================================
Trial  Scripts                        Threads  Change in the ECO stage
=====  =============================  =======  ==========================================
E      3eb9215 with the escape fix    6        trunk nets in the route's markers set
       of 0974676                              ROUTED; padding fix and one-iteration
                                               diode repair (e9c783b)
F      0974676                        5        E and the buffers between a failing
                                               output port and its register removed
G      1e493cd                        8        F and a clock buffer beside a register
                                               far from its leaf
H      c1bf5f4                        9        G and new diodes on trunk nets taken
                                               out; the final stage reads the ECO's
                                               database
=====  =============================  =======  ==========================================

E was then taken through ``make signoff THREADS=6 SIGNOFF_ARGS=--record``
with the final stage reading its database (the change of c1bf5f4 applied
to its worktree); H through ``make signoff THREADS=12
SIGNOFF_ARGS=--record``. F was stopped in its third round and G in its
second, once E's sign-off had shown the open trunk nets; H was meant to
mend them and did not (section 5). Trial I (1e92e20, 8 threads, not kept)
tried another way and stopped after its first round (section 5).

2. Tool Lines
=============

Start of every trial (run r14's route, read from its own extraction)::

   TIMING eco_start setup_wns_ns -0.463 setup_tns_ns -15.243 hold_wns_ns 0.049
   DRV eco_start slew_pins 282 capacitance_pins 0 fanout_pins 16
   ECO start antenna_nets 152
   ECO trunk nets in markers set ROUTED: 31

E::

   ECO cells new or resized: 340
   ECO nets rerouted: 991
   ECO round 1 antenna_nets 156          (detailed route 549 s, 0 markers left)
   [INFO GRT-0015] Inserted 593 diodes.
   ECO round 2 antenna_nets 0            (detailed route 747 s, 0 markers left)

F and G::

   ECO buffers removed between failing output ports and their registers: 2 place14993 place28865
   ECO clock buffers beside far registers: 1 {u_objout.obj_valid$_DFFE_PN0P_/CLK (525 um)}    (G)
   (setup repair, estimated)  final ... -0.197 ... u_labeler.pair_label\[0\]\[68\]$_DFFE_PP_/D   (G)
   ECO round 2 antenna_nets 1            (F)

The first form of G's clock buffer (``insert_buffer`` with one load pin)
stopped the session::

   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   Signal 11 received

so the buffer is now built in the database (1e493cd).

3. Trial E's Sign-off
=====================

::

   SIGNOFF FAIL dogf (not signed off): 20 passed; failed: antenna, parasitics,
   clocks, rebuilt; open: routing, drc, lvs, slack, electrical; not applicable:
   lock, frozen, levels, faults, record

============================  =====================  =====================
Figure                        r14 (route)            r15 E (ECO)
============================  =====================  =====================
Routing check                 37 markers, 14 shorts  0 markers, 0 shorts;
                                                     25 trunk nets open
Deck violations (DRC)         25                     1 (npc.2)
LVS                           14 shorts              25 opens (the same
                                                     trunk nets), 0 shorts
Antenna nets                  152                    0 (the antenna check
                                                     failed only because
                                                     its pending row named
                                                     no failure)
Parasitics                    pass                   25 nets without
                                                     parasitics (the same)
Setup, ss                     -0.463 ns (91 ep.)     -0.344 ns (75 ep.,
                                                     7.53 ns in all)
meas_ready                    -0.324 ns              -0.322 ns
Hold, ff                      +0.049 ns              -0.024 ns on 2
                                                     endpoints (object
                                                     FIFO scan data)
Slew over 0.75 ns, ss         282 pins (0.90 ns)     44 pins (0.848 ns at
                                                     u_bank5 din0[6])
Clock pin slew, tt            183.29 ps              181.34 ps
Cell area                     658,230 um2            661,800 um2
Power, tt                     139.15 mW              138.24 mW
============================  =====================  =====================

The npc.2 violation stands at the left edge of an and2_0 (``_37658_``)
that abuts a decap_12; r14 had it at the same place. The project's own
checks on E: Liberty (three corners), LEF, scan shift (8 x 952) and reset
pass; the manufacturability check fails (25 trunk nets without wires, 325
signal wire shapes in reserved tracks; padding holds on all 9,342 cells);
the clock report fails on core_clk skew (0.681 ns, insertion 2.952 ns), read
on a database whose 25 trunk nets have no wire.

4. Diagnosis
============

* E's router cleared every marker, including the 42 of the route stage
  (all of them between fixed trunk nets and signal nets), once the trunk
  nets named by those markers were set ROUTED.
* E's sign-off found 25 trunk nets open (routing check) and without
  parasitics (parasitics check). Queried on E's database: each of them has
  its global route guides but no wire, and each got new diodes in the
  diode round (clkbuf_rib_12_net: 10 pins in the route, 13 after the ECO).
  The round destroyed their wires, like any net whose pins change, and the
  round's detailed route did not build them again, while it did route the
  other 291 nets of the round. Why the router passed them over was not
  found; H keeps the trunk out of the diode rounds instead.
* E kept the clock pin slew miss of run r14 (181 ps) and meas_ready
  (-0.322 ns); G's changes are aimed at those two.

5. Trial H: the ECO in the Chain
================================

H ran the ECO stage of c1bf5f4 (2,191 s on 9 threads, 52 s of it the
extraction) and then ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
in the same worktree; runs/signoff.csv is this run's. Its log::

   ECO buffers removed between failing output ports and their registers: 2 place14993 place28865
   ECO clock buffers beside far registers: 1 {u_objout.obj_valid$_DFFE_PN0P_/CLK (525 um)}
   ECO cells new or resized: 330
   ECO nets rerouted: 965
   ECO round 1 antenna_nets 158          (detailed route 376 s, 0 markers left)
   ECO round 1 diodes on trunk nets taken out: 84
   ECO round 2 antenna_nets 1            (detailed route 658 s, 0 markers left)
   ECO round 2 diodes on trunk nets taken out: 48
   ECO round 3 antenna_nets 1            (detailed route 884 s, 1 marker left)

The final stage printed ``TIMING final setup_wns_ns -0.308 setup_tns_ns
-6.960 hold_wns_ns -0.025`` and ``DRV final slew_pins 33 capacitance_pins
0 fanout_pins 5``. The sign-off::

   SIGNOFF FAIL dogf (not signed off): 20 passed; failed: parasitics, clocks,
   rebuilt; open: routing, antenna, drc, lvs, slack, electrical; not
   applicable: lock, frozen, levels, faults, record

============================  =====================  =====================
Figure                        r15 E                  r15 H
============================  =====================  =====================
Routing check                 25 opens               25 opens (the same
                                                     trunk nets), no marker
DRC                           1 (npc.2)              1 (npc.2, same place)
LVS                           25 opens               25 opens, no short
Antenna nets                  0                      1 (clkbuf_rib_17_net,
                                                     ratio 3333 on met3)
Parasitics                    25 nets                25 nets
Setup, ss                     -0.344 ns (75 ep.)     -0.308 ns (78 ep.,
                                                     6.96 ns in all)
meas_ready                    -0.322 ns              meets
Hold, ff                      -0.024 ns (2 ep.)      -0.025 ns (2 ep.)
Slew over 0.75 ns, ss         44 pins                33 pins (0.848 ns at
                                                     place21886/A)
Clock pin slew, tt            181.34 ps (obj_valid)  180.31 ps on 7 pins of
                                                     another obj_clk leaf
                                                     (read_gray[0])
Cell area                     661,800 um2            661,479 um2
Power, tt                     138.24 mW              138.22 mW
============================  =====================  =====================

* Taking the new diodes off the trunk nets did not keep their wires: the
  same 25 trunk nets came out in pieces (clkbuf_rib_36_net in 11 pieces).
  The diode repair itself takes the wires of the nets that it repairs
  away, and the round's router did not build these again.
* Trial I (8 threads, on r14's route) detached the trunk's wires from their
  nets while the diode repair ran, to attach them again after it; a bare
  session on r14's route had shown the wire of clkbuf_rib_12_net back with
  its 480 ops after a detach and attach. After its first round the stage
  stopped with ``FLOW ERROR: trunk net core_clk got a new wire during the
  diode repair``: the port net core_clk, which carries the trunk's rule,
  had a wire again after the repair. The change was not kept, and the flow
  stays as H ran it.
* meas_ready meets its budget once the two buffers at the pin are gone.
* The project's own checks on H: Liberty (three corners), LEF, scan shift
  (8 x 952) and reset pass. The manufacturability check fails (25 of 1,847
  trunk nets without whole wires; 325 signal wire shapes in reserved tracks;
  padding held on all 9,342 cells; 259 of 629 reserved tracks free). The
  clock report fails on core_clk skew, 0.685 ns (insertion 2.952 ns), read
  with the 25 trunk nets open; obj_clk 1.897 ns and 0.465 ns, the ECO's
  clock buffer at obj_valid included.
* The npc.2 violation (an and2_0 abutting a decap_12) is left for the
  placement's padding list, which reruns every stage.

6. Pending List
===============

``signoff/pending`` was rewritten from H's failures. On H's database,
``signoff run --only rebuilt,parasitics,antenna,slack,electrical,clocks,routing``
with that list gave OPEN for each of the seven checks (every failing item
under its row, no row without a failure). The drc, lvs, clock_report and
manufacturing rows were written from H's sign-off output and were not run
again with the new list.
* The obj_valid leaf's slew is mended; the next worst obj_clk leaf (seven
  FIFO read-pointer registers, up to 200 um from the stock tree's leaf
  buffer) is at 180 ps. The obj_clk tree below its root is the stock tree
  builder's.

.. image:: r15_final.png
   :width: 50%
