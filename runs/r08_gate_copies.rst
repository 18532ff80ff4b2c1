..
   =========================================================================
   r08_gate_copies.rst : clock gates at the leaves, 16 router iterations
   =========================================================================

###################################################
Run r08: Clock Gates at the Leaves and Longer Route
###################################################

1. Run
======

The flow ran from the placement of run r07 through the clock tree, global
and detailed routing, the final stage and the stream at commit 9d73b7b, on
12 threads. The stage scripts are those of the landed commit. Then
``signoff run signoff/dogf.toml -j 8 --record`` ran whole, and the project's
own checks ran on the final database (``make check-manufacturing
clock-report port-timing handoff check-scan-final``).

The changes against run r07 were the following.

* Every clock gate is copied per group of at most 16 flops within 80 um
  (1,093 copies), and the trees are built on core_clk and obj_clk only.
* Buffers that take sinks off a trunk net stand beside those sinks.
* Slew and capacitance are repaired again after the antenna diodes.
* The detailed router gets 15 iterations instead of four.
* The crossing schemes are listed in ``signoff/dogf.toml``.

2. Tool Lines
=============

The stages printed these lines.

::

   CLOCK gate copies: 1093
   CLOCK mixed nets split: 63
   TIMING clock setup_wns_ns 0.013 setup_tns_ns 0.000 hold_wns_ns 0.037
   TIMING global_route setup_wns_ns -1.141 setup_tns_ns -157.033 hold_wns_ns -0.055
   TIMING global_route_repaired setup_wns_ns -3.765 setup_tns_ns -476.195 hold_wns_ns 0.033
   [INFO DRT-0199]   Number of violations = 53910.
   [INFO DRT-0199]   Number of violations = 259.
   ROUTE antenna_nets 118
   route: 5792 s
   TIMING final setup_wns_ns -3.286 setup_tns_ns -363.026 hold_wns_ns 0.021

The clock report printed these lines.

::

   FAIL  core_clk.insertion   4.682 ns at u_moment.u_update.touched\[43\]$_DFFE_PN0P_/CLK (limit 3.0 ns)
   FAIL  core_clk.skew        0.924 ns, earliest 3.758 ns at g_lane\[3\].u_lane.belief\[1\]$_DFF_P_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.398 ns at u_objout.obj_data\[14\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.184 ns, earliest 1.214 ns at u_objout.u_fifo.u_write_reset.q$_DFF_PN0_/CLK (limit 0.6 ns)

3. Diagnosis
============

The routed layout is shown below.

.. image:: r08_final.png
   :width: 60%

The gate copies took the core_clk tree from 5.80 ns to 4.68 ns of insertion
and its skew from 1.86 ns to 0.92 ns after routing. Hold now meets in every
mode and at every corner. Insertion is still 1.7 ns over its target, because
the tree from the west pin to the spine is still eight buffers deep.

The detailed router ended with 259 markers after 16 iterations, against
6,170 after four. The iterations took about seven minutes each at first and
under two minutes at the end.

Setup is worse than in run r07 (-3.286 ns against -1.112 ns). The worst
paths, from the labeler's node labels to its pair labels, now pass a chain
of nine buffers (``fanout29123`` to ``wire29124``, 3.3 ns) that the second
repair after the antenna diodes put on one long net. The first repair after
global routing had left that net's slew over the limit instead.

The slow-corner slew limit is missed on 1,914 pins, the worst at the scan
enable pins of the object FIFO's gate copies (5.65 ns). The clock stage
repairs with scan_en held by case analysis, so the scan enable net, which
now reaches 1,093 more gate copies, was never buffered again.

The shift-mode hold exemption of r07's fix named the reset synchronisers
too, whose inputs are constant in shift mode, so ``exceptions`` found four
entries that match no path. They were removed after this run.

4. Sign-off
===========

The whole run ended as follows.

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
bench          PASS    16 of 16, workload 512 cycles a frame, 976 latency
coverage       PASS    99.6% lines, 99.3% branches
mutants        PASS    28 of 30, 20 of 20
gatesim        PASS
equiv, rtl     PASS
crossings      PASS    every scheme holds; the pending row was stale
slack          OPEN    setup -3.286 ns at ss (402 endpoints); hold meets
clocks         OPEN    clock pin slew over 150 ps at the typical corner
electrical     OPEN    1,914 pins over the slew limit at ss
antenna        OPEN    118 nets
routing        OPEN    257 router markers, 50 shorts
drc            OPEN    88 deck violations
lvs            OPEN    23 shorts
exceptions     FAIL    four shift-mode entries on constant reset copies
               (passes in the second run)
ir             PASS    drop under 0.1% on both rails
power          PASS
=============  ======  ==================================================

After the run the stale crossing row was taken off the pending list and the
shift-mode entries on the reset copies were removed. A second whole run on
the same database, with those changes, passed crossings and exceptions and
ended as follows. Its figures are in ``runs/signoff.csv``.

::

   SIGNOFF OPEN dogf (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

5. Next
=======

* Repair the scan enable net after the gate copies, with the test ports
  released as in the place stage.
* Limit the second repair after the antenna diodes to the nets that the
  diodes load, or buffer those nets by location, so that no long buffer
  chain forms.
* Lower the placement density, so that the cells spread along the spine
  towards the banks and the labeler's nets shorten.
* Build the core_clk trunk by hand from the pin to the spine.
