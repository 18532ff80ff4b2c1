..
   =========================================================================
   specification.rst : dogf block specification
   =========================================================================

####################################
dogf Block Specification
####################################

1. Design
=========

The dogf block keeps a 64 x 64 occupancy grid for the parking-assist radar
processor and reports the moving objects in it once per sensor frame. It is
placed between the sensor-fusion block, which drives the measurement port on
the west edge, and the safety-processor interface, which takes the object
list on the east edge.

A frame arrives as 512 measurement words of eight cells. Eight update lanes
read the cell states from eight SRAM banks, update occupancy log-odds,
dynamic belief and velocity, and write the states back. A raster labeler
groups the dynamic cells into 8-connected regions while the words stream,
and a moment unit sums the statistics of every region. After the last word a
resolution unit merges equivalent labels, relabels the grid and writes up to
32 object records. The records leave on the object port and are kept as the
velocity priors of the next frame. Everything seen at the ports is given in
the dogf Interface Specification.

The block is one flat level with the top module ``dogf``, built from the
sky130hd library and ten SRAM macros of the kit. The parameter LANES in the
package ``dogf_pkg`` sets the number of update lanes. Eight lanes are
planned, and four are accepted at twice the frame time. The estimate is
about 38,000 cells against the required 36,000. The first synthesis sets the
real count, and LANES is then fixed at 8 or 4, whichever gives the count
nearer 36,000.

2. Clocks, Resets and Modes
===========================

The block has two asynchronous clock domains with one reset each. They are
listed in the table below.

============  ==========  ===================  ==============  ===================================
Name          Port        func mode            shift mode      Domain
============  ==========  ===================  ==============  ===================================
core_clk      core_clk    12.658 ns (79 MHz)   40 ns (25 MHz)  Every unit but the object port side
obj_clk       obj_clk     20 ns (50 MHz)       40 ns (25 MHz)  Object FIFO read side, object port
core reset    core_rst_n  active low           held high       core_clk
object reset  obj_rst_n   active low           held high       obj_clk
============  ==========  ===================  ==============  ===================================

The block has two modes, set by static inputs. Functional mode (func) has
scan_en and scan_mode low, and shift mode (shift) has both high. In shift
mode both clocks come from the same tester clock.

Each reset is asserted asynchronously and released through a two-stage
synchroniser (``dogf_reset_sync``) in its own domain. In shift mode
scan_mode selects the raw reset port, so shifting never resets a flop.
Either reset empties the object FIFO on both sides, so each reset is also
carried into the other domain by a synchronised copy, asserted and released
through two stages. The FIFO pointer synchronisers have four stages, two more
than the reset copy, so that the side in reset is held before a pointer that
was reset reaches it. The object port's output register is outside the core
reset, because an offered word must not be withdrawn by it.

Each reset must be held low for at least 200 ns. This is ten obj_clk periods,
more than the 120 ns that the two-stage reset copy and the four-stage pointer
synchronisers need together in the slower domain. Either clock may run
below its rated frequency, at any ratio to the other. Each reset is then held
for at least ten periods of the slower clock, and the bound of the dogf
Interface Specification, section 6.4, holds with obj_clk at 50 MHz. After a
core reset the banks are cleared in 512 cycles with meas_ready low. The clear follows the
release and does not lengthen the reset.

3. Memories
===========

All ten macros are kit SRAMs with one read-write port (port 0) and one read
port (port 1). Both ports of every macro are clocked by core_clk. The macros
sit behind the wrappers ``dogf_sram_512x32`` and ``dogf_sram_256x32``, which
hold no registers. The instances and the use of their ports are given in the
table below.

==================  =================================  ===============  ===========================  =======================
Instance            Macro                              Size (um)        Port 0 (read-write)          Port 1 (read)
==================  =================================  ===============  ===========================  =======================
u_bank0 to u_bank7  sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54  Clear, lane write-back,      Lane read, relabel read
                                                                        relabel write
u_moment_table      sky130_sram_2kbyte_1rw1r_32x512_8  683.10 x 416.54  Run-end read-modify-write,   Run-end reads,
                                                                        statistics reads             statistics reads
u_label_table       sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.50  Parent writes, record        Find reads, list drain
                                                                        writes
==================  =================================  ===============  ===========================  =======================

A macro samples address and controls at the rising edge that ends cycle C.
Read data is valid after the falling edge in cycle C + 1 and is captured at
once, at the rising edge that ends C + 1, in a flop beside the macro. The
typical view gives 0.38 to 0.53 ns from the falling edge to the data. The two
ports never read and write one address in the same cycle.

The grid is interleaved by column. Bank b holds the columns x with
x mod 8 = b, at address 8y + x / 8 for row y. Word w of a frame holds row
w / 8 and columns 8k to 8k + 7 with k = w mod 8, so it reads address w in all
eight banks at once. The lanes read word w on port 1 while port 0 writes back
an older word.

The label table holds the parent pointers and the outgoing object list, as
given in the table below. It is the smallest 32-bit macro of the kit with two
ports, so about a quarter of it is unused.

==========  ===========================================================
Words       Content
==========  ===========================================================
0 to 63     Parent of label l in word l, bits 5:0
64 to 193   Object list, 64-bit word j in words 64 + 2j (bits 31:0) and
            65 + 2j (bits 63:32), with the header at j = 0
194 to 255  Unused
==========  ===========================================================

The label table is never cleared. A 64-bit linked flag register is cleared
at each frame start, and a label's flag is set whenever its parent word is
written. A label whose flag is clear is its own root, and its parent word is
not read. The header bits cut and restart are written as zero and set by the
drain engine as the list leaves.

The moment table gives label l the eight words 8l to 8l + 7, which hold the
count N and the sums Sx, Sy, Sxx, Syy, Sxy, Svx and Svy over its cells in
that order, in 32-bit two's complement. Here x is the column, y the row, and
vx and vy the new velocities. The moment table is never cleared either. A
first-touch flag per label, cleared at frame start, turns the first run-end
of a label in a frame into a plain write instead of an addition.

The kit provides the SRAM Liberty views at the typical corner only. The
flow derates them by 10% at the slow corner, so every timing figure through
an SRAM is an estimate and is marked as one in the run records.

4. Units and Pipeline
=====================

4.1 Units
---------

The block is made of the units in the table below. The cell counts are
estimates for eight lanes, and the first synthesis replaces them.

=============  ============================  ================================================  ==========
Unit           Module                        Function                                          Estimate
=============  ============================  ================================================  ==========
Ingest         dogf_ingest                   Skid buffer, command decode, configuration        1,500
                                             registers, word and discard counters
Update lanes   dogf_lane x LANES             Log-odds update and decay, dynamic                8 x 1,500
                                             classification, prior lookup, velocity blend
Labeler        dogf_labeler                  Provisional labels, grouped unions, union queue   5,500
Moment unit    dogf_moment                   Cell terms, reduction of runs across the lanes,   7,000
                                             run-end queue, read-modify-write of the table
Resolution     dogf_resolve                  Root pass, relabel, cluster statistics, priors    8,500
                                             and records
Object output  dogf_objout                   List drain, asynchronous FIFO (16 x 64, Gray      2,500
                                             pointers), object port
Control        dogf_frame_ctrl and wrappers  Frame sequencing, SRAM port selection, reset      1,000
                                             synchronisers, clock gates
=============  ============================  ================================================  ==========

4.2 Pipeline and Stall
----------------------

A word passes the ingest output register (S0), two lane stages that register
the bank index (S1) and the bank data (S2), the lane compute stages, one
labeler stage, and then the bank write-back and the moment unit. The
labeler and the moment unit each raise a registered stall request, and
their OR is the global stall. While stall is high no pipeline register from
S0 to the input of the moment unit advances, and the queues keep draining.
Port 1 of the banks is addressed from S1 while stall is high and from S0
otherwise, so the read of the held word is issued again and S2 captures
correct data when it advances. The skid buffer then fills, and meas_ready
falls.

A word can end LANES / 2 + 1 runs. With eight lanes this is five, for
example the runs ending in columns 55, 57, 59, 61 and 63, which all end in
the word of columns 56 to 63. A word can likewise cause up to five unions.
A unit raises its request when, after the current edge, its queue could not
take these results of one more word. The run-end queue holds about eight
entries, and each takes eight read-modify-write cycles to drain. The union
queue writes one parent per cycle and holds at least 24 entries. That depth
comes from a comb pattern, with isolated dynamic cells on every even column
of one row and a fully dynamic row below it, which gives 31 unions in eight
words.

The labeler's request is a guard only. The block may stall for run-end writes
alone, so the union queue must not fill in any frame, and the review_b run
records the stall cycles of the comb pattern.

4.3 Frame Sequencing
--------------------

``dogf_frame_ctrl`` steps through the phases in the table below and selects
which unit drives each SRAM port.

=======  ===================================================  ==========================================
Phase    Activity                                             Ends when
=======  ===================================================  ==========================================
CLEAR    Port 0 of every bank writes zero, meas_ready low     512 addresses are written
IDLE     Commands are decoded and configuration is written    A frame start is accepted
STREAM   Measurement words flow through the lanes             The 512th word is accepted
FLUSH    The pipeline and both queues drain                   The last word has passed, the moment unit
                                                              is idle and the union queue is empty
RESOLVE  The resolution unit owns the banks, the moment       The resolution is done
         table and port 0 of the label table
=======  ===================================================  ==========================================

A frame start copies the configuration registers into the working set and
clears the linked and first-touch flags. Commands are still decoded during
FLUSH and RESOLVE, but a frame start is held until the resolution is done,
because the lanes must read the relabelled grid and the new priors.

4.4 Labeler
-----------

The labeler never searches the parent table while words stream. Its line
buffer holds one root label for each column of the row above, plus a 65th
entry that keeps the label of column 8k + 7 of the row above until word
k + 1 has been labelled, so the down-right diagonal across a word boundary is
seen. In each word the runs, the carry from the previous word and up to five
labels of the row above that touch one another form groups. Every label in a
group becomes the group minimum m. Each other root x of the group is given
parent[x] = m through the union queue, and x is replaced by m in the line
buffer and the carry register at once. Every parent is therefore smaller
than its child. Which cells and clusters are kept beyond 64 labels and 32
clusters is given in the dogf Interface Specification, section 5.3.

4.5 Resolution
--------------

The root pass takes the labels in ascending order. A label with its linked
flag clear is a root. Any other label needs one find step, because its
parent is smaller and the parent's root is already known. A find step takes
two cycles. In the first the macro samples the parent address, and the data
is registered after the falling edge. In the second a 6-bit compare and the
next-address mux drive the next read. This loop is placed beside the port 1
pins of the label table. The pass also builds
the member list of every root and numbers the clusters in root order.

The statistics of a cluster are merged on read. Both ports of the moment
table read the eight words of each member label into eight accumulators, and
no merged sum is written back, because a read-modify-write merge needs three
accesses per word. The record is then formed in 29 engine steps. One
multiplier (24 x 18 bits, three stages) forms N N and the products of the
central moments, N Sxx - Sx Sx, N Syy - Sy Sy and N Sxy - Sx Sy, which are
kept as sign and magnitude. Two non-restoring dividers (10 quotient bits)
divide 16 Sx and 16 Sy by N and then 16 abs(Svx) and 16 abs(Svy), and three
(18 quotient bits) divide 256 times the central moments by N N, each
starting as its operands arrive. Every dividend carries half its divisor, which gives
the rounding of the dogf Interface Specification, section 5.2, and the signs
are put back afterwards, so mirror-image clusters give mirror-image records.

The relabel runs in parallel with the statistics. It reads every bank
address on port 1, maps the eight tags through an eight-port flop copy of the final map
(64 x 6 bits) and writes them back on port 0. The macro gives at most two
reads per cycle, so the map cannot be read from the label table at this rate.

Records are written into the label table and drained into the object FIFO
from there, so the resolution finishes and the next frame can start whatever
obj_ready does. The object list must be complete within 2,400 core_clk cycles
of the frame's last measurement word. The budget for that bound is given in
the table below.

=====================================================================  ======
Step after the last measurement word                                   Cycles
=====================================================================  ======
Pipeline drain and run-end queue drain (8 entries x 8 cycles)              80
Root pass of 64 labels, one find step each, with member lists             140
Statistics of 32 clusters, relabel of 512 addresses in parallel         1,450
List drain (130 reads of 32 bits on port 1) and FIFO transfer             140
Total (bound 2,400)                                                     1,810
=====================================================================  ======

The statistics read up to 512 moment words over two ports and then take
about 33 cycles per cluster in the engine, handoff and record writes
included. The list drain is set by the
single read port, because 65 words at 50 MHz take only 103 core_clk cycles
on the object port. The FIFO adds its
four-stage pointer synchroniser and the output register.

5. Timing
=========

The corners and margins in the table below apply to every mode.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Setup corner               ss_100C_1v60, maximum RC
Hold corners               ss_100C_1v60 maximum RC, ff_n40C_1v95 minimum RC
OCV derate                 5% on standard cells, 10% on SRAMs
Uncertainty                0.38 ns setup, 0.05 ns hold
=========================  ===================================================

A register-to-register path has about 11.6 ns of data time at 12.658 ns, and
a full adder or a four-input mux takes about 1.2 ns at the slow corner. Logic
is kept under about 9 ns per stage at placement, and every hop between a
macro and the spine is a registered stage. An SRAM read leaves about 5.2 ns
from the falling-edge data to the capture flop.

The port budgets are counted from the block's clock pins, so the clock
tree's insertion delay is spent inside the block. The time left inside the
block is the period less the external delay and the setup uncertainty, as
given in the table below. It holds the insertion, the clock-to-output or
setup time and the path to or from the pin. Every minimum delay is 0.0 ns,
so each input path must be longer at the fast corner than the capture
flop's insertion plus 50 ps.

=============================  =========  ===========  ===========  ===========
Ports                          Period     External     Uncertainty  Inside
=============================  =========  ===========  ===========  ===========
meas_data, meas_valid (in)     12.658 ns  8.2 ns       0.38 ns      4.08 ns
meas_ready (out)               12.658 ns  8.2 ns       0.38 ns      4.08 ns
obj_ready (in)                 20.0 ns    9.0 ns       0.38 ns      10.62 ns
obj_data, obj_valid (out)      20.0 ns    9.0 ns       0.38 ns      10.62 ns
=============================  =========  ===========  ===========  ===========

With 4.08 ns inside, the first measurement flops, the skid buffer and the
meas_ready flop are placed within about 150 um of their pins, and meas_ready
has no logic after its flop.

The macros' Liberty views are characterised only up to 0.04 ns of input
transition and carry that as their limit, which is tighter than the standard
cells drive at the slow corner. The flow therefore reads a run-time copy of each view
without that limit, sets a maximum transition on the SRAM inputs in the SDC,
and lists the pins under ``[[timing.macro_pin]]`` in the sign-off
configuration.

The only crossings are the FIFO's Gray pointers and the reset copies. Each is
bounded by ``set_max_delay -datapath_only`` at one core_clk period and is
exempt from hold. No multicycle path is used.

6. Floorplan
============

6.1 Outline
-----------

Utilization is (standard-cell area + macro area) / core area, with scan
flops counted and taps and buffers not, and the core starts at 45%. The other
reading, standard-cell area over the area the macros leave, cannot fit ten
macros with routing channels at 45%. The outline is a rectangle 1.33 times as
tall as it is wide. The derivation is given in the table below, with an
estimate of the standard-cell area. The first synthesis sets that
area, and the outline follows from it.

=======================  ======================================  =============
Quantity                 Derivation                              Estimate
=======================  ======================================  =============
Macro area               9 x 683.10 x 416.54 + 479.78 x 397.50   2.752 mm2
Standard-cell area       First synthesis                         0.40 mm2
Core area                (0.40 + 2.752) / 0.45                   7.00 mm2
Core width               sqrt(7.00 mm2 / 1.33)                   2,295 um
Core height              1.33 x width                            3,052 um
=======================  ======================================  =============

6.2 Macro Placement
-------------------

The macros stand in two columns of five, 60 um from the west and east core
edges. This leaves a spine of 2,295 - 2 x (60 + 683.1) = 809 um in the middle
for the lanes, labeler, moment unit and resolution. The slots are given in
the table below.

=====================  ==============  ==============
Slot (north to south)  West column     East column
=====================  ==============  ==============
1                      u_bank0         u_bank4
2                      u_bank1         u_bank5
3                      u_moment_table  u_label_table
4                      u_bank2         u_bank6
5                      u_bank3         u_bank7
=====================  ==============  ==============

The west column is 5 x 416.54 = 2,083 um tall. The horizontal channels are
about 140 um between slots 1 and 2 and between slots 4 and 5, and about
200 um on either side of slot 3. That leaves about 145 um at the north and
south edges of the estimated outline.

In the macro's own frame, port 0's clock and select pins are on the west
edge, port 1's clock, select and address pins are at the east end of the
north edge, din0 and dout0 run along the south edge and dout1 along the
north edge. The west column is mirrored about the vertical axis (MY) and the
east column is unrotated (R0), so port 0 faces the spine and the data pins
face the channels. Each lane's capture and write-back flops sit in its
bank's channel, and a registered stage carries them to the spine. The
moment unit's read-modify-write sits beside the moment table, and the find
loop beside the label table. Every macro has a 20 um halo, and soft
blockages cover channel mouths where placement density requires.

6.3 Pins
--------

The pins are placed by edge as given in the table below. The pin order
comes from the layout and is delivered with the views.

=====================================  =====  =====================================================
Pins                                   Edge   Position
=====================================  =====  =====================================================
meas_data, meas_valid, meas_ready      West   Channel between slots 2 and 3, beside the ingest
core_clk, core_rst_n                   West   Same channel, at the start of the clock trunk
obj_data, obj_valid, obj_ready         East   Channel between slots 3 and 4, beside the object FIFO
obj_clk, obj_rst_n                     East   Same channel, beside the obj_clk tree
scan_en, scan_mode, scan_in, scan_out  South  Spine
=====================================  =====  =====================================================

6.4 Manufacturability Rules
---------------------------

A flow script applies each rule from the kit's technology LEF and library
and finds the objects by query. The rules and their implementation are given
in the table below.

==============  ===========================================  ===========================================
Rule            Requirement                                  Implementation
==============  ===========================================  ===========================================
Clock layers    Clock nets above the leaf buffers on met3    A non-default rule with two-cut vias on
                and met4 only                                those nets; they are routed alone, global
                                                             and detailed, with the layer range
                                                             narrowed to met3-met4, and fixed before
                                                             the other nets are routed
Cell padding    One site on each side of every scan flop,    ``set_placement_padding`` of one site
                full adder and four-input mux                (0.46 um) on those masters before every
                                                             legalisation
Reserved met4   Every fourth met4 track empty                A routing blockage one track wide on met4
                                                             tracks 0, 4, 8 and so on, before the power
                                                             grid
==============  ===========================================  ===========================================

met4 is vertical with a pitch of 0.92 um, so a reserved track falls every
4 x 0.92 = 3.68 um, and the estimated core holds 2,295 / 3.68 = 624 of them.
The two macro columns are 2 x 683.1 um wide and cross 371 of them. Each SRAM
has its own met4 obstructions over about 670 um of its 683 um width, with
its data pins on met4, so no offset or orientation keeps those tracks free.
The block therefore keeps free only the reserved tracks through the spine
(about 220) and the edge margins (about 32), from the south edge to the
north edge. The check on the routed database must find none of the block's
own routing, power grid or pins in a reserved track, and it lists the SRAMs'
own met4 in them as a known miss with its figures.

7. Power Grid
=============

The grid has met1 followpins along the rows, vertical met4 straps and
horizontal met5 straps. The met4 straps lie only outside the macros and
midway between two reserved tracks. A strap can be at most
3.68 - 0.30 - 2 x 0.30 = 2.78 um wide, leaving a reserved track's wire width
and the met4 spacing on each side. The met5 straps cross the whole block
and connect to the met4 straps and to the SRAMs' own met4 power bars. The
block's supply pins are on met5, and signals use met1 to met4 only.

The static drop limit is 3% of the supply per rail. The analysis assumes
4 mW per SRAM macro and takes the standard-cell activity from the workload
run. The block is the only level of the project, so the limit is its own,
and the chip grid's drop to the block's met5 pins adds to it.

8. Clock Tree and Test
======================

8.1 Clock Tree
--------------

core_clk enters on the west edge in the measurement channel. A trunk on met3
and met4 along that channel takes it to a root on the spine, and one
balanced tree drives the flops and the twenty SRAM clock pins together, so
the macros are not clocked ahead of the flops. obj_clk enters on the east
edge and drives a small local tree for the FIFO read side and the object
port. The targets at the slow corner are 3.0 ns insertion and 0.6 ns skew,
measured over all sinks by the project's clock tree report.

The top of the core_clk tree is built by the clock stage's own script, at
points computed from the macros and from where the sinks are, and the tree
builder builds only below its taps. Its stages are given in the table below.
The spine is the gap between the two macro columns, and a band is a channel,
a margin or the spine beside one macro slot. An SRAM clock pin on a macro
edge that faces a channel belongs to that channel.

=====================  ==========================  ==============================  ===================================
Stage                  Cells                       Placed at                       Drives
=====================  ==========================  ==============================  ===================================
Trunk                  clkinv_16                   Just inside the core_clk pin    Along the measurement channel to
                                                                                   the spine: the spine drivers
Spine drivers          clkinv_4 into clkinv_16     Where the trunk meets the       North or south along the spine:
                                                   spine                           up to 12 rib drivers each
Rib drivers            clkinv_4 into clkinv_16     On the spine, at each band's    Along one side of the band: up to
                                                   centre line                     8 taps each
Taps                   clkinv_4                    Centre of a group of at most    The tree builder's tree for the
                                                   12 sinks within 60 um           group
Delay cells            clkbuf_2, clkdlybuf4s15,    Ahead of early taps             One tap each (balancing)
                       s25, s50
Tree builder's tree    clkbuf_8                    Within the tap's group          Gate copies, registers, SRAM pins
Gate copies            sdlclkp_4                   Centre of their group           At most 8 flops within 50 um
=====================  ==========================  ==============================  ===================================

Gate copies and ungated sinks (registers, latches, SRAM clock pins) stand
on separate taps. The tree builder starts each tap's tree with a root
buffer at the centre of the tap's group, where the tap already stands, and
that root is taken out. The tree builder can drop a sink (one of a tap's 12
in the release run), so each tap's sinks are recorded before it runs, a
dropped sink is connected to the net of its tap's tree whose driver stands
nearest, and the stage stops if any clock pin is left unconnected. Every path passes the same stages, six inverters in
all, so the edge is kept. A clkinv_16 charges a long wire about 1.5 times as
fast as a clkbuf_16 (0.67 against 1.03 ns per pF at the slow corner), and the
clkinv_4 ahead of it keeps the net before it at 10 fF a load.

What the stages leave unequal is taken out at the taps: north and south
spine nets of different lengths, ribs that end at the spine against ribs
that reach a channel's far end, ungated sinks that lack the gate copy's
0.4 ns, and taps whose tree is one level shallower. The latest sink of the
unbalanced tree sets the target. Each tap whose latest sink is more than
0.10 ns ahead of it gets the longest delay cell whose estimate fits the
difference, the arrivals are measured again, and a cell that takes its tap
more than 0.03 ns past the target is taken out again, for up to six rounds.

The insertion delay of the latest path, which needs no delay cell, is
derived stage by stage in the table below, from the slow corner's Liberty
tables with the 5% late derate, and from the flow's wire values for clock
nets (met3 0.239 fF and met4 0.164 fF per um, 0.174 ohm per um on both),
with the wire's Elmore delay to the far load added to each stage. The path
runs from the pin 1,137 um to the spine, 710 um south to the band of the
channel between slots 3 and 4, and 1,087 um east along that channel to the
object FIFO's gate copies. The measured columns are the clock stage's own
timing with placement-estimated parasitics (estimate_parasitics -placement
on the legal placement, no routing), on run r08's placement.

=================================  ==========  =============  ==============  ===========
Stage                              Load (pF)   Derived (ns)   Measured (ns)   Total (ns)
=================================  ==========  =============  ==============  ===========
Port, buf_4 driving cell           0.04        0.16           0.17            0.17
Trunk, clkinv_16, 1,180 um         0.36        0.47           0.40            0.57
Spine driver, clkinv_4             0.04        0.29           0.35            0.92
Spine driver, clkinv_16            0.25        0.34           0.30            1.22
Rib driver, clkinv_4               0.04        0.24           0.28            1.50
Rib driver, clkinv_16, 1,230 um    0.38        0.46           0.39            1.89
Tap, clkinv_4                      0.01        0.21           0.26            2.15
Tree builder's leaf, clkbuf_8      0.03        0.30           0.30            2.45
Gate copy, sdlclkp_4               0.02        0.41           0.40            2.85
Total                                          2.88           2.85
=================================  ==========  =============  ==============  ===========

The derivation gives 2.88 ns against the measured 2.85 ns. The trunk and
rib stages come out about 0.07 ns high, because the wire's full Elmore delay
to the far end is added, and the clkinv_4 stages 0.04 to 0.06 ns low, which
the derivation does not explain (their loads agree within 3 fF). After
balancing and the final legalisation the clock report gives 2.93 ns
insertion and 0.37 ns skew at the slow corner (1.12 ns and 0.16 ns at the
fast corner). The margin to 3.0 ns is small: on run r08 the routed tree
measured 7% more than the clock stage's estimate, which would take this
tree to about 3.1 ns. Insertion is therefore watched on the routed
database, and the flops that register each SRAM's addresses sit on the
spine side of the macro. In release 1.0 (the clean-checkout run at
8a1704a), with the trunk held on met3 and met4 by the route_clock stage,
the routed tree measured 3.084 ns insertion and 0.497 ns skew at the slow
corner, 5% above the clock stage's figure and 0.084 ns over the target.

Every register group of eight bits or more that shares an enable is gated by
``dogf_clock_gate``. It wraps sky130_fd_sc_hd__sdlclkp_2 with SCE driven by
scan_en. This includes the pipeline stages whose enable is the inverse of
stall, and the registers behind a gate have no enable mux.

The clock stage puts the gates at the leaves of the tree. Each gate is
copied, as sky130_fd_sc_hd__sdlclkp_4, once for every group of at most 8 of
its flops within 50 um, and each copy drives its group directly. A copy
then carries about 35 fF, and the clock pins stay under signoff's 150 ps at
the typical corner, which 16 flops within 80 um missed (205 ps in run r08).
A gate with several hundred flops would otherwise get two buffer levels of
its own below it. The gate copies multiply the loads of the scan enable net,
so the clock stage repairs it after the tree, with the case analysis on
scan_en and scan_mode released for that repair as in the place stage.

8.2 Scan
--------

Full scan uses eight chains of equal length, within one flop, between
scan_in[i] and scan_out[i]. With the estimated cell count a chain holds
about 750 flops. The chains are stitched by location after global placement.
Every change of clock domain within a chain has a lockup latch
(sky130_fd_sc_hd__dlxtn) clocked by the launching clock. The obj_clk flops
come last in their chain, because an obj_clk flop (about 0.8 ns insertion)
launching into a core_clk flop (up to 3.0 ns) would fail hold by about
1.8 ns. No chain ends on the first stage of a synchroniser.

9. Verification
===============

The dogf Interface Specification and a bit-exact Python reference model
(``model/dogf_model.py``) come before the RTL. A generator, committed with
the model, writes each test case into ``tests/cases`` as a stimulus file of
measurement words, idle gaps and core resets, and a file of the expected
object words.

The self-checking SystemVerilog testbench is written from the dogf Interface
Specification independently of the RTL. Its runs are given in the table
below, and together they take less than 40 s.

================  ===============================================================
Run               Content
================  ===============================================================
workload          Several frames at full rate, one of them with 64 labels and 32
                  clusters (a thin object in every other column), random shapes
stream_gaps       Idle cycles, withdrawn words and random obj_ready, two seeds
review_a          Label reuse across frames, the W-shaped union, a diagonal at
                  each of the seven word boundaries, thin columns
review_b          The d n d n pattern and five run ends per word at full rate,
                  the comb pattern, label and cluster overflow, then the
                  arithmetic cases: one shape at several places against its
                  exact covariance, mirror-image objects with and without
                  Doppler, and positive and negative L and D decaying to zero
commands          Configuration before the first frame, writes just before a
                  frame start, words with a bad sync or check field
core_reset        Core resets at words 0, 1, 200 and 511 and inside a
                  configuration packet, with a word offered through the reset
core_reset_sweep  A core reset in each cycle of a list transfer
obj_reset_sweep   An object reset in each cycle of a list transfer and in
                  mid-traffic
resets_random     Both resets at minimum length from random traffic, alone and
                  together, released in either order, two seeds
backpressure      obj_ready held low across two frames, then released
================  ===============================================================

The workload run prints the FIGURE lines in the table below, whose bounds
are checked at sign-off.

=====================  ==============================================  ============================
FIGURE                 Meaning                                         Bound
=====================  ==============================================  ============================
lanes                  LANES from dogf_pkg
best_frame_cycles      Fewest cycles from a frame's first accepted     best_frame_cycles x lanes
                       measurement word to its last, inclusive         at most 4,096
object_latency_cycles  Most core_clk cycles from a frame's last        At most 2,400
                       measurement word to the last word of its list
                       on the object port
frame_cycles           Cycles of the slowest frame                     Recorded
stall_cycles           Stall cycles of that frame                      Recorded
=====================  ==============================================  ============================

Two simulations of the project's own complete the bench. A four-state
simulation (Icarus) checks that no control output is unknown after reset,
including the first frame's parent reads. A scan shift simulation passes a
pattern through every chain. Sign-off runs the bench on the RTL and on the
netlists, together with the timing, layout and power checks, against the
limits of this specification.
