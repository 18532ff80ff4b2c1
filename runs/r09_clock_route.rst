   =========================================================================
   r09_clock_route.rst : scripted clock tree and reordered repairs
   =========================================================================

########################################################
Run r09: Scripted Clock Tree and Reordered Route Repairs
########################################################

1. Run
======

The flow ran from the placement of run r08 through the clock stage, global
routing, detailed routing and the final stage, on 12 threads for the clock
stage and 14 from global routing on. The clock, global route and route
stage scripts, the flow library and the constraints are those of the
landed commit. The final stage ran the script as it stood before its
parasitics procedures moved to ``flow/dogf/routed.tcl``, with the same
commands.

The changes against run r08 were the following.

* The port budgets count from the clock pins (pin timing), so the tree's
  insertion lies inside the block's 35%.
* The top of the core_clk tree is built by script: one clkinv_16 trunk
  from the pin along the measurement channel to the spine, 8 spine drivers,
  83 rib drivers along the bands and 507 taps, with the tree builder only
  below the taps and balancing by delay cells (dogf Block Specification,
  section 8.1). Gate copies drive at most 8 flops within 50 um, and the
  scan enable is repaired after the tree with the test ports released.
* Global routing repairs once, with the test ports released for the slew
  and hold repairs and without buffer removal, and the antenna diodes go in
  after the repair with no slew repair after them.

2. Tool Lines
=============

The clock stage printed these lines.

::

   CLOCK gate copies: 1833
   CLOCK core_clk distribution: 2761 sinks, trunk 1137 um with 1 buffers, root at y 1934.8 um, 8 spine drivers, 83 ribs, 507 taps
   CLOCK balancing round 5: latest sink 2.903 ns against 2.874 ns, 0 delay cells added, 0 taken out
   TIMING clock setup_wns_ns -0.237 setup_tns_ns -0.237 hold_wns_ns 0.050

The clock report on the clock stage's database (placement estimates)
printed these lines.

::

   PASS  core_clk.insertion   2.926 ns at g_lane\[2\].u_lane.new_state\[23\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.368 ns, earliest 2.557 ns at u_moment.u_queue.g_slot\[2\].g_entry\[1\].value\[11\]$_DFF_P_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.301 ns at u_objout.obj_data\[20\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.103 ns, earliest 1.198 ns at u_objout.hunting$_DFFE_PN1P_/CLK (limit 0.6 ns)

Global routing printed these lines.

::

   ROUTE overflow macro_pin_tiles 0 congested_tiles 0
   TIMING global_route setup_wns_ns -1.202 setup_tns_ns -141.305 hold_wns_ns -0.185
   final |       0 |     370 |       69 |      0 |   106 |    +0.1% |   -0.473 |  -6.1 |  -7.5 |  43 | meas_ready
   [INFO GRT-0015] Inserted 3500 diodes.
   TIMING global_route_repaired setup_wns_ns -1.533 setup_tns_ns -29.533 hold_wns_ns -0.172

3. Diagnosis
============

The scripted tree meets insertion, skew and the typical-corner clock pin
slew at the clock stage, against 4.36 ns and 0.80 ns for r08's tree on the
same placement and the same estimates. Its margin on insertion is 0.07 ns,
and r08's tree grew by 7% from the clock stage to the routed database.

The global route stage's first three attempts stopped. With the diodes
ahead of the repair, the parasitics estimate that the repair needs stopped
with EST-0104 in each of three orders of estimate, legalisation and
incremental route. With the repair first, the timing repair's buffer
removal inside the incremental route overflowed an edge's usage counter
(GRT-0228). The landed order repairs first without buffer removal, then
places the diodes.

The repair on global-route parasitics took setup from -1.20 ns to -0.47 ns
and hold to +0.03 ns. The diodes then loaded 3,500 nets and moved cells in
legalisation, and with no repair after them setup ended at -1.53 ns and
hold at -0.17 ns. TNS fell from -476 ns in r08 to -29.5 ns, since no buffer
chain was built. The worst paths after the diodes are listed below.

=======  ===================================================================
Slack    Path
=======  ===================================================================
-1.533   moment table read into the resolution's capture (SRAM typical view)
-0.732   meas_ready from its register to the pin, timed from the clock pin
-0.599   ingest read pointer to a clock gate copy's enable
-0.492   lane 4's dynamic flag to the labeler's pair labels
=======  ===================================================================

The gate-enable path is the one the review of the clock section points to:
a gate copy is clocked before the registers that launch its enable.

4. Detailed Route and Final Stage
=================================

The detailed route took 5,480 s on 14 threads and the final stage 72 s.
They printed these lines.

::

   [INFO DRT-0199]   Number of violations = 62304.     (first iteration)
   [INFO DRT-0199]   Number of violations = 532.       (sixteenth iteration)
   Viol/Layer        mcon   met1   met2   met4
   Metal Spacing        0    182     31      3
   Short                0    269     44      0
   ROUTE antenna_nets 114
   TIMING final setup_wns_ns -1.542 setup_tns_ns -15.082 hold_wns_ns -0.134

The figures before and after are given in the table below (extracted
parasitics at the final stage, slow corner for setup).

======================  ==============  ==============
Figure                  r08             r09
======================  ==============  ==============
Setup WNS               -3.286 ns       -1.542 ns
Setup TNS               -363.0 ns       -15.1 ns
Hold WNS                +0.021 ns       -0.134 ns
Router markers          257             532
Antenna nets            118             114
======================  ==============  ==============

The r08 hold figure was measured with the port budgets counted from the
mean arrival. The worst setup path is still the moment table's read into
the resolution (-1.54 ns), then the ingest's read pointer into the enables
of its frame gate copies (-0.76 ns). The router ends with more markers than
in r08, most of them met1 shorts and spacing, because the scripted tree,
the 1,833 gate copies and 3,500 diodes add cells to the spine's rows.

The clock report on the routed database printed these lines. The routed
tree came out 27% above its clock-stage figure (2.926 ns), against 7% in
r08, so the scripted tree misses insertion and skew once routed.

::

   FAIL  core_clk.insertion   3.717 ns at u_ingest.sensor_model\[34\]$_DFF_P_/CLK (limit 3.0 ns)
   FAIL  core_clk.skew        0.968 ns, earliest 2.749 ns at g_lane\[5\].u_lane.prior_y_s3\[2\]$_DFF_P_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.328 ns at u_objout.obj_data\[12\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.100 ns, earliest 1.228 ns at u_objout.hunting$_DFFE_PN1P_/CLK (limit 0.6 ns)

.. image:: r09_final.png
   :width: 60%

5. Not Run
==========

No whole ``signoff`` run was made on r09, and its database is not the one
the views in ``views/`` were written from. The manufacturability check and the
stream were not run on it, and neither was the ECO stage.
