   =========================================================================
   r09_placement_trials.rst : placement by unit regions, three trials
   =========================================================================

####################################################
Run r09 Trials: Placement by Unit Regions and Banks
####################################################

1. Run
======

Three placements were tried from the floorplan and grid of run r08 (the
outline of RTL freeze), each carried through scan stitching, the place
stage and the clock stage of the landed scripts of the time. The trial
script is kept as ``runs/r09/global_place_regions.tcl`` with its unit
assignment ``runs/r09/units.tcl``. It was run from the repository's root
with ``FLOW_DIR`` naming a build folder of its own.

* Every cell is given a unit. Registers, clock gates and macros take it
  from their names, and logic takes the unit of the nearest named cell that
  it feeds. The survey on the synthesised netlist gave resolution 119,430,
  moment 65,273, labeler 64,456, object output 43,348, ingest 22,962 and
  about 11,000 um2 for each lane.
* Trial B: six exclusive regions (the lanes of each quarter of the spine
  with their banks' channels, the labeler, moment unit and ingest in the
  middle of the west half with the west channels next to the moment table,
  the resolution and object output in the east half with the gap beside the
  label table and the east channels), the lanes' 504 cells on their banks'
  data pins held in the first row outside each bank's halo, placement
  without timing at a density of 0.50, and a legalisation after it.
* Trial G: trial B without the held cells.
* Trial E: the held cells alone, with no regions, timing-driven placement at
  a density of 0.45.

2. Tool Lines
=============

::

   [ERROR GPL-0301] Utilization 151.304 % exceeds 100%.      (first region set, one region per lane)
   [INFO GPL-0017] Fixed instances area:       166873.795 um^2   (printed for every region)
   TIMING place setup_wns_ns -19.453 setup_tns_ns -5822.750 hold_wns_ns 0.099    (B)
   TIMING clock setup_wns_ns -17.676 setup_tns_ns -4700.428 hold_wns_ns -0.032   (B)
   TIMING place setup_wns_ns -13.203 setup_tns_ns -3397.750 hold_wns_ns 0.103    (G)
   TIMING clock setup_wns_ns -10.683 setup_tns_ns -2797.722 hold_wns_ns 0.010    (G)
   TIMING global_place setup_wns_ns -2.229 setup_tns_ns -301.352 hold_wns_ns 0.001 (E)
   TIMING global_place setup_wns_ns -0.664 setup_tns_ns -53.491 hold_wns_ns 0.004  (r08)

3. Diagnosis
============

The placer takes the area of every fixed cell in the core (taps and
blockage dummies, 166,874 um2) off each region's capacity, so a region must
hold that much more than its own cells. Regions for single lanes and for the
channels failed for that reason, and the regions were merged into six.

With regions, timing-driven placement did not get past its first buffering
pass in over ten minutes. Cells pulled out of a region piled up on its edge,
48 of them on one point of trial B's placement. A legalisation after the
placement spread them, but the resizer still stalled on the spread
placement. Run with
``-verbose``, the place stage's slew repair passed 33,000 of 35,227 drivers
in a few minutes and then did not finish within 25 minutes, with and
without the reset and scan enable nets held. The place stage took 2,269 s
(B) and 1,961 s (G) against 299 s in run r08.

The picture below shows trial B. The regions hold the units where the
floorplan puts them, and the held cells stand along the banks' edges, but
placement without timing spread the labeler's cones over its region. The
worst path of trial G, from the labeler's node labels to its pair labels,
has a 3.8 ns slew on an a222oi_1 that drives a long wire, so the clock
stage's repair ended at -10.7 ns. The half-wire length of the placement
doubled against run r08 (3.37 m against 1.58 m).

.. image:: r09_regions_place.png
   :width: 50%

Holding the banks' capture and write-back cells alone (trial E) stretches
each lane from its bank's edge to the labeler, and the timing-driven
placement came out at -2.23 ns against -0.66 ns in run r08.

=========  ================  ==================  ==================
Trial      Global placement  Place stage (WNS)   Clock stage (WNS)
=========  ================  ==================  ==================
r08        -0.664 ns         -0.774 ns           +0.013 ns
B          not timed         -19.453 ns          -17.676 ns
G          not timed         -13.203 ns          -10.683 ns
E          -2.229 ns         not run             not run
=========  ================  ==================  ==================

4. Outcome
==========

None of the three trials was carried to global routing, because each was
far outside the 0.3 ns of setup that global routing was to be judged by.
The landed flow keeps run r08's timing-driven placement at a density of
0.60. The global routes of trials B and G were stopped after 80 minutes
without a result. The region placement stays open with these causes: the
placer's regions take all fixed area off each region, they rule out
timing-driven placement, and the resizer stalls on the spread placement.
