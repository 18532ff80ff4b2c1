..
   =========================================================================
   r06_route_trial.rst : detailed routing trial and its diagnosis
   =========================================================================

#################################################
Run r06: Detailed Routing Trial and Wire Estimates
#################################################

1. Run
======

The clock and route stages ran on scratch copies of the stitched placement
of run r04, from commit 5919c9d with the probe buffer kept out of every
repair, on 8 threads. The detailed router was stopped by its own limit
after 20 iterations. The figures of section 3 come from probes on the
trial's clock tree database, run at the slow corner.

2. Tool Lines
=============

The detailed router started with 58,090 violations and ended with about
970, at roughly eight minutes an iteration (2.5 hours in all). The last
iterations cleared only a few markers each. Global routing printed these
lines before repair.

::

   Total          2942483        458185           15.57%             1 /  6 / 109
   TIMING global_route setup_wns_ns -3.941 setup_tns_ns -1325.645 hold_wns_ns -0.199
   [INFO GRT-0012] Found 1477 antenna violations.

A 50 um bin count of the cell area found 46 bins above 70% and the densest
at 92%.

3. Diagnosis
============

The remaining markers lay in two places. Short and spacing markers on met1
sat in the densest rows. Spacing markers on met4 sat where a reserved-track
blockage runs up to an SRAM edge beside a met4 pin. Such a pin is reached by
a stub straight out of the macro, so a blockage within one spacing of the
pin leaves the stub no legal position.

The loss of 4 ns between the clock stage and global routing is not
congestion, since the routed usage is 15.6%. The placement estimates were
made with ``set_wire_rc -layer``, and that command reads the technology
LEF's layer values, not those given with ``set_layer_rc``. The estimator's
own figures show it.

::

   slow signal C 7.79e-11 F/m   (set_wire_rc -signal -layer met2)
   slow  met2  C 1.51e-10 F/m   (set_layer_rc, max RC)
   slow clock  C 8.57e-11 F/m   (set_wire_rc -clock -layer met3)
   slow  met3  C 2.39e-10 F/m   (set_layer_rc, max RC)

Placement, the clock tree builder and every repair before global routing
therefore saw about 40% of the wire capacitance. The worst path, from
u_labeler.node_label[15] to u_labeler.pair_label[0][60], has the same cells
in both estimates. Its slack fell from +0.431 ns to -3.941 ns, and the load
on one of its buffers (place7658) rose from 0.065 pF to 0.242 pF. The clock
tree suffered the same way. Its latency at the slow corner rose from 2.9 ns
to 3.1 to 4.7 ns (1.6 ns of skew), the latest sinks being the SRAM clk1
pins, which lie at the outer end of each macro's north edge.

4. Fixes
========

The following changes go into the next run.

* ``set_corner_rc`` sets the wire values for estimates itself, for each
  corner, from the same layer values: signals take the mean of met1 and
  met3 horizontally and of met2 and met4 vertically, and clock nets take
  met3 and met4.
* A reserved-track blockage stops 3 um short of an SRAM edge where a pin on
  that edge lies within one met4 spacing of the track (383 blockage ends).
  Every such track crosses the macro, whose own met4 already occupies it.
* The global router's layer adjustments rise to 0.50, 0.40, 0.20 and 0.10
  on met1 to met4, so that its guides spread over the lightly used layers
  and leave the detailed router less to repair. The placer does not read
  them.
* The probe buffer (sky130_fd_sc_hd__probec_p_8) is excluded from every
  repair. Its output pin and supply shapes lie on met3 to met5, and the
  detailed router stopped on its net (DRT-0155).

5. Not Done
===========

No routed database was kept from this trial, so the checks on the routed
design did not run on it.
