..
   =========================================================================
   integration.rst : notes for chip integration of dogf
   =========================================================================

####################################
dogf Integration Notes
####################################

1. Design
=========

The dogf block is the occupancy grid filter of the parking-assist radar
processor. It takes 512 measurement words per frame from the sensor-fusion
block on its west edge and sends one object list per frame to the
safety-processor interface on its east edge. It is a hard block on sky130hd,
2314.020 um by 3077.280 um, with ten SRAM macros, one supply and one ground
net on met5, and signals on met1 to met4. The behaviour at the ports is
given in the dogf Interface Specification, and the implementation in the
dogf Block Specification. The block is not signed off, because the
manufacturability check fails and no clean-checkout run has yet given
SIGNOFF PASS.

The abstract and the timing models in ``views/`` come from run r28
(run record r28), whose stages from the global route on were built by the
present flow; the stages before it are those of a fresh clone of the
present RTL, whose inputs to them are unchanged. Its sign-off passed every
group but the one that compares the committed views with the rebuilt
ones, since the views committed then were an earlier run's; signed off
again with these views (run r28 S), its build folder passes every group.
Setup and hold meet at every corner and every port meets its budget. The
antenna ratios of the final GDS, measured with the cells' and SRAMs'
layouts, are within the technology LEF's limits (section 10). Two of the
project's own targets are missed, the core_clk insertion target by 31 ps
and the clock trunk's and reserved tracks' rules of manufacture; section
11 lists them. The abstract differs from the one before only by the
antenna gate area on its inputs. The figures in the tables below name the
run they come from, and those of runs before r24 were made on the RTL
before the arithmetic of the dogf Interface Specification, sections 5.2
and 6.3, was changed; the ports, pins and outline are the same.

2. Ports
========

The ports and their edges are given in the table below. Pin coordinates and
layers are given in the dogf Pin Order.

=============  =====  =====  ========  =====================================
Port           Dir    Width  Edge      Timing
=============  =====  =====  ========  =====================================
core_clk       in     1      West      Clock
core_rst_n     in     1      West      Asynchronous
meas_data      in     128    West      core_clk
meas_valid     in     1      West      core_clk
meas_ready     out    1      West      core_clk
obj_clk        in     1      East      Clock
obj_rst_n      in     1      East      Asynchronous
obj_data       out    64     East      obj_clk
obj_valid      out    1      East      obj_clk
obj_ready      in     1      East      obj_clk
scan_en        in     1      South     Static in functional mode
scan_mode      in     1      South     Static in functional mode
scan_in        in     8      South     core_clk in shift mode
scan_out       out    8      South     core_clk in shift mode
=============  =====  =====  ========  =====================================

Every output leaves from a flop, and every input except the resets, the scan
controls, meas_valid and obj_ready goes first to a flop. meas_valid drives
the input buffer's write enables and the meas_ready flop, and obj_ready
drives the object FIFO's read enable, the obj_valid flop and the enable of
the obj_data clock gate.

3. Clocks
=========

The two clocks are asynchronous to each other, and the block synchronises
every crossing itself. Their pins are given in the table below.

=========  ====  =====  ===========  ===========  ==================  ==============
Clock pin  Edge  Layer  x (um)       y (um)       Functional          Shift
=========  ====  =====  ===========  ===========  ==================  ==============
core_clk   West  met3   0.400        1943.780     12.658 ns (79 MHz)  40 ns (25 MHz)
obj_clk    East  met3   2313.620     1246.100     20 ns (50 MHz)      40 ns (25 MHz)
=========  ====  =====  ===========  ===========  ==================  ==============

In shift mode both clocks must come from the same tester clock. The
specification's targets for each tree are 3.0 ns insertion and 0.6 ns skew
at ss_100C_1v60 (dogf Block Specification, section 8.1).

The insertion delay and skew that the chip's tree must balance against are
given in the table below, from the clock pin to the block's sinks, for run
r28, whose routed database the views come from. The
worst insertion and the skew are the project's clock report at the slow
corner; the means are the sign-off's mean clock arrival at the port
registers, at each corner.

=========  ============  ===================  ===============  ============  ==========
Clock      Corner        Insertion (ns)       Skew (ns)        Run           Parasitics
=========  ============  ===================  ===============  ============  ==========
core_clk   ss_100C_1v60  3.031 (mean 2.732)   0.443            r28           Routed
core_clk   tt_025C_1v80  mean 1.536                            r28           Routed
core_clk   ff_n40C_1v95  mean 1.033                            r28           Routed
obj_clk    ss_100C_1v60  1.550 (mean 1.423)   0.099            r28           Routed
obj_clk    tt_025C_1v80  mean 0.775                            r28           Routed
obj_clk    ff_n40C_1v95  mean 0.497                            r28           Routed
=========  ============  ===================  ===============  ============  ==========

The Liberty models time every port from the clock pins, so their arcs
contain the tree at each corner and should be used for it.

4. Resets
=========

Both resets are active low. Each may be asserted asynchronously and must be
held low for at least 200 ns. Release is synchronised inside the block, so
the chip needs no reset synchroniser of its own. Each reset can be applied
alone, and its effect on the other domain is given in the dogf Interface
Specification, section 7. After a core reset the block clears its grid and
holds meas_ready low for at most 520 core_clk cycles. Both resets must be
held high in shift mode.

5. Port Budgets
===============

The port budgets are counted from the block's clock pins (pin timing). The
external delay is the time that the chip and the neighbouring block may take
outside dogf, measured from the clock edge at the dogf clock pin. The block's
share is the period less the external delay and the 0.38 ns setup
uncertainty, and the clock tree's insertion delay is spent inside that
share. The budgets are given in the table below.

=============================  ========  =========  ==========  ==========  ===========
Ports                          Clock     Period     Max (ns)    Min (ns)    Inside (ns)
=============================  ========  =========  ==========  ==========  ===========
meas_data, meas_valid (in)     core_clk  12.658 ns  8.2         0.0         4.078
meas_ready (out)               core_clk  12.658 ns  8.2         0.0         4.078
obj_ready (in)                 obj_clk   20.0 ns    9.0         0.0         10.62
obj_data, obj_valid (out)      obj_clk   20.0 ns    9.0         0.0         10.62
=============================  ========  =========  ==========  ==========  ===========

The fusion block sits across the die and samples meas_ready late, so the
chip route from the meas_ready pin to the fusion block, together with the
fusion block's own input path, must fit in the 8.2 ns. meas_ready leaves a
flop with no logic after it, placed within about 150 um of its pin, and a
two-entry skid buffer inside the block takes the word that arrives while the
registered ready falls. The handshake stays plain valid/ready.

Because the core_clk insertion counts inside the 4.078 ns, the tree to the
meas_ready flop must arrive early. In run r28 the flop has a clock
branch of its own, its clock arrives at 2.528 ns at ss against a mean of
2.732 ns at the port registers, and the port meets its budget with
0.218 ns to spare.

The scan ports are timed in shift mode by the shift mode's SDC, which is
delivered with the views.

6. Timing Models
================

The Liberty models are given in the table below. Each was written by
``write_timing_model`` in a session with only its own corner loaded, so that
no corner takes another's clock-to-output.

========================  ============  ========================================
File                      Corner        Parasitics
========================  ============  ========================================
dogf_ss_100C_1v60.lib     Slow          Final extraction, maximum RC
dogf_tt_025C_1v80.lib     Typical       Extracted with the kit's nominal rules
dogf_ff_n40C_1v95.lib     Fast          Final extraction, minimum RC
========================  ============  ========================================

The models are written from the functional constraints without the driving
cell on the clock ports, which would otherwise be added to every arc. Every
port arc starts at a clock pin and includes the clock tree. The models carry
no OCV derate, so the chip applies its own. The SRAM timing inside comes
from the kit's typical-only SRAM view, so every arc through an SRAM is an
estimate.

7. Power
========

The supply pins vccd1 and vssd1 are horizontal met5 straps across the whole
block, 56 of each, 3.2 um wide. The chip grid connects to them on met5, and
met5 carries no signal.

The static drop measured in run r28 is given in the table below
(total power 141.33 mW at tt_025C_1v80). It was
analysed with the block fed at its met5 pins, 4 mW per SRAM macro and the
standard-cell activity of the workload run.

=======  ===========  ==================
Rail     Drop         Limit
=======  ===========  ==================
vccd1    0.056%       3% of the supply
vssd1    0.059%       3% of the supply
=======  ===========  ==================

The block is the only level of this project, so the 3% per rail of the dogf
Block Specification, section 7, is the block's own limit from its pins. The
chip grid's drop to those pins adds to the block's drop.

8. Reserved met4 Tracks
=======================

Every fourth met4 track is reserved for the chip's routing from the fusion
block to the pads. met4 is vertical with a pitch of 0.92 um, so a reserved
track falls every 3.68 um, at x = 0.46 + 3.68 m in the block's coordinates.
The block must be placed with its origin on a multiple of 3.68 um from the
chip's met4 track origin, so that its reserved tracks fall on the chip's.

The block holds 629 reserved tracks. In the release 1.0 abstract, 258 of them are
open from the south edge to the north edge, each as a 0.90 um gap in the
met4 obstruction. In the release 1.0 layout 259 carry no block shape on the wire
itself. The extra one, at x = 70.38 um, has SRAM met4 within spacing of the
wire and stays closed in the abstract. The measured map is given in the
table below.

===================  ======================  ======  =================================
Region               x of tracks (um)        Tracks  Open to the chip
===================  ======================  ======  =================================
West margin          0.46 to 66.70           19      Yes
West margin          70.38                   1       No, SRAM met4 within spacing
West macro column    74.06 to 751.18         185     No, SRAM met4
Spine                754.86 to 1,560.78      220     Yes
East macro column    1,564.46 to 2,241.58    185     No, SRAM met4
East margin          2,245.26 to 2,311.50    19      Yes
===================  ======================  ======  =================================

The tracks over the macro columns are blocked by the kit SRAMs' own met4,
which no offset or orientation of the macros avoids (dogf Block
Specification, section 6.4).

9. Test
=======

The block has full scan in eight balanced chains from scan_in[i] to
scan_out[i], shifted at 25 MHz with scan_en and scan_mode high. scan_mode
takes the resets past their synchronisers, so shifting never resets a flop.
In functional mode scan_en and scan_mode must be held low.

10. Hand-off Views
==================

The views and the make targets that build them are given in the table below.
``make handoff`` builds every view from a clean checkout into
``build/flow/handoff/``.

=========================  ================================================================
Target                     Output
=========================  ================================================================
``make handoff``           GDS, LEF, a Liberty model and a SPEF per corner, the gate-level
                           netlist with and without supply pins, and an SDC per mode
                           (func, shift)
``make release-views``     Copies the LEF and the three Liberty models into ``views/``
``make check-liberty``     Checks each Liberty model against the database's own timing
``make check-lef``         Checks the LEF's pins, obstructions and open reserved tracks
                           against the database
``make pin-order``         Writes the dogf Pin Order (``doc/pin_order.rst``) from the
                           placed database
=========================  ================================================================

Each signal input of the LEF states ``ANTENNAGATEAREA 0.06``, so that the
chip's antenna check and repair judge the nets into the block; without a
gate area a pin that no gate of the chip shares is never judged. The value
is a small one, not the area of the gates that each pin reaches inside, and
the LEF states no diffusion at the outputs. Inside the block, the antenna
ratios of the final GDS are measured with the cells' and SRAMs' layouts,
each metal joined only through the layers below it (``make
check-antenna-gds``); in run r28 every piece is within the technology
LEF's limit, the nearest a met3 clock rib piece at 92% of it.

The kit's cell LEF gives sky130_fd_sc_hd__diode_2's DIODE pin a gate area
of 0.4347 um2, which the cell's layout does not have. A chip flow that
repairs antennas with these diodes counts each one as gate area and passes
nets that break the rule in the GDS; this block's flow drops that gate
area from the pin's antenna model before its first antenna check.

11. Open Items
==============

The misses that matter to the chip are given in the table below, for run
r28 (the present RTL and flow, views/) and for the release run at 8a1704a,
which ended with SIGNOFF OPEN.

=====================  ===========================================  ======================================
Item                   Run r28                                      Release 1.0
=====================  ===========================================  ======================================
Setup                  met at ss_100C_1v60 (+0.083 ns)              -0.194 ns on 29 core endpoints
meas_ready             met against its 8.2 ns outside budget        -0.263 ns
Hold                   met at every corner (+0.081 ns at ff)        met (+0.030 ns at ff_n40C_1v95)
core_clk tree          3.031 ns insertion, 0.443 ns skew            3.084 ns insertion, 0.497 ns skew
Router markers         none (routing check)                         1,140
DRC                    clean                                        397 deck violations
LVS                    clean                                        120 shorts, some to vccd1 or vssd1
Antenna                none, on the database and on the GDS         114 nets
Slew, capacitance      none over the limit at ss_100C_1v60          476 and 11 pins over the limit
=====================  ===========================================  ======================================

The core_clk insertion of run r28 is 31 ps over the 3.0 ns target (run
r26 clean, before the flow's antenna change: 7 ps). The project's
manufacturability check fails on run r28 as on every run before it:
1,099.82 um of clock trunk wire below met3, where the trunk's rule allows
none, and 322 signal wire shapes in the reserved met4 tracks, the stubs to
the SRAMs' edge pins (run record r28, section 5; run record r26, section
5, for where the trunk wire lay in run r26 clean).
