   =========================================================================
   r11_release_candidate.rst : release candidate run of the dogf block at d81ca9d
   =========================================================================

##################################################
Run r11: Release Candidate, Clean Checkout at d81ca9d
##################################################

This run was made as the release run of release 1.0 and failed on a
functional fault (section 3). Release 1.0 comes from the later clean-checkout
run at 8a1704a, recorded in release-1.0.rst.

1. Run
======

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` was started on a fresh
clone of commit d81ca9d with an empty ``build/`` folder, on 2026-12-23 at
15:33 UTC. It built every stage from synthesis to GDS, ran the whole
``signoff`` run, and then the project's own checks. It ended after
13,449 s (3 h 44 min) with ``SIGN-OFF FAILED: signoff check-scan-final
check-manufacturing clock-report``. The stage times were:

==============  ==========
Stage           Time (s)
==============  ==========
floorplan       5
pdn             12
global_place    1,085
stitch          3
place           323
clock           203
global_route    793
route           8,202
final           107
gds             19
==============  ==========

The detailed route shared the machine with other runs for part of its
time (about 7 of its 12 threads were busy on average), so its time is not
a measure of the stage.

**Verdict: SIGNOFF FAIL.** The block is not signed off, and this run does
not release it for integration: its final netlist is functionally wrong
(section 3). The committed views in ``views/`` stay those of run r08.

2. Sign-off Figures
===================

The ``signoff`` run printed this last line.

::

   SIGNOFF FAIL dogf (not signed off): 14 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, clocks, constrained; open: routing, antenna,
   drc, lvs, slack, electrical, rebuilt; not applicable: frozen, levels, faults,
   record

Its figures are recorded in ``runs/signoff.csv``. They are set beside the
last whole run on r08 (the figures the README gave before this run) in the
table below.

============================  ===============  ===============
Figure                        r08              Release run
============================  ===============  ===============
Setup slack, ss               -3.286 ns        -0.548 ns (124 endpoints, 20.4 ns TNS)
meas_ready output setup, ss   not measured     -0.413 ns
Hold slack, worst corner      +0.021 ns        -0.038 ns at ff (9 endpoints)
Cell area                     564,295 um2      600,896 um2
Wire length                   3.47 m           3.68 m
Router markers                257              708 (689 in the routing check)
Deck violations (DRC)         88               260 (m1.2 first, 207)
LVS shorts                    23               57
Antenna nets                  118              124
Slew over limit, ss           1,914 pins       722 pins (worst 3.60 ns)
Clock pin slew, tt            205 ps           143 ps (limit 150 ps)
Port register skew, ss        not measured     0.423 ns core_clk, 0.066 ns obj_clk
Power, IR drop                123.5 mW; 0.06%  not measured (workload fails)
============================  ===============  ===============

The sign-off's clocks check passed every item, clock pin slew and port skew
included. It failed only because the pending row ``dogf:clocks`` no longer
named a failure, so that row is removed.

3. The Functional Fault
=======================

The structure, crossings, constrained and equivalence checks all name one
gate copy and its three flops:

::

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven":
        u_moment.u_queue.g_slot[0].g_entry[0].u_entry_gate.u_cell_copy_4.CLK
   fail clocks: 3 of 7616 registers' clocks and edges differ from the synthesised netlist:
        u_moment.u_queue.g_slot[0].g_entry[0].value[38], ...value[39], ...value[41]

The clock pin of that moment-queue gate copy is unconnected, so its three
flops are never clocked. The gate-level simulation of the final netlist
fails in 12 of its 12 final-netlist runs (for example ``workload seed 1:
list of frame 1 word 1: expected 000101a0b8048000, seen
000101a138048000``). Power and IR drop could not be measured, because both
need the workload's activity on the final netlist. The project's scan shift
check fails chain 3 (``scan_out[3] never shows its pattern within 960
shifts``), which was not traced further; an unclocked flop in that chain
would give this result. The RTL comparison also reports 164 registers'
next states and 519 SRAM inputs as different; those differences were not
traced in this session, and the synthesised netlist's comparison differs
only in the three clocks.

The cause was found by tracing the pin through the clock stage on run r08's
placement (a copy of the stage script with a probe after each step):

::

   TRACE before cts: clkbuf_tap_209_net
   TRACE after cts: NULL
   [INFO CTS-0010]  Clock net "clkbuf_tap_209_net" has 12 sinks.
   [INFO CTS-0098] Clock net "clkbuf_tap_209_net"
   [INFO CTS-0099]  Sinks 11

The tree builder was given 12 sinks on that tap and built a tree for 11,
leaving the twelfth unconnected. Runs r09 and r10 have the same unconnected
pin (their clock stages ran on the same placement); r09 had no whole
sign-off run, so it was not seen there.

The fix (commit 620e35f) records each tap's sinks before the tree builder
runs, connects a dropped sink to the net of its tap's tree whose driver
stands nearest to it, and stops the stage if any clock pin of a register,
latch, clock gate or SRAM is left unconnected. On r08's placement the
stage then printed:

::

   CLOCK sink dropped by the tree builder: u_moment.u_queue.g_slot\[0\].g_entry\[0\].u_entry_gate.u_cell_copy_4/CLK, connected to clknet_1_0__leaf_clkbuf_tap_209_net
   CLOCK sinks dropped by the tree builder and connected again: 1
   CLOCK clock pins checked: 9626, unconnected: 0
   TIMING clock setup_wns_ns -0.237 setup_tns_ns -0.237 hold_wns_ns 0.050

With the reconnection taken out of a copy of the script, the same stage
stopped with ``FLOW ERROR: 1 clock pins unconnected:
u_moment.u_queue.g_slot\[0\].g_entry\[0\].u_entry_gate.u_cell_copy_4/CLK``,
so the guard is seen to fail on the unrepaired tree. The fix has been run
only through the clock stage; no routed database or whole sign-off run has
it yet.

4. The Project's Own Checks
===========================

======================  =======  ================================================
Check                   Result   Figure
======================  =======  ================================================
Liberty, three corners  PASS     largest difference 4.9 ps (obj_data[0], ss)
Liberty, bad input      PASS     the check failed on its bad input, as it must
LEF                     PASS     220 ports, 258 of 629 reserved tracks open
LEF, bad input          PASS     the check failed on its bad input, as it must
Scan shift (final)      FAIL     chain 3 length 0; the other seven 952
Reset (four-state)      PASS     693 core cycles checked
Manufacturability       FAIL     24.6 mm of clock trunk wire below met3;
                                 319 signal wire shapes in reserved tracks;
                                 padding held on 9,342 cells
Manufacturability, bad  PASS     the check failed on its bad input, as it must
Clock report            FAIL     core_clk 3.731 ns insertion, 1.042 ns skew;
                                 obj_clk 1.313 ns, 0.106 ns
======================  =======  ================================================

The clock report's port register latencies at the slow corner (ns) were:

::

   port         clock     registers     gates       min      mean       max
   meas_data    core_clk        256         0     3.015     3.070     3.113
   meas_valid   core_clk          4        32     2.617     2.695     3.062
   meas_ready   core_clk          1         0     2.937     2.937     2.937
   obj_data     obj_clk          64         0     1.290     1.303     1.313
   obj_valid    obj_clk           1         0     1.281     1.281     1.281
   obj_ready    obj_clk          11         8     0.888     1.085     1.281

5. What Failed or Went Unchecked
================================

* The rebuilt check had no file to compare: the target built the hand-off
  views after the ``signoff`` run. The Makefile now builds them first
  (commit 6698c05). The views the run built were checked by the
  Liberty and LEF checks above but are not committed, because they come
  from a functionally wrong netlist.
* Power and IR drop were not measured (section 3).
* The detailed route left 708 markers after its 16 iterations; the
  closing ECO stage is not part of the flow, so nothing repaired them.
* Setup misses by 0.548 ns at ss, worst from the ingest's read pointer to
  a frame gate copy's enable (design review finding 5), and meas_ready
  misses its pin budget by 0.413 ns. Hold misses by 0.038 ns at ff, after
  the antenna diodes, which no repair follows.
* The routed core_clk tree misses insertion (3.731 ns) and skew (1.042 ns);
  the trunk has 24.6 mm of wire on met1 and met2. The route_clock stage
  that keeps the trunk on met3 and met4 (runs/r10_clock_trunk.rst) came
  after this commit.

.. image:: r11_release_candidate_final.png
   :width: 60%
