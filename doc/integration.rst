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
safety-processor interface on its east edge. It is a hard block on sky130hd
with ten SRAM macros, one power and one ground net, and signals on met1 to
met4. The behaviour at the ports is given in the dogf Interface
Specification, and the implementation in the dogf Block Specification.

2. Ports
========

The ports and the edges they are placed on are given in the table below.
The pin order comes from the layout and is delivered with the views.

=============  =====  =====  ========  =====================================
Port           Dir    Width  Edge      Clock
=============  =====  =====  ========  =====================================
core_clk       in     1      West
core_rst_n     in     1      West      Asynchronous
meas_data      in     128    West      core_clk
meas_valid     in     1      West      core_clk
meas_ready     out    1      West      core_clk
obj_clk        in     1      East
obj_rst_n      in     1      East      Asynchronous
obj_data       out    64     East      obj_clk
obj_valid      out    1      East      obj_clk
obj_ready      in     1      East      obj_clk
scan_en        in     1      South     Static in functional mode
scan_mode      in     1      South     Static in functional mode
scan_in        in     8      South     core_clk in shift mode
scan_out       out    8      South     core_clk in shift mode
=============  =====  =====  ========  =====================================

The west pins sit in the channel between the second and third macro rows
from the north, and the east pins in the channel between the third and
fourth. Every output leaves from a flop, and every input except the resets
and scan controls goes first to a flop.

3. Clocks and Resets
====================

The clocks are given in the table below. They are asynchronous to each
other, and the block synchronises every crossing itself.

=========  =====================  ==============  ==================================
Clock      Functional             Shift           Insertion delay target
=========  =====================  ==============  ==================================
core_clk   12.658 ns (79 MHz)     40 ns (25 MHz)  3.0 ns, skew 0.6 ns
obj_clk    20 ns (50 MHz)         40 ns (25 MHz)  Small local tree
=========  =====================  ==============  ==================================

The measured insertion delays are in the Liberty model. In shift mode both
clocks must come from the same tester clock.

Both resets are active low. Each may be asserted asynchronously and must be
held low for at least 200 ns. Release is synchronised inside the block, so
the chip needs no reset synchroniser of its own. Each reset can be applied
alone, and its effect on the other domain is given in the dogf Interface
Specification, section 7. After a core reset the block clears its grid and
holds meas_ready low for at most 520 core_clk cycles. Both resets must be
held high in shift mode.

4. Port Budgets
===============

The budgets in the table below give the time that the chip and the
neighbouring block may take outside dogf. They are counted from the mean
arrival of the clock at the block's registers, not from the clock pin. The
chip must therefore add the block's insertion delay from the Liberty model
when it budgets its own paths.

=============================  ========  ==========  ==========  ==============
Ports                          Clock     Max (ns)    Min (ns)    Inside (ns)
=============================  ========  ==========  ==========  ==============
meas_data, meas_valid (in)     core_clk  8.2         0.0         4.08
meas_ready (out)               core_clk  8.2         0.0         4.08
obj_ready (in)                 obj_clk   9.0         0.0         10.62
obj_data, obj_valid (out)      obj_clk   9.0         0.0         10.62
=============================  ========  ==========  ==========  ==============

A timing check of these ports referenced to the clock pins is still open.
It will be made after clock tree synthesis, and its figures will be given
with the views.

5. Measurement Port Ready
=========================

The fusion block sits across the die and samples meas_ready late, so the
block gives 8.2 ns of the 12.658 ns cycle, 65%, to the outside. meas_ready
leaves a flop with no logic after it, placed within about 150 um of its pin.
The chip route from that pin to the fusion block, together with the fusion
block's own input path, must fit in the 8.2 ns. A two-entry skid buffer
inside the block absorbs the word that arrives while the registered ready
falls. The handshake stays plain valid/ready, so the sender needs no
look-ahead.

6. Hand-off Views
=================

The views in the table below are built by ``make handoff`` from a clean
checkout into ``build/flow/handoff/``. Timing through the SRAMs rests on
their typical-only views and is an estimate.

=========  =======================================================================
View       Content
=========  =======================================================================
GDS        Layout of the routed block
LEF        Abstract with the pins and the met5 supply pins; every used layer
           is obstructed whole, so the free reserved tracks are not yet
           open in it
Liberty    Timing model at ss_100C_1v60 and ff_n40C_1v95, each written in a
           session with only its own corner loaded
Netlist    Gate-level Verilog of the routed block, scan chains included,
           with and without supply pins
SPEF       Parasitics of the routed block at maximum and minimum RC
SDC        Functional constraints as the flow reads them; the shift mode's
           are ``constraints/shift.sdc``
=========  =======================================================================

7. Layout
=========

The block is a rectangle 1.33 times as tall as it is wide. The first
synthesis sets its size, which is estimated at about 2,295 um by 3,052 um of
core. The supply pins are horizontal met5 straps across the whole block. The
chip grid connects to them on met5, and met5 carries no signal.

Every fourth met4 track is reserved for the chip's routing from the fusion
block to the pads. met4 is vertical with a pitch of 0.92 um, so a reserved
track falls every 3.68 um, at x = 0.46 + 3.68 m in the block's track grid.
The block must be placed with its origin on a multiple of 3.68 um from the
chip's met4 track origin, so that its reserved tracks fall on the chip's.

The SRAMs' own met4 obstructions cover nearly the whole width of both macro
columns, so only the reserved tracks through the spine and the edge margins
are free from the south edge to the north edge. The estimated map in core
coordinates is given in the table below. The final figures come from the
routed layout, and the LEF shows the same map.

=================  =================  ===============  ======================
Region             x (um, estimate)   Reserved tracks  Free for the chip
=================  =================  ===============  ======================
West margin        0 to 60            about 16         Yes
West macro column  60 to 743          about 186        No, SRAM met4
Spine              743 to 1,552       about 220        Yes
East macro column  1,552 to 2,235     about 186        No, SRAM met4
East margin        2,235 to 2,295     about 16         Yes
=================  =================  ===============  ======================

The block's own routing, power grid and pins stay out of every reserved
track. The tracks over the macro columns are a known miss of the
manufacturability rule, listed in the dogf Design Review.

8. Power
========

The static drop limit is 3% of the supply per rail, from the chip's supply to
the cells. The chip's drop to the block's met5 pins and the block's own drop
from those pins add, so the limit is shared between the two levels. The
block is analysed from its pins with 4 mW per SRAM macro and the activity of
its workload run, and its measured drop is delivered with the views. The
chip's grid must keep its drop to the block's pins within the rest of the
3%.

9. Test
=======

The block has full scan in eight balanced chains from scan_in[i] to
scan_out[i], shifted at 25 MHz with scan_en and scan_mode high. scan_mode
takes the resets past their synchronisers, so shifting never resets a flop.
In functional mode scan_en and scan_mode must be held low.
