..
   =========================================================================
   r25_register_names.rst : register names that the sign-off's comparison
   with the RTL can match, and the ECO's launch pads, port branch check and
   rounds; the layout of main's RTL again
   =========================================================================

####################################################################
Run r25: Register Names, Launch Pads and the Layout Again
####################################################################

1. Runs
=======

=========  =========  =======  ================================================
Run        Commit     Threads  What ran
=========  =========  =======  ================================================
names      4e7c1da    1 each   ``signoff run --only rtl`` on two unplaced
                               databases, one from each synthesis (section 2)
trial      fff36d5    3        run r24 A's route (3155e85's synthesis and
                               stages) with this ECO, in a worktree of its
                               own; stopped in round 4's route once run B
                               had passed it (section 3)
B          caa132f    12       an empty build folder in a worktree: ``make
                               route`` at 4e7c1da (the stages to the route
                               have the same content at caa132f), ``make eco
                               final gds release-views final-picture`` at
                               fff36d5 (section 4), then ``make npc final
                               gds release-views final-picture`` at caa132f
                               (section 5)
B1         fff36d5    14       ``make signoff SIGNOFF_ARGS=--record`` on B's
                               build folder before the npc stage, in the
                               main checkout; stopped in the project's
                               checks (section 5)
B2         caa132f    14       the same after the npc stage (section 6)
B3         39823b1    10, 14   B's build folder up to the route, the ECO, npc,
                               final, GDS and hand-off stages at 39823b1's
                               flow (worktree), then ``make signoff
                               SIGNOFF_ARGS=--record`` in a clone of main
                               at 39823b1 (section 8)
probes     (none)     1-2      STA sessions on run r24 A's final database
                               (sections 2 and 3)
=========  =========  =======  ================================================

2. The rtl Group: Register Names
================================

Run r24 A's ``rtl`` group failed on 164 registers (6 differ, 158 unmatched,
93 more undecided and left to random cycles). Its points file names
u_labeler.pair_label[1][0] to [5] as differing and
u_labeler.pair_label[0][6] to [11] as found only in the final netlist,
while the labeler's pair_label is an array of 32 labels of 6 bits in the
RTL (dogf_labeler.sv).

The synthesis read pair_label as a memory (read_slang infers one from
every unpacked array), and the memory passes merged its 32 write ports
into wide ports and then widened the memory to 2 words of 96 bits
(opt_mem_widen), so memory_map named its flops pair_label[0][0] to [95]
and pair_label[1][0] to [95]. A name such as pair_label[1][0] is the
RTL's name of another bit (pair 1, bit 0). The
moment unit's part_vx and part_vy and the labeler queue's pending_entry
were read as memories too (synth.log: "Mapping memory").

``read_slang --no-implicit-memories`` (4e7c1da) reads unpacked arrays as
registers, and the flops are named pair_label[0] to [191]. With each
synthesis written into an unplaced database of its own (read_verilog,
link_design, write_db), ``signoff run --only rtl`` gave::

   synthesis of 3155e85's flow:   SIGNOFF PARTIAL ... open: rtl (the same
                                  points as run r24 A: 6 differ, pair_label;
                                  phase recoded; 10 registers of the netlist
                                  without a partner)
   synthesis of 4e7c1da:          rtl passes, with "nothing fails under the
                                  pending row dogf:rtl"; 3 of 24,212 compare
                                  points (the multiplier's step counters)
                                  rest on 20,000 random cycles

The same names came out of 307b149's synthesis, whose run r23 O passed the
group; why the comparison matched them there was not read. The new
synthesis has 37,808 cells (37,793 before) and 520 um2 more area; its
starting utilization is 0.4542 (floorplan check of run B).

The four-state reset check passes on it (693 core cycles), and fails on its
bad input.

3. ECO Changes
==============

Each change below comes from reading run r24 A's final database and its
ECO logs.

Launch pads. Every failing path of A's final database (paths read up to 20
for each failing endpoint) started at one of four registers: g_lane[0]'s
dyn (196 paths), g_lane[1]'s dyn (6), u_labeler.upper_valid[1] (15) and
upper_valid[0] (5). The two dyn registers' data pins had 1.716 and 1.380
ns to spare, while their outputs missed by 0.230 and 0.115 ns. A's timing
repair had stopped at about -0.21 ns on its own estimate in each of its
rounds (-0.214, -0.211, -0.207, -0.215 ns), so further rounds alone would
not have closed these paths, and the capture registers' late clock
(pair_label[0][68] at 2.964 ns) left no room for a later clock under the
3.0 ns insertion limit. In a probe on A's final database, clkbuf_pad_656,
the clkdlybuf4s15_1 above lane 0's dyn, made a clkbuf_2 took the worst
slack from -0.230 to -0.186 ns and the total from -5.192 to -3.355 ns.
The change now takes the pad above each start register of a failing path,
worst first, to the next faster master while the worst slack holds, the
total gains 0.01 ns and the register's clock stays within 0.55 ns of the
latest register clock (eco_skew.tcl).

Port branches. A's change gave meas_ready's register a branch with
clkdlybuf4s50_1 for an estimated clock of 2.725 ns and port slack of +0.139
ns; routed and extracted they were 2.992 ns and -0.148 ns. Each timing
round now reads the branches on its own extraction and moves the delay cell
to the next faster master while the port misses (eco_ports.tcl). On A's
final database this took clkdlybuf4s25_1: port +0.141 ns, clock 2.704 ns
(mean 2.812 ns).

Insertion. A's change took out clkbuf_pad_812 to bring the latest register
(u_resolve.centre[0], 3.087 ns) earlier, read a setup of -8.561 ns and put
the pad back; clkbuf_pad_812/X then stayed a setup endpoint of the
session's timer at -8.561 ns, and the change's setup repair ended with
"Unable to repair all setup violations" against it. The trial's first
change under 14245ab did the same. A pad is no longer taken out
(fff36d5).

Rounds. Timing repair now runs in rounds 1 to 6 (four before); then while
antenna, slew or capacitance misses remain, rounds of diodes, antenna
buffers and slew mending follow, and round 9 ends the stage whatever it
finds. A ended with one antenna net after its single antenna-only round.

The trial ran these changes on run r24 A's route (3 threads). Its change
made lane 0's dyn pad a clkbuf_2 (setup -0.554 to -0.408 ns on the route's
parasitics, total -21.621 to -8.163 ns) and found no other pad to change.
Its rounds routed at::

   ECO round 1 antenna_nets 175 slew_pins 25 capacitance_pins 0 setup_wns_ns -0.318 hold_wns_ns 0.078
   ECO round 2 antenna_nets 17 slew_pins 4 capacitance_pins 0 setup_wns_ns -0.288 hold_wns_ns 0.078
   ECO round 3 antenna_nets 10 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.228 hold_wns_ns 0.079

against -0.635, -0.530 and -0.336 ns in A (runs/r24_arithmetic.rst
section 5). Its repairs ended at -0.107, -0.051 and -0.023 ns on their own
estimates (A: -0.214, -0.211, -0.207 ns). Round 1's repair session moved
meas_ready's branch to clkdlybuf4s25_1 (port -0.140 to +0.149 ns). The
trial was stopped in round 4's route, when run B had passed it; it made
no final database.

4. Layout of Run B
==================

Run B started from an empty build folder at 4e7c1da (12 threads; the trial
ran beside it on 3 threads until B's ECO began). Its stages, at ss with
placement parasitics up to the clock stage and global route parasitics
after it, against run A:

============================  =========  ===================  ==================
Stage                         Time (s)   B: WNS, TNS (ns)     A: WNS, TNS (ns)
============================  =========  ===================  ==================
global_place                  1,605      -2.809, -454.5       -3.059, -616.0
place                         380        -2.663, -415.8       -2.515, -628.0
clock                         327        -0.045, -0.045       -0.288, -4.482
global_route, repaired        656        -0.639, -16.38       -0.646, -59.23
route_clock                   1,062
route                         1,571      46 markers, 123      
                                         antenna nets
============================  =========  ===================  ==================

The floorplan check passes on B's placement (starting utilization 0.4542).
The global route has no overflow; its hold after repair is -0.005 ns, which
the ECO's hold repair takes.

The ECO (fff36d5) took 2,683 s. On the route's extraction setup stood at
-0.181 ns (total -0.965 ns, 335 slew pins); after round 0's slew repair it
was +0.024 ns, so the launch pad and useful skew steps found no failing
path. The port branch gave meas_ready clkdlybuf4s50_1 (estimated port
+0.243 ns), and the insertion step stopped at once: the latest register,
u_resolve.b_pending at 3.048 ns, lies under clkbuf_pad_993, already a
clkbuf_2. Round 0 rebuilt 46 slow cells and changed 788 in all. The rounds,
each on its own extraction::

   ECO round 1 antenna_nets 131 slew_pins 8 capacitance_pins 0 setup_wns_ns -0.000 hold_wns_ns 0.081
   ECO round 2 antenna_nets 6 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.037 hold_wns_ns 0.080
   ECO round 3 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns -0.066 hold_wns_ns 0.080
   ECO round 4 antenna_nets 1 slew_pins 4 capacitance_pins 0 setup_wns_ns 0.026 hold_wns_ns 0.080
   ECO round 5 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.025 hold_wns_ns 0.080
   ECO round 6 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.025 hold_wns_ns 0.080

(round 1's setup is -0.0005 ns). Round 1 moved meas_ready's branch to
clkdlybuf4s25_1 (port +0.037 to +0.327 ns, its register's clock 2.552 ns
against a mean of 2.751 ns). Rounds 2, 4 and 5 met setup and made no setup
repair; round 3's repair followed the diodes of round 2, whose route lost
0.103 ns. Round 6 found nothing to mend and ended the stage, so no
antenna-only round ran. The final stage took 77 s and the GDS 11 s; the
hand-off views followed. The LEF is identical to the committed one; the
three Liberty models are new and are in views/. The routed layout is in
runs/r25_B_final.png.

Which part of B's gain over A comes from the new synthesis and which from
the ECO cannot be told apart from these runs: B's route already stood at
-0.181 ns and +0.024 ns after the slew repair (A's route: -0.697 ns and
-0.554 ns), and the trial shows the ECO's part on A's route.

5. The npc Stage
================

The first sign-off of B's final database (``make signoff
SIGNOFF_ARGS=--record`` in the main checkout at fff36d5, run B1) passed 29
groups and failed one, drc::

   FAIL  drc          3 of 4 items passed, 1844 s
         fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1432.06, 1091.98) in dogf, (898.46, 1209.30) in dogf
   SIGNOFF FAIL dogf (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

Its make was stopped in the project's checks after the Liberty check
(passed), when the Makefile was changed for the stage below.

Both markers stand 0.08 um right of an and2_0's left edge: _38826_
(mirrored row) beside an a222oi_1, and _45793_ beside an o21ai_0. The kit's
GDS (read with KLayout) gives the and2_0's npc as a band from edge to edge
(y 0.975 to 1.345 um) with a tab above it 0.16 um from the left edge (x
0.16 to 0.53 um, y 1.345 to 1.9 um). The o21ai_0's npc meets its right edge
up to y 1.705 um and the a222oi_1's up to 1.35 um, so each leaves a notch of
0.16 um beside the tab, against the rule's 0.27 um. The and2_1 has the same
outline, pins and function, and its npc is the band alone.

The new npc stage (caa132f) runs the ECO's rounds once more on the ECO's
database, with flow/dogf/eco_npc.tcl as the change: every and2_0 with a
cell abutting its tab side becomes an and2_1. The ECO's round loop moved
from the Makefile into flow/eco_rounds.sh, which both stages run, and the
final stage reads npc.odb. In B the change took 13 cells (among them the
two of the markers; the others stood beside an xor2_1, nor3_2, o22ai_1,
a22o_1, and2_1, nand3_1, and3_1, o31ai_1, nand2_1 and two tap cells) and
rerouted 39 nets; its round 1 (route 229 s) found::

   ECO round 1 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.026 hold_wns_ns 0.080

and ended the stage (460 s in all). The final stage (96 s), GDS (12 s)
and hand-off views followed again; the LEF is unchanged and the Liberty
models in views/ are these.

6. Sign-off of Run B
====================

Run B2 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on B's build
folder (after the npc stage) in the main checkout at caa132f, whose flow
files equal the worktree's, so no stage was built again. signoff/pending
held only the project's own rows (manufacturing and clock); the rows of
r24 A's rtl, antenna and slack misses had been taken out before B1::

   PASS  drc          3 of 3 items passed, 2101 s
   PASS  lvs          11 of 11 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 720 s
         note: not a full proof: 3 of 24212 compare points rest on 20000 random cycles (u_resolve.u_multiply.operand_step[3], u_resolve.u_multiply.out_step[3], u_resolve.u_multiply.partial_step[3])
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS dogf: 30 passed; not applicable: frozen, levels, faults, record

Every group that applies passes: lock, rebuilt, design, size, structure,
bench, equiv, crossings, coverage, grid, antenna, macros, parasitics,
electrical, slack, placement, corners, clocks, constrained, exceptions,
power, sdc, gatesim, mutants, routing, ir, rtl, lvs, drc and goals.
runs/signoff.csv holds B2's figures (``--record``). From its report:

=============================  ==========================================
Figure                         Run B2
=============================  ==========================================
Setup, ss_100C_1v60            +0.026 ns (node_label[28] to
                               pair_label[151]); meas_ready +0.340 ns
Hold, ff_n40C_1v95             +0.080 ns
Port skew, core_clk at ss      0.290 ns (meas_ready's register at 2.418
                               ns, mean 2.708 ns; limit 0.5 ns)
Clock pin slew, tt             121.2 ps (limit 150 ps)
Slew, ss                       0.630 ns at u_bank4's addr1[2] (limit 0.75)
Power, tt workload             141.27 mW (macros 82.81 mW)
IR drop                        1.06 mV on vssd1 (0.059%)
Cells                          37,798 after synthesis (34,992 logic and
                               7,819 registers in signoff's count)
Coverage, mutants              99.6% lines, 99.3% branches; 93.3%, 100%
=============================  ==========================================

The project's checks in the same make run::

   LIBERTY CHECK PASS (slow, typical, fast; and the bad inputs fail)
   LEF CHECK PASS
   SCAN CHECK PASS chains 8 flops 7819 lengths 978 978 978 977 977 977 977 977 shifts 1992
   RESET CHECK PASS (693 core cycles checked)
   FAIL  clock.trunk        43393 shapes, 325 outside met3-met4 (786.39 um of wire) ...
   PASS  padding.cells      9509 padded cells, 0 with a neighbour within one site
   FAIL  reserved.tracks    325 signal wire, 0 grid and 0 pin shapes in 629 reserved tracks ...
   FAIL  core_clk.insertion   3.054 ns at u_resolve.job\[1\]$_DFF_PN0P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.515 ns, earliest 2.539 ns at u_ingest.meas_ready$_DFF_PN0_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.510 ns (limit 3.0 ns)
   PASS  obj_clk.skew         0.099 ns (limit 0.6 ns)

The manufacturability and clock report misses stay rows of
signoff/pending, as before.

=====================  ==================  ==================
Figure                 r24 A (full)        r25 B2
=====================  ==================  ==================
Verdict                SIGNOFF OPEN        SIGNOFF PASS
Setup WNS              -0.230 ns, 45       +0.026 ns
meas_ready budget      -0.148 ns           +0.340 ns
Hold WNS               +0.080 ns           +0.080 ns
Antenna nets           1                   0
rtl group              164 registers       passes
core_clk insertion     3.094 ns            3.054 ns
core_clk skew          0.435 ns            0.515 ns
Trunk below met3       1,094.55 um         786.39 um
Reserved-track shapes  327                 325
Power (tt)             142.6 mW            141.27 mW
=====================  ==================  ==================

7. Open
=======

- In B2, core_clk insertion is 3.054 ns at u_resolve.job[1], over the 3.0
  ns target; run B3 (section 8) takes it to 2.993 ns.
- The clock trunk's wire below met3 (B3 911.79 um, B2 786.39 um) and
  the reserved-track shapes (B3 325, B2 325), the stubs to the
  SRAMs' edge pins, as in every run before.
- Main's flow has not run as a whole from a clean checkout: B ran its
  stages in a worktree from an empty build folder, B3 its ECO and later
  stages on B's route in another, and the sign-offs ran in the main
  checkout (B1, B2) and in a clone of main (B3).
- The npc stage's rule is the and2_0 geometry read from the kit's GDS; it
  does not look for other cells whose npc leaves a notch beside a
  neighbour. No other was found by the DRC in B.
- The rtl group rests 3 of 24,212 compare points (the multiplier's step
  counters) on random cycles, as its note says.

8. Run B3: the Insertion Step
=============================

B2's clock report missed core_clk insertion (3.054 ns at u_resolve.job[1]
against 3.0 ns). The ECO's insertion step had stopped at once in B: it took
only the pad nearest above the latest register, and there clkbuf_pad_993
and clkbuf_pad_825 are clkbuf_2, the fastest pad master, under
clkbuf_pad_290, a clkdlybuf4s25_1 of 0.516 ns. The step now takes the
nearest pad above the latest register that has a faster master, and passes
over a pad whose change is not kept; the launch pad step chooses its pad
the same way (39823b1).

Run B3 ran that ECO on a copy of B's build folder up to the route (12
threads less the sign-off and a CI check beside it: ``make npc final gds
release-views final-picture THREADS=10`` in a worktree at 39823b1's flow;
the ECO ran again from the route, since its content stamp changed). The
change's insertion step made seven pads faster::

   ECO insertion clkbuf_pad_290 clkdlybuf4s25_1>clkdlybuf4s15_1 (3.048>3.016 ns, setup 0.024>0.024 ns)
   ...
   ECO insertion clkbuf_pad_403 clkdlybuf4s25_1>clkdlybuf4s15_1 (3.006>3.004 ns, setup 0.024>0.024 ns)
   ECO insertion stops at u_moment.u_queue.g_slot[0].g_entry[1].value[31]$_DFF_P_: no pad above it left with a faster master

and the rounds went::

   ECO round 1 antenna_nets 129 slew_pins 8 capacitance_pins 0 setup_wns_ns -0.004 hold_wns_ns 0.080
   ECO round 2 antenna_nets 6 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.030 hold_wns_ns 0.079
   ECO round 3 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.029 hold_wns_ns 0.080
   ECO round 4 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.018 hold_wns_ns 0.080
   ECO round 5 antenna_nets 1 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.018 hold_wns_ns 0.080
   ECO round 6 antenna_nets 0 slew_pins 0 capacitance_pins 0 setup_wns_ns 0.018 hold_wns_ns 0.080

(3,498 s). The npc stage made the same 13 and2_0 cells and2_1 and ended
clean at round 1 (+0.018 ns, 517 s). The clock report on B3's final
database::

   PASS  core_clk.insertion   2.993 ns at u_moment.u_queue.g_slot\[0\].g_entry\[1\].value\[31\]$_DFF_P_/CLK (limit 3.0 ns)
   PASS  core_clk.skew        0.456 ns, earliest 2.537 ns at u_ingest.meas_ready$_DFF_PN0_/CLK (limit 0.6 ns)
   PASS  obj_clk.insertion    1.509 ns (limit 3.0 ns)
   PASS  obj_clk.skew         0.097 ns (limit 0.6 ns)

The sign-off ran as ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a
fresh clone of main at 39823b1 with B3's build folder and views; the
hand-off views were built again there (the clone's files were newer than
them) and equal the ones released from the worktree (rebuilt passes).
signoff/pending held only the manufacturing row::

   PASS  drc          3 of 3 items passed, 2239 s
   SIGNOFF PASS dogf: 30 passed; not applicable: frozen, levels, faults, record

Setup at ss is +0.018 ns, hold at ff +0.081 ns, meas_ready
+0.342 ns, the worst slew at ss 0.63 ns, the clock pin slew at
tt 121.4 ps, power 141.25 mW and the drop 1.06 mV.
runs/signoff.csv and views/ are B3's. The project's checks in the same run:
the Liberty, LEF, scan and reset checks pass, the clock report passes
(core_clk 2.993 ns and 0.456 ns; obj_clk 1.509 ns and
0.097 ns), and the manufacturability check fails on 911.79 um of
trunk wire below met3 in 427 shapes and 325
reserved-track shapes (padding held on all 9509 padded cells).

The routed layout of B3 is in runs/r25_B3_final.png.
