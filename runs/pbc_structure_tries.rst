Top level: tries of the structure for the 5.4 mm2 outline
=========================================================

The specification's plan for the die-area goal (Structure for the 5.4 mm2 outline) gives each accumulator macro a unit of its own at its pins and keeps a narrow spine. After its review (design review, S1 to S9) the plan itself predicted about 5.8 mm2, not 5.4. We built the accumulator units (commit a776ea2) and made three tries on outlines of at most 5.4 mm2, each with the shared control in a different place, judged at placement and global route. All three missed by a wide margin. Two further runs checked the structure against the column RTL at the plan's 5.8 mm2 outline and at the present outline, and found no gain there either. The structure was reverted (commit a042931), and main keeps the RTL and layout of commit b6ff805.

The accumulator units
---------------------

``pbc_accumulator`` held one accumulator macro's wrapper, its port 0 multiplexer, the read-modify-write of its two pixels with its own two forward records, and the builder's bit lengths and enables of its two values. Only the lengths, the enables and the command read word went to the memory column. Checks run on it:

- ``signoff run --only lock,design,bench``: lock 3 of 3, design 14 of 14, bench 15 of 15 (latency 9, 2,048 cycles a subframe).
- Every run with ``NORM_UNITS`` = 2: 17 passed. Four-state reset simulation: 3 passed. MBIST simulation on RTL with a stuck cell in each macro: 14 passed.
- Synthesis: 31,766 cells and 7,791 flops at the top, against 31,590 and 7,535 before.
- Mutants: one new survivor, bit 7 of the take5 operand of A1's unit. No run of the top's testbench writes an accumulator word by command and reads it in the next few slots of an ambient gate on an odd macro (A1, A3, A5, A7); the testbench forwards four times in all, to A2 and A6 only. The same gap holds for the column RTL, whose draw happened to leave no survivor there (runs, mutants).
- Not run: equivalence, netlist simulations and the flow past global route.

The three tries
---------------

Each try ran the flow's floorplan, pin, power grid, placement and global-route stages with 4 threads on the synthesized netlist of the accumulator units. The floorplan check passed on every try, with the top's cells at 57.0 to 57.7% of the free area after placement and 8 chains of at most 974 flops.

- Try 1, the plan's narrow spine. Gaps of 50, 35, 80, 35 and 50 um, channel A 69.3 um, channel B 80.3 um, top strip 22.1 um, and the control's guide widened to 1,000 um about the spine in both channels (``TOP_CONTROL_WIDTH``). A guide of 1,300 um did not place, because column 1 then lacked 5,396 um2 of rows. The global route left 109,048 gcell edges short of free tracks over 55% of the die. The overflow runs along both channels from column 1 to column 2, around the control's widened guide, where the control and the two inner columns meet.
- Try 2, a spine that holds the control. The control needs its own area, so the spine took attempt 1's 190 um (gaps 40, 45, 190, 40 and 40 um). At 5.4 mm2 that left channel A 50.3 um and channel B 64.8 um, and 109,422 edges short of tracks. The spine carried 578 nets across row 1 (the join's own wiring 282 of them) and channel A was over along its whole length.
- Try 3, no spine. Five gaps of 30 um and five full-height guides (column 0, column 1, control, column 2, column 3) filled alike, with channel A 83.1 um, channel B 114.8 um and a 14.6 um top strip. The control's guide then spans 1,126.5 to 2,736.6 um (1,610 um), and columns 1 and 2 lie beside their macros A2 to A5 rather than under them. The global route left 169,703 edges short of tracks over 64% of the die. The scripts of this try, which remove the spine from the floorplan, power grid and guides, are not kept in the repository.

The router's summary of try 1::

    [WARNING GRT-9012] 55% of the die asks for more than detailed routing can fill, up to 703% near (2014.8, 800.4) um.
    With 199921 tracks over 115% and 109048 gcell edges short of free tracks (3.3 tracks a crowded gcell), it is unlikely to close

.. list-table::
   :header-rows: 1

   * - Try
     - Die (um)
     - Area, aspect
     - Placed WNS / TNS (ns)
     - Edges short of tracks
     - Channel A lines (nets / tracks)
     - Channel B lines (nets / tracks)
   * - 1, spine 80 um, control widened
     - 3,951.4 x 1,360.0
     - 5.374 mm2, 2.91:1
     - -1.047 / -67.1
     - 109,048
     - 233 to 320 / 218
     - 192 to 400 / 254
   * - 2, spine 190 um
     - 4,056.3 x 1,324.6
     - 5.373 mm2, 3.06:1
     - +0.190 / 0
     - 109,422
     - 189 to 263 / 159
     - 245 to 303 / 205
   * - 3, no spine
     - 3,851.6 x 1,400.8
     - 5.395 mm2, 2.75:1
     - +0.105 / 0
     - 169,703
     - 295 to 395 / 257 to 261
     - 384 to 531 / 358 to 364

Edges short of tracks are the router's count (GRT-9012), since its congestion report lists at most 20,000 edges. The channel lines are the wire budget script's counts on each try's global-route guides, at the slice centres and the spine's sides (try 3: slice centres and column boundaries), so they count only the wires that found room. Each try's pictures (``runs/images/structure_try1.png`` to ``structure_try3.png``) show the macros, the placed cells and the 20,000 listed edges, drawn by ``scripts/congestion_map.py``.

For comparison, attempt 1 of the column RTL at 5.379 mm2 (runs, attempts at a 5.4 mm2 outline) left 53,792 edges short with slices 995 um wide and 282.9 um tall, which gave its channels 66 and 87 um. The tries keep the signed-off 880 by 320.96 um slices, whose extra height comes out of the channels.

The structure against the column RTL
------------------------------------

The plan's outline of about 5.8 mm2 (gaps 50, 35, 80, 35 and 50 um, channels 119 and 139 um, a 20 um top strip, the control widened to 1,000 um, die 3,951.4 x 1,468.8 um, 5.804 mm2) was placed and routed once with each RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Placed WNS (ns)
     - Edges short of tracks
     - Memory-column nets on channel B's slice-centre lines
   * - column RTL (b6ff805)
     - +0.192
     - 24,643
     - 299, 137, 150, 267
   * - accumulator units (a776ea2)
     - +0.369
     - 27,210
     - 216, 125, 156, 211

The units take 15 to 30% off the memory columns' nets on the outer columns' lines and nothing off the inner ones, where the commands (146 to 166 nets) and settings (up to 134) of the control, spread into the channels, fill channel B beside the spine. The plan had counted on about 60% less. On the present outline (6.968 mm2) and flow, the accumulator units ended the route_global stage with 35 gcell edges over the adjusted capacity and -0.263 ns, where the column RTL has 13 edges and +0.193 ns at the same stage.

Conclusion
----------

Three different tries of the structure missed step one of the judgement, the global route, by 109,000 to 170,000 edges short of tracks, two to three times the shortfall of the column RTL's attempts, and the structure gave no gain at 5.8 mm2 or at the present outline. We stopped and reverted it. What limits the outline is what the plan names: the packer's 112-net broadcast and the command word in channel A, the shared control's broadcasts to the four memory columns in channel B, and the shared control's own area, which at 5.4 mm2 leaves either the inner columns or the channels short of room. The die-area goal and the top's utilization stay in ``signoff/pending``, with the layout of b6ff805 as the best.

The flow after the revert
-------------------------

The floorplan's sizes became settable for the tries (``TOP_GAPS``, ``TOP_CHANNEL_A``, ``TOP_CHANNEL_B``, ``TOP_STRIP``, ``TOP_CONTROL_WIDTH``), and the power grid now keeps the met4 straps of any gap that holds rows in place of any gap over 100 um. With the defaults the layout is unchanged: a clean checkout of commit ee24ac6 ran ``make -k -j2 signoff THREADS=4`` in 28 min and rebuilt final DEFs and netlists of both levels with the same SHA-256 as those of b6ff805. It gave::

    SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF OPEN pbc (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

with flat timing, the scan shift and MBIST simulations, the four-state reset simulation and the hand-off build passing, and the same figures as the closure sign-off (setup 0.212 ns, hold 0.084 ns, 293.5 mW).

Not checked
-----------

- No try went past global route, and no try of the structure was signed off.
- The accumulator units were not proved equivalent to their netlist and were not simulated as a netlist.
- The odd macros' forward path has no test in the top's testbench, for the column RTL as for the units (runs, mutants).
