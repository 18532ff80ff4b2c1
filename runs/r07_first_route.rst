..
   =========================================================================
   r07_first_route.rst : first routed database, GDS and whole sign-off run
   =========================================================================

###############################################
Run r07: First Routed Database and Sign-off Run
###############################################

1. Run
======

The flow ran from the floorplan to the GDS with the fixes of run r06: wire
estimates from the kit's layer values, reserved-track blockages clear of the
SRAM pin stubs, and the probe buffer excluded. Placement and the clock tree
come from commit 4e1177c. Global routing, on 6 threads, used the
adjustments 0.30, 0.20, 0.10 and 0.05 of commit 3318799, and detailed
routing (four iterations) ran as that commit's route stage on 14 threads.
``signoff run signoff/dogf.toml -j 8 --record`` then ran whole on the final
database, GDS and synthesised netlist, and the project's own checks ran on
the final database.

A first try of global routing with the adjustments 0.50, 0.40, 0.20 and 0.10
still overflowed after 50 extra iterations and was stopped.

2. Tool Lines
=============

The stages printed these lines.

::

   global_place: 827 s
   TIMING place setup_wns_ns -0.774 setup_tns_ns -56.135 hold_wns_ns 0.058
   TIMING clock setup_wns_ns -0.051 setup_tns_ns -0.051 hold_wns_ns 0.036
   Total          2942152        470094           15.98%             0 /  0 /  0
   TIMING global_route setup_wns_ns -1.504 setup_tns_ns -243.025 hold_wns_ns -0.062
   [INFO GRT-0012] Found 1276 antenna violations.
   TIMING global_route_repaired setup_wns_ns -2.294 setup_tns_ns -46.402 hold_wns_ns -0.077
   [INFO DRT-0199]   Number of violations = 50893.
   [INFO DRT-0199]   Number of violations = 6170.
   ROUTE antenna_nets 89
   route: 1626 s
   TIMING final setup_wns_ns -1.112 setup_tns_ns -56.438 hold_wns_ns -0.294

The clock report (``scripts/clock_report.tcl``, extracted parasitics at the
slow corner) printed these lines.

::

   FAIL  core_clk.insertion   5.795 ns at g_lane\[5\].u_lane.state_delay\[47\]$_SDFF_PN0_/CLK (limit 3.0 ns)
   FAIL  core_clk.skew        1.862 ns, earliest 3.934 ns at u_objout.fifo_wdata\[14\]$_DFF_P_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.628 ns at u_objout.obj_data\[62\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.111 ns, earliest 1.517 ns at u_objout.hunting$_DFFE_PN1P_/CLK (limit 0.6 ns)

The manufacturability check (``scripts/check_manufacturing.tcl``) printed
these lines.

::

   FAIL  clock.trunk        13293 shapes, 3858 outside met3-met4 (6787.89 um of wire), 4355 pin stack shapes
   PASS  padding.cells      9342 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    317 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks
   INFO  reserved.srams     1356 SRAM met4 shapes in 370 reserved tracks, 166 block shapes lying on them (listed, not judged)
   INFO  reserved.free      259 of 629 reserved tracks free from edge to edge

The pin-referenced port check (``scripts/port_timing.tcl``) printed these
lines.

::

   PASS  meas_inputs.setup        4.285 ns
   FAIL  meas_inputs.hold        -1.260 ns, hold at the fast corner, endpoint u_ingest.entry[115]$_DFF_P_/D
   FAIL  meas_ready.setup        -2.642 ns, setup at the slow corner, startpoint u_ingest.meas_ready$_DFF_PN0_/Q
   PASS  meas_ready.hold          2.059 ns

3. Diagnosis
============

The routed layout (``make final-picture``) is shown below.

.. image:: r07_final.png
   :width: 60%


The clock tree is the largest fault. At placement parasitics the trial tree
of this run reached 3.51 ns to 5.05 ns. The tree is nine buffers deep from
the pin to a flop behind a clock gate. The pin buffer drives 1.4 mm of trunk
to the two roots (0.54 ns), the tree builder splits the register tree from
its own macro tree behind one more buffer (0.43 ns), five levels of the
H-tree follow, and each large gate gets two levels of its own below it
(0.55 ns). After routing, leaf nets of up to 26 flops on met1 and met2 gave
clock pin slews up to 0.74 ns at the typical corner, against 150 ps.

The picture shows the standard cells packed into the middle third of the
spine, between about 1,100 um and 2,000 um of height, while the spine's
north and south ends stay nearly empty. Global placement spreads the cells
only to its target density of 0.60, so the lanes' logic for the northern
and southern banks sits far from them and the rows in the middle are the
densest. The detailed router cleared 50,893 markers to 6,170 in four
iterations at about four minutes each. The met4 markers at the SRAM pins of run r06 are
gone (4 left). What remains is mostly met1 shorts and spacing in the dense
rows, which the router was still clearing when it stopped. Those shorts
also make LVS fail.

The 317 reserved-track shapes are the SRAM pin stubs in the 3 um gaps of
run r06, on tracks that cross a macro. The clock trunk has 6.8 mm of wire
on met1 and met2, although its global route guides lie on met3 and met4 away
from the pins, so the detailed router leaves the guides there.

4. Sign-off
===========

The whole run ended as follows. Every figure is from the slow corner
unless noted.

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
lock, design   PASS
bench          PASS    16 of 16
coverage       PASS
mutants        PASS
size, structure PASS
equiv, rtl     PASS
gatesim        PASS    24 of 24
crossings      FAIL    no [[crossing]] entry was listed
antenna        FAIL    89 nets, worst ratio 748 at an SRAM wmask pin
electrical     FAIL    872 pins over the slew limit, worst 3.8 ns
slack          FAIL    setup -1.112 ns (232 endpoints), hold -0.294 ns
clocks         FAIL    clock pin slew 738 ps at the typical corner
routing        FAIL    about 2,000 rule markers (met1 spacing 1,631)
lvs            FAIL    262 shorts, one of them vccd1 to vssd1
grid, ir       PASS
power          PASS
=============  ======  ==================================================

5. Fixes
========

The next run takes these changes.

* Every clock gate with more than 16 flops or a spread over 80 um is copied
  so that each copy drives one group of nearby flops, and the trees are
  built on the two root nets only. At placement parasitics this gave 3.12 ns
  to 4.47 ns.
* Buffers that take sinks off a trunk net stand beside those sinks.
* Slew and capacitance are repaired again after the antenna diodes.
* The detailed router gets 15 iterations.
* The crossing schemes (FIFO pointers, FIFO words, reset synchronisers) are
  listed in ``signoff/dogf.toml``.
* In shift mode the FIFO synchronisers' functional D pins lose their hold
  check, since scan_en selects the scan input while shifting.
* Still to be tried: a lower placement density, so that the cells spread
  along the spine towards the banks.

6. Not Done
===========

No ECO ran on this database. Power and static drop were judged by
``signoff`` alone. The trunk wire below met3 and the SRAM pin stubs have no
fix yet.
