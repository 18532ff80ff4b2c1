   =========================================================================
   release-1.0.rst : release run of the dogf block at 8a1704a
   =========================================================================

##############################################
Release 1.0 Run: Clean Checkout at 8a1704a
##############################################

1. Run
======

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` was started on a fresh
clone of commit 8a1704a with an empty ``build/`` folder, on 2026-12-23 at
20:45 UTC. It built every stage from synthesis to GDS and the hand-off
views, ran the whole ``signoff`` run, and then the project's own checks. It
ended after 213 min (12,780 s) with ``SIGN-OFF FAILED: check-manufacturing
clock-report``. Stage times:

==============  ==========
Stage           Time (s)
==============  ==========
floorplan       5
pdn             14
global_place    1,002
stitch          4
place           347
clock           184
global_route    726
route_clock     323
route           7,732
final           82
gds             11
==============  ==========

The route shared the machine with a 3-thread global-route trial for about
its first 30 minutes, and with a 4-thread ECO trial from 23:38 (section 6).

**Verdict: SIGNOFF OPEN.** The block is not signed off. The run's final
netlist passes the final gate-level simulation, equivalence, structure,
crossings and the scan shift through all eight chains, so its views are
released as release 1.0 with the open items below.

2. Sign-off Figures
===================

The ``signoff`` run printed this last line.

::

   SIGNOFF OPEN dogf (not signed off): 23 passed; open: routing, antenna, drc,
   lvs, slack, electrical, rebuilt; not applicable: frozen, levels, faults,
   record

Its figures are recorded in ``runs/signoff.csv``. The table sets them beside
the release candidate run r11 at d81ca9d (runs/r11_release_candidate.rst).

============================  =====================  =====================
Figure                        r11 (d81ca9d)          Release 1.0 (8a1704a)
============================  =====================  =====================
Setup slack, ss               -0.548 ns (124 ep.)    -0.263 ns (meas_ready)
Core setup, ss                -0.548 ns              -0.194 ns, 29 of 17,996
                                                     endpoints, 2.269 ns in all
meas_ready output, ss         -0.413 ns              -0.263 ns
Hold slack, worst corner      -0.038 ns at ff        +0.030 ns
Cell area                     600,896 um2            599,414 um2
Wire length                   3.68 m                 3.65 m
Power, tt_025C_1v80           not measured           134.2 mW
Static IR drop                not measured           0.056% vccd1, 0.059% vssd1
Router markers (check)        689                    1,140
Deck violations (DRC)         260                    397
LVS shorts                    57                     120
Antenna nets                  124                    114
Slew over 0.75 ns, ss         722 pins               476 pins (worst 3.94 ns)
Capacitance over limit, ss    15 pins                11 pins (worst 500 fF)
Clock pin slew, tt            143 ps                 141.9 ps (limit 150 ps)
Port register skew, ss        0.423 ns core_clk      0.103 ns core_clk,
                                                     0.056 ns obj_clk
Gate-level simulation         12 of 12 final fail    24 of 24 items pass
============================  =====================  =====================

The worst core setup path runs from the labeler's ``node_label[26]`` to
``pair_label[0][20]``; the worst of all is meas_ready against its pin
budget (clock insertion to its register 2.837 ns at ss). The worst slew
(3.94 ns at ``_49473_/A1`` and ``ANTENNA_294/DIODE``) and the worst
capacitance (``place20646/X``, 500 fF) are on one net, net20646: a
placement-stage buf_2 drives four loads and one diode, all within a
210 um span of the spine (positions read from the final database), so the
routed wire is likely far longer than the span; its length was not
measured. The global route stage inserted 3,847 diodes; in the final
database 1,474 nets carry diodes, 101 of them ten or more. At ff two moment table read outputs
(``dout1[19]`` 77 fF, ``dout1[10]`` 64 fF) exceed the SRAM's 27.56 fF pin
limit.

3. Rebuilt Views
================

The rebuilt check compared the committed views (run r08's) with this run's
and found 920 to 924 entries different in each Liberty file (for example
the core_clk pin capacitance, 0.0096 against 0.0451 pF); the LEF was
equal. The four views of this run (``views/dogf.lef`` and the Liberty
files at ss, tt and ff) were then copied into ``views/`` of the same
checkout, and ``signoff run signoff/dogf.toml --only rebuilt`` passed all
four views; its one failing item was the pending row ``dogf:rebuilt``,
which no longer names a failure and is removed. Those views are the ones
committed with this record, in commit 9560e58 (release 1.0); at that
commit ``signoff run signoff/dogf.toml --only rebuilt`` printed ``PASS
rebuilt 4 of 4 items passed``. The slack, electrical, antenna, routing and
clocks checks were run again at 9560e58 on the same database to try the
new pending rows: each failing item falls under its row, and no row is
left without a failure.

4. The Project's Own Checks
===========================

======================  =======  ================================================
Check                   Result   Figure
======================  =======  ================================================
Liberty, three corners  PASS     largest difference 4.9 ps (obj_data[0], ss)
Liberty, bad input      PASS     the check failed on its bad input, as it must
LEF                     PASS     220 ports, 0 differ; 258 met4 openings
LEF, bad input          PASS     the check failed on its bad input, as it must
Scan shift (final)      PASS     8 chains of 952 flops, 1,940 shifts
Reset (four-state)      PASS     693 core cycles checked
Manufacturability       FAIL     199.9 um of clock trunk wire below met3 (95
                                 shapes); 321 signal wire shapes in reserved
                                 tracks; padding held on 9,342 cells; 259 of
                                 629 reserved tracks free edge to edge
Manufacturability, bad  PASS     the check failed on its bad input, as it must
Clock report            FAIL     core_clk 3.084 ns insertion (limit 3.0),
                                 0.497 ns skew; obj_clk 1.337 ns, 0.090 ns
======================  =======  ================================================

The clock report's port register latencies at the slow corner (ns) were:

::

   port         clock     registers     gates       min      mean       max
   meas_data    core_clk        256         0     2.821     2.877     2.931
   meas_valid   core_clk          4        32     2.425     2.513     2.958
   meas_ready   core_clk          1         0     2.837     2.837     2.837
   obj_data     obj_clk          64         0     1.317     1.327     1.337
   obj_valid    obj_clk           1         0     1.324     1.324     1.324
   obj_ready    obj_clk          11         8     0.914     1.117     1.324

The sign-off's clocks check gave the mean arrival at the port registers as
2.744, 1.537 and 1.025 ns (core_clk) and 1.243, 0.675 and 0.439 ns
(obj_clk) at ss, tt and ff.

5. What Changed Against r11, and What Is Still Open
===================================================

* The clock stage connected the one sink that the tree builder dropped
  (``CLOCK sinks dropped by the tree builder and connected again: 1``,
  9,626 clock pins checked, 0 unconnected). Gate-level simulation,
  equivalence, structure, crossings, RTL comparison and scan now pass.
* The route_clock stage fixed 1,293 of the 1,304 trunk nets on met3 and
  met4 and left 11 to the detailed router; trunk wire below met3 fell from
  24.6 mm to 199.9 um, all on those 11 nets. core_clk insertion fell from
  3.731 to 3.084 ns and skew from 1.042 to 0.497 ns; the setup slack
  improved from -0.548 to -0.263 ns, and meas_ready from -0.413 to -0.263 ns.
* The detailed route ended with more markers (1,200 against 708). Of the
  routing check's 1,140, 668 lie in one 200 x 400 um box of the spine
  beside the moment table (x 1200 to 1400, y 1000 to 1400 um). A count on
  the routed database found placed cells (fill, decap and taps left out)
  covering 59% of a 140 x 100 um box inside it (x 1270 to 1410, y 1190 to
  1290 um), among them 229
  placement-stage buffers and the labeler's and moment unit's logic; 93
  markers lie against the fixed trunk nets, and 54 involve vccd1 or vssd1.
  The cause of the rise against r11 was not settled in this run.
* Setup, slew and capacitance misses and the antenna nets are what the
  closing ECO stage repairs; that stage is not part of this commit's flow.

6. Trials Beside the Run
========================

Both trials started from this run's databases, with snapshots of the flow
scripts in their own build folders.

* Antenna repair with jumpers. The global route stage was run again from
  this run's clock database on 3 threads, with ``-diode_only`` taken off
  ``repair_antennas``. It inserted 3,136 diodes and 707 jumpers, against
  3,847 diodes in the run, and left 3 antenna nets at global route against
  11; timing after repair was -0.708 ns setup and -0.216 ns hold (the run:
  -0.655 and -0.253 ns on 12 threads). It was not taken further than
  global route, so its effect on the router's markers is not known.
* Closing ECO on this run's routed database: runs/r12_eco.rst.

.. image:: release-1.0_final.png
   :width: 60%
