..
   =========================================================================
   r28_antenna.rst : antenna ratios on the stream; runs r27, r28 and r28 S
   =========================================================================

####################################################################
Run r28: Antenna Ratios on the Stream
####################################################################

1. Runs
=======

Run r27 is main's flow at 5774706 again: ``make gds THREADS=10`` on a
fresh clone with an empty ``build/`` folder, started on 2026-12-27 at
19:39 UTC, from synthesis to GDS. It repeats run r26 clean stage by
stage (route 122 antenna nets; ECO rounds +0.012, +0.084, +0.084,
+0.089 and +0.089 ns with 133, 12, 1, 1 and 0 antenna nets; final
+0.089 ns setup, +0.081 ns hold). It was not signed off. From its global
route stage on, its processes ran at nice 19 beside run r28.

Run r28 is the flow of 1467835. Its stages from synthesis to the clock
tree were copied from run r27's build folder once r27's clock stage had
ended (20:16 UTC): 1467835 changes no input of those stages, so their
content stamps are unchanged and ``make`` built none of them again. From
the global route stage on, ``make signoff THREADS=10
SIGNOFF_ARGS=--record`` built the stages, the GDS and the hand-off
views, ran the whole ``signoff`` run and the project's checks, and ended
at 23:12 UTC. It is therefore not a whole clean-checkout run.

==============  ==========  ==========  ===============================================
Stage           r27 (s)     r28 (s)     r28 result
==============  ==========  ==========  ===============================================
global_place    1,449       (r27's)
place           366         (r27's)
clock           354         (r27's)
global_route    668         677         -0.639 ns after repair; 3 antenna nets left
route_clock     1,104       1,271       6 trunk antenna nets, 15 trunk nets in markers
route           2,083       2,326       163 antenna nets
eco             2,764       2,366       rounds 1 to 4 (section 4)
npc             485         506         one round, +0.083 ns
final           85          83          +0.083 ns, hold +0.081 ns
==============  ==========  ==========  ===============================================

Run r28 S is r28's build folder signed off again in its clone at 73a07a1,
with views/ from r28 (section 6).

2. Cause
========

The kit's cell LEF gives sky130_fd_sc_hd__diode_2's DIODE pin an
``ANTENNAGATEAREA`` of 0.4347 um2 beside its ``ANTENNADIFFAREA`` of
0.4347 um2. The cell's layout has no gate: a probe (one KLayout session
on the kit's cell GDS, not part of the flow) joined poly and diffusion to
each pin's li1 shape through licon and measured, for the 1,638 signal
pins of 387 cells (the library without its lpflow and probe cells) that
have an li1 rectangle in the LEF, the gate area (poly over diffusion)
and the diffusion beside the poly. Every pin matched its LEF gate and
diffusion areas within 0.002 um2 and 2% except the diode's, which
measured no gate. The 55 pins drawn without an li1 rectangle were not
measured.

With the LEF's value, check_antennas and repair_antennas count each
diode as gate area as well as diffusion, so a diode lowers a net's ratio
about as much as it raises the limit. The flow's diode repair therefore
passed nets that break the rule on the stream. From 1467835 on, the
global route stage makes the pin's antenna model anew without a gate
area before any check or repair (flow/dogf/global_route.tcl), and the
databases keep it from there.

The same probe on the SRAMs' GDS (the 1 kbyte macro, one pin of each
kind) measured 0.6 um2 of gate at each address, data and control input
(0.222 um2 at the clocks), where the flow's LEF copy gives 0.06 um2, and
0.554 um2 of diffusion at each data output, where the LEF gives none.
The LEF copies are thus stricter than the layouts at the SRAM pins.

3. The Stream Check against check_antennas
==========================================

scripts/check_antenna_gds.py (``make check-antenna-gds``) measures the
ratios on the GDS with the cells' and SRAMs' layouts; the rule is given
in its header. Probes streamed each run's route database with
flow/gds.py and ran it there:

=======================  ====================  =========================================
Database                 check_antennas        Stream check (pieces over the limit)
=======================  ====================  =========================================
r27 route (kit model)    122 nets              154: met1 50, met2 36, met3 44, met4 24
r27 final (kit model)    none (ECO round 5)    45 on 44 nets: met3 21, met4 24
r28 route (true model)   163 nets              141 on 139 nets: met1 60, met2 58, met3 23
r28 final (true model)   none (npc round 1)    none
=======================  ====================  =========================================

On r28's route database every net that the stream check finds is among
check_antennas' 163; the other 24 are nets into SRAM data inputs, where
the LEF copy's gate area is a tenth of the layout's. Of the 140 pieces
that both name on the same layer, 139 have ratios within 0.12% of each
other (net23689 on met1: 1158.02 and 1158); one met2 piece reads 17%
lower on the stream; that piece was not read further. The stream check
judges only the side-area rule of met1 to met5; li1 and the cut layers'
area rule are left to check_antennas.

On r27's final stream the pieces nearest their limits are clock rib
nets into balancing pads and long met4 nets into single register inputs,
each already with diodes:

.. code-block:: text

   VIOLATION clkbuf_rib_74_net on met3: ratio 4966 against 2774 (side area 1057.68 um2, gate 0.2130 um2, diffusion 0.4347 um2)
   VIOLATION net20088 on met4: ratio 5550 against 3130 (side area 882.40 um2, gate 0.1590 um2, diffusion 1.3257 um2)
   VIOLATION clkbuf_rib_22_net on met3: ratio 4678 against 2774 (side area 996.50 um2, gate 0.2130 um2, diffusion 0.4347 um2)
   VIOLATION net25307 on met4: ratio 5989 against 3652 (side area 862.48 um2, gate 0.1440 um2, diffusion 2.6298 um2)
   VIOLATION net21230 on met4: ratio 8198 against 5582 (side area 1303.44 um2, gate 0.1590 um2, diffusion 7.4547 um2)

net21230's limit stands for 7.45 um2 of diffusion, the driver and some
fifteen diodes: past the first diode each adds only 174 to the limit.

4. Repair in Run r28
====================

The global route stage's first check with the diode's true model found
1,655 violations (r27, with the kit's model: 1,640). Its five repair
iterations, now with jumpers below met4, inserted 1,247 jumpers and
5,123 diodes (r27: 4,780 diodes) and left 3 nets. The ECO then ran its
rounds on its own extraction after each route; each round adds diodes,
and a buf_8 (a buf_4 at an SRAM pin) in front of each reported input
whose net already has diodes and whose setup slack is at least 0.5 ns:

=======  ===========  ==========  ========  ==========  ===============
Round    Setup (ns)   Hold (ns)   Antenna   Slew pins   Antenna buffers
=======  ===========  ==========  ========  ==========  ===============
start                             163
1        -0.059       +0.059      184       35          14
2        +0.030       +0.057      23        8           18
3        +0.083       +0.081      2         0           0
4        +0.083       +0.081      0         0
=======  ===========  ==========  ========  ==========  ===============

Round 3's two nets were net24352 at a buf_4 input (968.90 on a layer
with no diffusion, against 400) and clkbuf_rib_38_net at a balancing
pad (7,635.79 on met3 against 6,599.24); the round's diodes cleared
both. The final layout holds 7,061 diodes (r27: 6,390) and 32 antenna
buffers (r27: 1). The ECO's insertion step changed one pad (estimated
latest register clock 3.056 to 3.033 ns).

5. Sign-off and the Project's Checks (Run r28)
==============================================

**Verdict: SIGNOFF FAIL** (``SIGNOFF FAIL dogf (not signed off): 29
passed; failed: rebuilt; not applicable: frozen, levels, faults,
record``). ``rebuilt`` failed 4 of 4 items because views/ then held run
r26 clean's views; the hand-off LEF differs from r26's only by the
``ANTENNAGATEAREA 0.06`` line now on each of its 144 inputs. Every other
group passes, ``antenna`` and ``drc`` among them.

=========================  ==============  ===============
Figure                     Run r28         Run r26 clean
=========================  ==============  ===============
Setup at ss_100C_1v60      +0.083 ns       +0.089 ns
Hold at ff_n40C_1v95       +0.081 ns       +0.081 ns
meas_ready budget at ss    +0.218 ns       +0.320 ns
Port skew, core_clk, ss    0.203 ns        0.279 ns
Clock pin slew             127.5 ps        120.4 ps
Worst slew at ss           0.67 ns         0.63 ns
Power                      141.33 mW       141.27 mW
IR drop                    1.06 mV         1.06 mV
Cell area                  699,822 um2     696,858 um2
=========================  ==============  ===============

The Liberty, LEF, scan (8 chains, 7,819 flops) and reset (693 core
cycles) checks pass, and the stream check passes:

.. code-block:: text

   met1: 97687 pieces with gates, 0 over the limit, nearest net35767 at 85% of its limit (340 against 400) (60 s)
   met2: 58953 pieces with gates, 0 over the limit, nearest net36507 at 87% of its limit (350 against 400) (94 s)
   met3: 12092 pieces with gates, 0 over the limit, nearest clkbuf_rib_38_net at 92% of its limit (7857 against 8512) (95 s)
   met4: 3703 pieces with gates, 0 over the limit, nearest net24435 at 70% of its limit (3397 against 4869) (117 s)
   PASS antenna on the stream: 0 pieces over the limit on met1,met2,met3,met4,met5

These lines come from run r28 S (section 6), which ran the check of
73a07a1; the check that run r28 ran at 1467835 printed the same counts
and verdict without the nearest pieces. Two project checks fail, as in
run r26 clean, with larger figures:

.. code-block:: text

   FAIL  clock.trunk        44259 shapes, 604 outside met3-met4 (1099.82 um of wire), 19853 pin stack shapes
   PASS  padding.cells      9509 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    322 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks
   MANUFACTURING CHECK FAIL

   FAIL  core_clk.insertion   3.031 ns at u_labeler.u_queue.g_entry\[6\].value\[2\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.443 ns, earliest 2.589 ns at u_bank4.u_macro/clk1 (limit 0.6 ns)
   PASS  obj_clk.insertion    1.550 ns at u_objout.u_fifo.u_write_pointer.stage\[11\]$_DFF_PN0_/CLK (limit 3.0 ns)
   PASS  obj_clk.skew         0.099 ns, earliest 1.452 ns at u_objout.obj_data\[28\]$_DFF_PN0_/CLK (limit 0.6 ns)
   CLOCK REPORT FAIL

The trunk wire below met3 rose from 827.05 um in 393 shapes (r26) to
1,099.82 um in 604, and the core_clk insertion from 3.007 to 3.031 ns.
Neither was read further: which trunk nets carry the new shapes, and
how much of the insertion the clock nets' added diodes and jumpers
cost, are open.

6. Sign-off Again with Its Own Views (Run r28 S)
================================================

Once views/ held this run's models (commit 73a07a1), the clone was
brought to 73a07a1 and ``make signoff THREADS=10 SIGNOFF_ARGS=--record``
ran again on the same build folder from 23:14 to 00:10 UTC; no stage was
built again, since the stages' content stamps were unchanged. It gave
**SIGNOFF PASS** (``SIGNOFF PASS dogf: 30 passed; not applicable:
frozen, levels, faults, record``), with ``rebuilt`` passing its 4 items
and the figures of section 5 unchanged (runs/signoff.csv did not
change). The project's checks gave the results of section 5 again, the
stream check now with the nearest-piece lines shown there (``SIGN-OFF
FAILED: check-manufacturing clock-report``).

This is the sign-off of the layout that 1467835's flow builds at 10
threads, but not a whole clean-checkout run: the stages before the
global route come from run r27's folder, and no run has built every
stage of 1467835 or later from an empty folder.
