   =========================================================================
   r10_clock_trunk.rst : clock trunk routed alone, ECO router crash
   =========================================================================

##################################################
Run r10: Clock Trunk Routed Alone on met3 and met4
##################################################

1. Run
======

Run r10 started from run r08's placement (the database run r09 started
from) with a snapshot of the flow scripts, and ran the clock stage and the
global route stage on 3 threads, then several trials of a new stage,
``route_clock``, on 3 threads. The detailed route of r10 was started on
6 threads and stopped by hand in its third iteration, because it could not
end within the session; no routed database of r10 exists. All figures
below are from the stages named.

2. Diagnosis
============

The routed core_clk tree of r09 came out at 3.717 ns insertion, 27% above
its clock-stage figure, and the manufacturability check on r09's final
database printed:

::

   FAIL  clock.trunk  21396 shapes, 8675 outside met3-met4 (20659.90 um of wire), 9114 pin stack shapes

met1 and met2 carry about 0.89 ohm per um at their width, against 0.16 on
met3 and met4, so a trunk on them is slower than the clock stage's
estimate, which takes the met3 and met4 values.

The trunk nets (1,304 nets under the clock_2cut rule) were then routed
alone on r10's global route database, each other signal net held apart
from its pins and guides, in four trials:

=====  ==========================================================  ===================
Trial  Change                                                      Trunk wire below met3
=====  ==========================================================  ===================
a      the global route stage's guides                             21,365 um
b      as a, with the two-cut vias also in the other orientation   21,365 um (same routes)
c      the trunk routed globally again, alone                      21,046 um
d      as c, with the signal layer range narrowed to met3-met4     0 um
=====  ==========================================================  ===================

Routed alone, the trunk still left met3 and met4 in trials a to c, so the
cause is not congestion in the spine. The guides were the cause: the
global router gave trunk nets long met2 guides in spite of the clock layer
range (clkbuf_spine_4_net had a met2 guide from y 1428 to 2029 um, and in
trial c the router's own report showed a met2 demand of 952 with 1,304
clock nets found). With the signal range narrowed to the clock layers in
a session that routes only the trunk, the global router used met3 and met4
alone, and the detailed router followed:

::

   ROUTE clock trunk guides below met3 longer than a gcell: 0
   [INFO DRT-0199]   Number of violations = 3953.     (first iteration)
   [INFO DRT-0199]   Number of violations = 68.       (tenth iteration)
   ROUTE clock trunk nets fixed 1294, left routed in markers 10
   PASS  clock.trunk  26654 shapes, 0 outside met3-met4 (0.00 um of wire), 11257 pin stack shapes

The markers that stay after ten iterations are met3 spacing, mostly within
one rib net, and a few via shorts; further iterations took minutes each
and left 67. The nets named in a marker are left ROUTED, so that the
detailed route stage can still repair them.

3. Fix
======

The ``route_clock`` stage (``flow/dogf/route_clock.tcl``, commit d89c39f)
sits between global and detailed routing. It holds every other signal net
apart from its cell pins and guides, routes the trunk globally with the
layer range narrowed to met3-met4 and in detail for ten iterations, puts
the other nets back, and encodes each trunk net's wire again as FIXED
(``flow/dogf/wires.tcl``), which the detailed router keeps as it stands.
The re-encoding was checked on all 1,304 trunk nets of r09's routed
database: every wire's ops and data came out equal apart from the wire
type.

Two ways of holding the other nets failed first: as special nets, the
router stopped on their guides (DRT-0218), and with their guides removed
it crashed writing their pins' access points back.

4. ECO Router Crash
===================

The ECO stage's detailed router crashed (signal 11 in
``dbWireEncoder::newPath``) writing back even an untouched routed
database. The clock_2cut rule named met1 to met4 only, and the router looks
up the rule's layer for each path of a net under it, pin access on li1
included. With li1 and met5 rules added in the session, a detailed route
of r09's routed database finished and wrote back (532 markers, as before).
The clock stage now gives the rule every routing layer (commit d89c39f).

The ECO stage was then tried on r09's routed database, with the two rules
added by its change script. Its repairs ran on extracted parasitics:

::

   ECO chain buffers removed: 12
   final |  +0.1% |  297 resized | 91 buffers | 282 nets repaired     (design rules)
   final |  -0.520 WNS (estimate) | 1 violating endpoint: meas_ready  (setup)
   [INFO RSZ-0032] Inserted 114 hold buffers.   (hold WNS +0.080 estimated)

Its detailed route then stopped in the second round with
``[ERROR DRT-1231] Pin _29737_/S0 does not have access point``, on a cell
that the repair had not touched. The ECO stage stays outside the flow; the
next step is to take the wires of the nets at such a pin away and route
again.

5. Clock Sinks
==============

r10's clock stage (the same placement and script as r09) left one gate
copy's clock pin unconnected; the release run found it
(runs/r11_release_candidate.rst, section 3). The clock stage fixed in commit 620e35f
was run on this placement and connected it again.

6. Not Run
==========

r10 has no routed, final or signed-off database. Its global route stage
on 3 threads gave -0.646 ns setup and -0.049 ns hold after its diodes,
against -1.533 and -0.172 ns for r09 on 14 threads and -0.663 and -0.001 ns
for the release run on 12 threads, all three after a clock stage with the
same timing (-0.237 and +0.050 ns). The runs differ in thread count, r10's
clock rule also names li1 and met5, and the release run placed afresh;
which of these moves the global route stage's result was not looked into.
