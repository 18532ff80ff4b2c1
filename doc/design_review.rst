..
   =========================================================================
   design_review.rst : faults found in the plan and their fixes
   =========================================================================

####################################
dogf Design Review
####################################

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
review of the corrected plan found five more faults. When the clock stage
was rebuilt with a trunk, spine and ribs placed by script, the new clock tree
section (dogf Block Specification, section 8.1) was reviewed once more
against the requirements and the plan alone, and its eight findings close
the table. Every fault is listed in the table below with the case that shows it, its severity, the fix or the
reason for none, and the test or run that covers it. The runs are those of
the testbench described in the dogf Block Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Stale parent pointers.** Labels 3 and 5 are joined in one frame
       (parent[5] = 3). In the next frame two separate objects take labels 3
       and 5 without a union, the root pass reads the old parent word, and
       one record is sent for both. After a reset every parent word is
       unknown.
     - Serious
     - A 64-bit linked flag register is cleared at frame start and set by
       each parent write. A label with its flag clear is its own root, and
       its parent word is not read.
     - review_a (label reuse over two frames), four-state reset simulation
   * - **Two runs under one upper label.** Row r-1 holds label 4 at column
       0, label 7 at columns 2 to 4 and label 2 at column 6. Row r has runs
       at columns 0 to 1 and 3 to 5. Both runs write parent[7] in the same
       cycle, the second write wins, and label 4 stays a separate root.
     - Serious
     - All labels that touch within a word form groups that take the group
       minimum, with one parent write for every other root. The line buffer
       and the carry follow the groups.
     - review_a (this case), workload (random shapes)
   * - **Diagonal across a word boundary.** Cells (r-1, 7) and (r, 8) are
       dynamic, and (r-1, 8) and (r, 7) are not. Word 8r clears line buffer
       entry 7 before word 8r + 1 reads it, so the object splits. This
       happens at 7 of the 63 column boundaries.
     - Serious
     - A 65th line buffer entry keeps the label of column 8k + 7 of the row
       above until word k + 1 has been labelled.
     - review_a (one diagonal at each of the seven boundaries)
   * - **Relabel rate.** The relabel looks up 4,096 cells. At two label
       table reads per cycle this takes 2,048 cycles, and the object latency
       becomes 3,498 cycles against the bound of 2,400.
     - Serious
     - The map is copied into an eight-port flop array (64 x 6 bits), at a
       cost of about 1,500 cells.
     - workload (thin object in every other column, object_latency_cycles)
   * - **Moment merge rate.** A read-modify-write merge needs three accesses
       per word on a macro with one read-write and one read port, which is
       63 x 8 x 1.5 = 756 cycles instead of the planned 560.
     - Serious
     - The statistics step merges on read from the member lists of the root
       pass and writes nothing back. The reads take about 256 cycles over
       two ports.
     - workload (64 labels and 32 clusters, object_latency_cycles)
   * - **Core reset in mid-frame.** core_rst_n pulses at word 200. After the
       bank clear the fusion block resumes with word 201, which is decoded
       as a command, and every later frame stays shifted.
     - Serious
     - Command words carry a 32-bit sync field and a check field. After a
       reset, and after any word between frames that fails the check, words
       are discarded until a valid frame start and counted in the next list
       header.
     - core_reset (resets at words 0, 1, 200 and 511 and inside a
       configuration packet)
   * - **Object port held off.** With a 65-word list and a 16-word FIFO,
       obj_ready low for 50 us blocks the resolution, holds the next frame
       start and keeps meas_ready low for about 3,950 cycles.
     - Serious
     - Records are written into label table words 64 to 193, and a drain
       engine feeds the FIFO from there, so the resolution finishes. An
       unsent remainder is cut when the next resolution starts and flagged
       in the next header.
     - backpressure
   * - **Object reset in mid-list.** obj_rst_n pulses while record 12 of 32
       is written. The write side resumes about 25 ns later, and the read
       side sends record 15 as if it were the header.
     - Serious
     - On a reset of the other side the write side drops the list up to the
       next header, which flags the cut. The read side starts only on a
       header word.
     - obj_reset_sweep, core_reset_sweep (a reset in each cycle of a list transfer)
   * - **Stall raised at queue full.** With the pattern d n d n d n d n every
       word ends four runs. The skid buffer, the registered ready and the
       pipeline hold ten or more words, so up to 40 run ends arrive after the
       queue is full and are lost.
     - Serious
     - One registered stall, raised while the queue could not take the
       results of the words that can still reach it, freezes every stage
       from the skid buffer output to the queue. Bank reads are frozen with
       it and issued again. The queue holds about eight entries.
     - review_b (this pattern at full rate, moments checked against the
       model)
   * - **Reserved met4 tracks over the SRAMs.** met4 is vertical with a
       pitch of 0.92 um, so a reserved track falls every 3.68 um. 371 of the
       624 reserved tracks cross a macro column, where each SRAM's own met4
       obstructions cover about 670 um of its 683 um width and its data pins
       are on met4. No offset or orientation avoids them.
     - Serious
     - No fix is possible in the block. The reserved tracks through the
       spine and the edge margins stay free from edge to edge, and the
       block's own routing, grid and pins must show none in a reserved
       track. The SRAMs' own met4 stays a listed miss with its figures, and
       the dogf Integration Notes give the free tracks.
     - Manufacturability check on the routed database
   * - **core_clk insertion.** With the clock pin at mid-height, facing the
       moment table 60 um away, the trunk detours round the macro. The worst
       path is 3.94 mm, about 2.85 to 3.05 ns at 0.6 ns per mm before
       derate, against the 3.0 ns target.
     - Serious
     - core_clk enters in the measurement channel and its trunk runs along
       that channel to a root on the spine. The SRAM address flops sit on
       the spine side of each macro. The worst path is then about 3.5 mm
       (2.6 to 2.8 ns).
     - Clock tree report
   * - **Union queue on a comb pattern.** Row r-1 holds isolated dynamic
       cells on every even column and row r is fully dynamic. This gives 31
       unions in 8 cycles against one parent write per cycle.
     - Minor
     - The union queue holds at least 24 entries (dogf Block Specification,
       section 4.2).
     - review_b (comb pattern)
   * - **Lockup latch on the wrong boundary.** In shift mode a chain passing
       from an obj_clk flop (about 0.8 ns insertion) to a core_clk flop (up
       to 3.0 ns) fails hold by about 1.8 ns.
     - Minor
     - Every change of clock domain in a chain has a lockup latch clocked by
       the launching clock, and the obj_clk flops come last in their chain.
     - Shift-mode timing at both corners, scan shift simulation
   * - **No header mark on the object port.** After a list is cut, the
       receiver has no way to tell the next header from a record.
     - Serious
     - obj_data[63] is set in a header and clear in a record (dogf Interface
       Specification, section 6.1).
     - obj_reset_sweep, backpressure
   * - **Configuration lost after a core reset.** Configuration words sent
       after a core reset and before the first frame start were discarded,
       because the ingest waited for a frame start.
     - Serious
     - Valid configuration words are executed from the end of a core reset
       on (dogf Interface Specification, section 3.3).
     - commands, core_reset
   * - **Measurement budgets from the mean clock arrival.** Counted from the
       mean arrival at the registers, the budgets leave the insertion delay
       out of meas_ready's output path and hide the hold requirement of the
       inputs.
     - Serious
     - The port budgets count from the block's clock pins (pin timing in
       the functional constraints), so the tree's insertion lies inside the
       block's share. On the r08 tree the pin-referenced paths gave -2.38 ns
       of meas_ready setup and -1.12 ns of input hold, so the tree and the
       port registers still need work.
     - slack and clocks in the sign-off run (open)
   * - **Five run ends in one word.** A word can end runs in columns 55, 57,
       59, 61 and 63, one more than the stall and the run-end queue were
       sized for.
     - Serious
     - The run-end queue and the stall are sized for LANES / 2 + 1 = 5 run
       ends per word.
     - review_b (five run ends per word at full rate)
   * - **Core reset alone on the object FIFO.** A core reset alone, in
       some cycles of a list transfer, could send a stale word on the object
       port or withdraw a word already offered there.
     - Serious
     - The reset copy is synchronised into the other domain, assertion
       included, and the pointer synchronisers are two stages longer than
       it. The object port's output register is outside the core reset.
     - core_reset_sweep, resets_random
   * - **Insertion over the limit once routed.** The section gives 2.93 ns at
       the clock stage and a routed tree 7% above its clock-stage figure in
       run r08, so the routed tree comes to about 3.13 ns against 3.0 ns.
     - Serious
     - Open. The clock stage must reach about 2.80 ns, for example by taking
       out the clkinv_4 pre-drivers of the spine and ribs (about 0.35 ns by
       the reviewer's estimate, not yet derived or run).
     - clock report on the routed database (open)
   * - **Port registers late on the tree.** The measurement port registers
       stand near the west pin, but their clock runs to the spine and back
       along the channel. At 2.93 ns of insertion meas_ready keeps
       12.658 - 8.2 - 0.38 - 2.93 = 1.15 ns for clock to output and the
       wire, and with 1.12 ns at the fast corner every measurement input
       needs about 1.2 ns of hold delay.
     - Serious
     - Open. The port registers need taps of their own with a stated
       arrival, and meas_ready's path must be derived with its clock to
       output.
     - slack and clocks in the sign-off run (open)
   * - **Derivation misses the longest path.** The spine load leaves out
       the wire to the southern bands (0.21 to 0.30 pF more), and the
       derived path is 2.93 mm where the longest runs about 3.5 mm. The
       close agreement with the measurement comes from errors that cancel.
     - Moderate
     - Open. Derive the longest path with the full spine net and the far
       end's slew into each next stage.
     - section 8.1
   * - **Object FIFO band over one rib.** 16 words of 65 flops in copies of
       8 give 144 gate copies, more than the 96 sinks that one rib serves.
     - Moderate
     - Open. Size ribs by sink count and derive that rib again.
     - clock report (open)
   * - **Gate-copy enables not timed.** A copy's clock pin arrives before
       the registers that launch its enable, which loses up to 0.48 ns of
       the cycle, and copying multiplies the enable loads by up to nine.
     - Moderate
     - Open. Repair and time every enable net after the copies with
       propagated clocks. The sign-off's gating check times them.
     - slack (gating) in the sign-off run
   * - **Delay-cell balancing not costed.** Up to 0.70 ns of delay cells
       below the taps of ungated sinks and SRAM pins is not common to launch
       and capture, scales differently over corners from the clock gates,
       and adds clock power.
     - Moderate
     - Open. State the delay-cell count, clock power and fast-corner hold
       cost, or balance with the same cell as the gates.
     - power and hold in the sign-off run
   * - **Slew and edges at one corner only.** The clock pin slew is given
       at the typical corner, the gate-copy load differs between the table
       and the text (0.02 and 0.035 pF), and the falling edge that the
       SRAM read data follows is not derived.
     - Moderate
     - The 150 ps limit is the sign-off's clocks check at the typical
       corner. The load figure and the falling edge stay open.
     - clocks in the sign-off run
   * - **Gating rule narrower than the plan.** The section gates groups of
       eight bits or more, where the plan gates every register group with an
       enable.
     - Minor
     - Open. The RTL is frozen, and the rule stands as built.
     - section 8.1
