..
   =========================================================================
   interface.rst : dogf ports, formats, registers and behaviour
   =========================================================================

####################################
dogf Interface Specification
####################################

1. Overview
===========

The dogf block keeps a 64 x 64 occupancy grid and turns each radar frame into
a list of moving objects. Frames arrive on the measurement port as 512 words
of eight cells. The block updates every cell, labels the dynamic cells into
8-connected clusters, and sends one record pair per cluster on the object
port. The velocity of each cluster is kept as the prior of the cells that
belonged to it, for the next frame.

This document gives everything that can be observed at the ports. The
reference model ``model/dogf_model.py`` implements it bit for bit, and the
testbench checks the RTL against both.

Rows are numbered y = 0 to 63 and columns x = 0 to 63. Word w of a frame
(w = 0 to 511) holds row y = w / 8 and columns 8k to 8k + 7 with k = w mod 8.
Cell i of a word (i = 0 to 7) is column x = 8k + i.

2. Ports
========

All ports are listed in the table below. Every output leaves from a
flip-flop, and every input except the resets, the scan controls, meas_valid
and obj_ready goes first to a flip-flop. meas_valid drives the input
buffer's write enables and the meas_ready flip-flop, and obj_ready drives the
object FIFO's read enable, the obj_valid flip-flop and the enable of the
obj_data clock gate.

=============  =====  =====  ========  ===========================================
Port           Dir    Width  Clock     Function
=============  =====  =====  ========  ===========================================
core_clk       in     1                Core clock, 79 MHz
core_rst_n     in     1                Core reset, active low
meas_data      in     128    core_clk  Measurement or command word
meas_valid     in     1      core_clk  meas_data holds a word
meas_ready     out    1      core_clk  The block can take a word at this edge
obj_clk        in     1                Object port clock, 50 MHz, asynchronous
obj_rst_n      in     1                Object port reset, active low
obj_data       out    64     obj_clk   Object list word
obj_valid      out    1      obj_clk   obj_data holds a word
obj_ready      in     1      obj_clk   The receiver takes the word at this edge
scan_en        in     1                Scan shift enable, 0 in functional mode
scan_mode      in     1                Scan mode, 0 in functional mode
scan_in        in     8      core_clk  Scan chain inputs (shift mode)
scan_out       out    8      core_clk  Scan chain outputs (shift mode)
=============  =====  =====  ========  ===========================================

Either clock may run below its rated frequency, at any ratio to the other.
Each reset is then held for at least ten periods of the slower clock, and the
bound of section 6.4 holds with obj_clk at 50 MHz.

2.1 Handshakes
--------------

A word moves on the measurement port at every rising edge of core_clk at
which meas_valid and meas_ready are both high. meas_ready is a registered
output. The block places no rule on meas_valid and meas_data between
transfers, so the sender may withdraw a word that has not been taken.

A word moves on the object port at every rising edge of obj_clk at which
obj_valid and obj_ready are both high. Once obj_valid is high, obj_data stays
unchanged and obj_valid stays high until the word is taken. Only an object
reset withdraws an offered word.

2.2 Timing
----------

The port budgets in the table below are counted from the block's clock pins,
so the clock tree's insertion delay lies inside the block's share.

=============================  ========  ==========  ==========
Ports                          Clock     Max (ns)    Min (ns)
=============================  ========  ==========  ==========
meas_data, meas_valid (in)     core_clk  8.2         0.0
meas_ready (out)               core_clk  8.2         0.0
obj_ready (in)                 obj_clk   9.0         0.0
obj_data, obj_valid (out)      obj_clk   9.0         0.0
=============================  ========  ==========  ==========

3. Measurement Port
===================

3.1 Word Types
--------------

A word is a command word or a measurement word. Between frames every word
is decoded as a command. After a frame-start command the next 512 words
taken are the measurement words of that frame, whatever they contain.

3.2 Measurement Word
--------------------

A measurement word holds eight 16-bit cells. Cell i is meas_data[16i+15:16i]
and belongs to column 8k + i. The cell format is given in the table below.

=======  ========  ========  ==================================================
Bits     Field     Type      Meaning
=======  ========  ========  ==================================================
2:0      evidence  unsigned  Index into the sensor model table (section 4)
3        doppler   flag      The radar measured a velocity for this cell
9:4      mvx       signed    Measured velocity along x, one LSB per unit
15:10    mvy       signed    Measured velocity along y
=======  ========  ========  ==================================================

3.3 Command Word
----------------

A command word carries a fixed sync field and a check field. The format is
given in the table below.

=========  ========  ==========================================================
Bits       Field     Value
=========  ========  ==========================================================
127:96     sync      32'hA5C3_5A3C
95:88      opcode    8'h01 configuration write, 8'h02 frame start
87:80      address   Register address (configuration write only)
79:16      payload   Register value (configuration write only)
15:0       check     XOR of the seven halfwords meas_data[127:112] down to
                     meas_data[31:16]
=========  ========  ==========================================================

A word between frames is accepted as a command when its sync and check fields
are right and it is a frame start or a configuration write to a defined
address. Address and payload of a frame start are ignored. Every other word
between frames is taken off the port and discarded, and counted in the
discard counter of the next list header (section 6.2). This holds from the
end of a core reset on, so configuration written before the first frame
takes effect.

3.4 Frame Start and Throughput
------------------------------

A frame-start command starts frame n. The configuration registers are copied
into the working set when the frame start is accepted, so a configuration
write applies from the next frame start on. The frame start is held, with
meas_ready falling once the input buffer is full, until the previous frame's
resolution has finished.

Within a frame the block takes one word per cycle. It stalls only while its
run-end queue or union queue cannot take the run ends or unions that the
words already inside may still produce. A frame with few runs therefore takes
512 cycles from its first to its last measurement word when its frame start
was not held, and 510 cycles from its third word to its last when it was.

Between frames the block takes one word in every cycle, except while a frame
start is held or the last words of the frame before still wait for a stall.

The block also holds meas_ready low during a core reset and for the bank
clear that follows it (at most 520 core_clk cycles after the reset ends).

4. Configuration Registers
==========================

The registers are written by configuration commands. They cannot be read
back. The register map is given in the table below, and each register takes
its reset value at a core reset.

=======  ============  ========  ======  ========================================
Address  Register      Bits      Reset   Function
=======  ============  ========  ======  ========================================
8'h00    SENSOR_MODEL  8e+7:8e   below   Signed log-odds increment for evidence e
8'h01    UPDATE        1:0       1       Decay code c, decay shift c + 2
                       15:8      20      Occupied threshold (signed)
                       20:16     12      Dynamic threshold
                       29:24     4       Speed threshold
                       36:32     8       Dynamic step
=======  ============  ========  ======  ========================================

Payload bits that the table does not name are ignored. The reset values of
SENSOR_MODEL for evidence 0 to 7 are 0, -8, 6, 12, 24, -16, 3 and 0.

5. Cell Update
==============

5.1 Cell State
--------------

Each cell keeps a 32-bit state in the banks. It is not visible at the ports,
but it carries the update from one frame to the next. A core reset clears
every state to zero. The format is given in the table below.

=======  ======  ========  ====================================================
Bits     Field   Type      Meaning
=======  ======  ========  ====================================================
7:0      L       signed    Occupancy log-odds, -127 to 127
12:8     D       unsigned  Dynamic belief, 0 to 31
18:13    vx      signed    Velocity along x
24:19    vy      signed    Velocity along y
31:25    tag     bits      1, 0, cluster id (5 bits) for a cell in a kept
                           cluster of the last frame, else zero
=======  ======  ========  ====================================================

5.2 Update Rules
----------------

Each measurement cell updates its own state with the working configuration
of its frame. All sums are exact. Every value that is scaled down keeps its
sign. With sgn(v) = -1, 0 or 1, rnd(a / d) is the quotient rounded to the
nearest integer with halves away from zero,
sgn(a) floor((abs(a) + floor(d / 2)) / d), so that rnd(-a / d) = -rnd(a / d).

1. Decay, with c the decay code: Ld = L - sgn(L) ceil(abs(L) / 2^(c + 2)).
   Every nonzero L moves at least one step toward zero.
2. Evidence: L' = min(127, max(-127, Ld + SENSOR_MODEL[evidence])).
3. The cell is occupied when L' is at least the occupied threshold.
4. A Doppler hit is an occupied cell with doppler set and
   abs(mvx) + abs(mvy) at least the speed threshold.
5. Belief: D' = 0 for a free cell, min(31, D + step) for a Doppler hit, and
   D - ceil(D / 4) otherwise, so every nonzero D moves at least one step
   toward zero.
6. The cell is dynamic when it is occupied and D' is at least the dynamic
   threshold.
7. Prior: (px, py) is the prior of cluster tag[4:0] when tag[6] is set and
   that prior is valid, and (vx, vy) of the cell otherwise.
8. Velocity: (0, 0) for a free cell; for an occupied cell with doppler set,
   vx' = rnd((3 mvx + 5 px) / 8) and vy' = rnd((3 mvy + 5 py) / 8);
   otherwise (px, py).

The new state is L', D', vx', vy' and the new tag of section 5.4.

5.3 Labels and Clusters
-----------------------

A segment is a run of dynamic cells that are adjacent within one row and one
word. Segments are taken in raster order (row by row, each row from x = 0
up). A segment touches the labelled cells among its 8-connected neighbours
that were taken before it, which are the cells of the row above at columns
x0 - 1 to x1 + 1 and the cell left of x0 in its own row. A segment that
touches a labelled cell is labelled. A segment that touches none takes a new
label while fewer than 64 labels have been given in the frame, and otherwise
stays unlabelled. Label overflow is flagged when a segment stays unlabelled.

A cluster is a set of labelled cells that are connected through labelled
cells with 8-connectivity. Clusters are numbered in the raster order of their
first cell. Clusters 0 to 31 are kept. Cluster overflow is flagged when a
frame has more than 32 clusters, and the cells of the others are treated as
unclustered.

5.4 Tags and Priors
-------------------

After the frame every cell of a kept cluster c gets tag {1, 0, c}, and every
other cell gets tag zero. The prior of cluster c becomes valid with
(pvx, pvy) = (rnd(vxq / 16), rnd(vyq / 16)) from its record (section 6.3,
rnd as in section 5.2), and the
priors of clusters that the frame did not keep become invalid. A core reset
makes every prior invalid.

6. Object Port
==============

6.1 Lists
---------

Each frame gives one list on the object port, a header word followed by two
record words for each kept cluster in cluster order. A list therefore holds
1 + 2C words for C clusters. Bit 63 of every word is set in a header and
clear in a record, so a receiver finds the start of each list from the port
alone. A header always ends the list before it, even one that was cut short.

6.2 Header
----------

The header format is given in the table below.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
63       marker          1
62:56    frame           Frame number modulo 128, counted from 0 after a core
                         reset
55:50    clusters        C, the number of record pairs that follow (0 to 32)
49:43    labels          Labels given in the frame (0 to 64)
42       label_ovf       A segment stayed unlabelled
41       cluster_ovf     The frame had more than 32 clusters
40       cut             The previous list stopped before its last word reached
                         the object FIFO
39       restart         Set in the first header written into the object FIFO
                         after a core reset. A header that an object reset
                         empties from the FIFO takes the bit with it
38:23    discarded       Words discarded between frames before this frame's
                         start, since the previous frame start or core reset,
                         saturating at 65535
22:0     reserved        0
=======  ==============  ======================================================

6.3 Records
-----------

Cluster c with N cells has the sums Sx, Sy, Sxx, Syy, Sxy, Svx and Svy over
its cells of x, y, x*x, y*y, x*y, vx' and vy'. The record values are the
means and the moments about the exact mean, each rounded once with rnd of
section 5.2, as follows.

=====  ====================================================  ====================
Name   Value                                                 Range
=====  ====================================================  ====================
cx     rnd(16 Sx / N)                                        0 to 1008
cy     rnd(16 Sy / N)                                        0 to 1008
vxq    rnd(16 Svx / N)                                       -512 to 496
vyq    rnd(16 Svy / N)                                       -512 to 496
sxx    rnd(256 (N Sxx - Sx Sx) / (N N))                      0 to 254016
syy    rnd(256 (N Syy - Sy Sy) / (N N))                      0 to 254016
sxy    rnd(256 (N Sxy - Sx Sy) / (N N))                      -254016 to 254016
=====  ====================================================  ====================

The ranges follow from x and y lying in 0 to 63 and vx' and vy' in -32 to
31, so no limit is applied. Centroids and velocities are in sixteenths of a
cell and of a velocity LSB, and the moments in 1/256 of a square cell. A
mean that is a whole number of sixteenths is exact, so a cluster whose cells
all carry one velocity v returns v as its prior, and the moments of a shape
do not depend on where it lies. The two record words are given in
the table below.

====  =======  ===============================================================
Word  Bits     Field
====  =======  ===============================================================
A     63:62    2'b00
A     61:57    cluster id c
A     56:44    N
A     43:34    cx
A     33:24    cy
A     23:12    vxq, sign-extended
A     11:0     vyq, sign-extended
B     63:62    2'b01
B     61:57    cluster id c
B     56:39    sxx
B     38:21    syy
B     20:2     sxy
B     1:0      0
====  =======  ===============================================================

6.4 Delivery
------------

A list is written into the object FIFO after its frame's resolution. When
obj_ready stays high from the frame's last measurement word on, the last
word of a list is taken within 2,400 core_clk cycles of that word. The resolution finishes and the
next frame can start whatever obj_ready does. When the next frame's
resolution starts while a list is still being written into the FIFO, the rest
of that list is dropped, and the next header has its cut bit set. Words that
are already in the FIFO are still delivered.

7. Resets
=========

Each reset is asserted asynchronously and released synchronously within its
own domain, and must be held low for at least 200 ns (longer with a slow
clock, section 2). Scan mode bypasses the release synchronisers, and both
resets are held high in scan shift. The effect of each reset is given in the
table below.

===============  ==============================================================
Reset            Effect
===============  ==============================================================
core_rst_n       All core_clk state returns to reset, the configuration
                 registers included. The priors become invalid and the banks
                 are cleared, with meas_ready low, after the release. The
                 object FIFO is emptied on both sides. An object word already
                 offered on the object port stays offered until it is taken.
                 Words already in the FIFO can still appear for up to three
                 obj_clk cycles after the assertion, and then no word
                 appears until a new list arrives. The first header written
                 into the FIFO after the release has its restart bit set
                 (an object reset that empties it from the FIFO takes the
                 bit with it), and its cut bit set only if a list has been
                 dropped since.
obj_rst_n        obj_valid falls and all obj_clk state returns to reset. The
                 object FIFO is emptied on both sides. A list being written
                 into the FIFO is dropped, and the next list's header has its
                 cut bit set. A list that is ready during the reset is held
                 until the release and then written, or dropped as in
                 section 6.4 when the next resolution starts first. The
                 measurement side goes on undisturbed.
both             As both rows above, in any order of release.
===============  ==============================================================

After a core reset the measurement port takes no word until the bank clear
ends. The words then taken are decoded as commands, so words of an
interrupted frame are discarded and counted until the next frame start.
After a FIFO clear the object port sends nothing until the next header.

8. Shared Resources
===================

Requests can meet on one resource only in the cases in the table below. The
outcome of each is fixed.

===============================================  ==============================
Case                                             Outcome
===============================================  ==============================
Two writes to one register between frames        The later one holds
Configuration write just before a frame start    Applies to that frame
Frame start during the previous resolution       Held until it ends
Next resolution starts while a list is written   List cut, cut bit in the next
                                                 header
Run-end or union queue cannot take a word's      Measurement words wait, no
results                                          result is lost
Core reset and object reset at once              Both rows of section 7, in
                                                 either order
===============================================  ==============================
