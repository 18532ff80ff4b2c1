   =========================================================================
   r12_eco.rst : closing ECO on the release run's routed database
   =========================================================================

##################################################
Run r12: Closing ECO Trial on Release 1.0's Route
##################################################

1. Run
======

Run r12 ran the ECO stage (``flow/dogf/eco.tcl`` with
``flow/dogf/eco_timing.tcl``) on the routed database of the release run at
8a1704a (runs/release-1.0.rst), with a snapshot of the flow scripts in its
own build folder, on 8 threads. Three changes to the stage were tried in
it for the first time (section 2). A first trial on 4 threads without the
third change made the same repair and was stopped in iteration 8
of its detailed route, with nearly the same markers (14,964 after the first
iteration, 2,927 after iteration 7). Run r12 itself ended with an error
in its second round, after its first detailed route (2,516 s), so it saved
no database and no sign-off run was made on it (section 4). Its figures are
the stage's own log lines.

2. Changes Tried
================

* Output port buffers. The meas_ready register stands 417 um from its
  port buffer in the release run, because its other loads sit inside the
  block, and drives the whole wire to the pin: 1.227 ns clock to output at
  0.103 pF (global route estimate). A failing output port's buffer that
  stands more than 50 um from its driver is moved beside the driver, and
  legalised with the other changed cells (cells that moved are no longer
  held in place). The log printed::

     ECO port buffers moved beside their drivers: 1 {output24293 (meas_ready, 417 um, slack -0.263 ns)}

* DRT-1231. The stage's router had stopped on r09's database with
  DRT-1231 on a pin of an unchanged cell. The route now runs under
  ``tee -variable``; on DRT-1231 it reads the pin from the message,
  destroys the wires of every signal net on that pin's cell and routes
  again, at most five times, and stops on any other error. DRT-1231 did
  not occur in this run, so the retry has not yet been exercised on a
  database. A test in a bare OpenROAD session showed that ``tee``
  captures the message of a command that stops with an error and that the
  pin name is read from it.
* Fixed settled wires. Before each detailed route, every signal net whose
  wire no marker of the last detailed route names is encoded FIXED
  (47,163 nets, 548 left open, 12 s). This did not change the outcome:
  the first iteration left 14,901 markers against 14,964 without it, so
  the change was taken out of the stage again after this run.

3. Figures
==========

The stage read the route's parasitics from an extraction in its own
session and printed the same figures as the sign-off's slack and
electrical checks of the release run:

::

   TIMING eco_start setup_wns_ns -0.263 setup_tns_ns -2.532 hold_wns_ns 0.030
   DRV eco_start slew_pins 476 capacitance_pins 11 fanout_pins 18
   ECO start antenna_nets 114

The repairs then ran in 62 s: ``repair_design`` resized 236 cells and
inserted 67 buffers on 244 nets; ``repair_timing`` took setup from -0.370
to -0.065 ns (estimated, meas_ready the only endpoint left) with 21
resizes, 4 buffers and 1 clone; hold repair inserted 35 buffers, from
+0.030 to +0.081 ns. These are estimates with placement parasitics on
the changed nets, not routed figures. 332 cells were new, resized or
moved, and the wires of 926 nets were taken away for routing again.

The detailed route's markers by iteration were:

==========  ========
Iteration   Markers
==========  ========
0           14,901
1           6,474
2           5,986
3           4,306
4           3,677
5           3,337
6           3,036
7           2,517
8           2,427
9           2,299
10          1,836
==========  ========

The route stage of the release run had left 1,200. After this first
detailed route the stage counted 138 antenna nets, against 114 at its
start, so it began a diode round. The diode repair inserted 559 diodes
(501, 24, 13, 16 and 5 in its five iterations) and took the clock rule off
two trunk nets (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clkbuf_rib_65_net``, and ``clkbuf_rib_58_net``). The legalisation that
follows then stopped the stage: ``DPL-0011 Padding check failed (3898)``
and ``DPL-0033 detailed placement checks failed``, listing 252 cells,
among them scan flops, gate copies and repair buffers.

4. Diagnosis
============

A detailed route of the unchanged routed database on 3 threads, stopped
in its first iteration, had 839 markers at 80% of it; with the ECO's
changes the first iteration ended at 14,901. So the markers come from the
926 nets routed again, not from the router taking every net again (its
track assignment handles every net's guides in both cases: 245,446 and
248,063 vertical wires). Most of those nets come from
``repair_design``: a resized cell changes its pin shapes, so every net on
it is routed again, and each lies in the spine's most crowded rows.

The diode round is a second fault of the stage. ``repair_antennas``
legalises its diodes itself while the routed cells are locked, and the
padding check after the legalisation of the changed cells fails; which
neighbours break the padding was not traced. Its global router also took
the clock rule off two trunk nets, which the manufacturability rules do
not allow.

The stage stays out of the flow's chain: the final stage still reads the
route stage's database. The next attempt should touch fewer nets (repair
the slew misses at the diodes, where they arise, in the global route
stage, and let the ECO resize only where a routed path fails), place
diodes with the padding in force and keep the trunk's rule, and exercise
the DRT-1231 retry.
