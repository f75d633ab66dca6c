Top level: attempts at a 5.4 mm2 outline
=========================================

The column floorplan routes on 4,241.2 x 1,642.9 um (6.97 mm2) at 20.8% top utilization. The die-area goal is 5.4 mm2, and at that area the top's own cells fill about 55% of what macros, partitions and halos leave, as the requirement asks. The wire budget (runs, wire budget of the outline's cuts) found that at 5.4 mm2 channels A and B offer 191 and 215 adjusted tracks against 410 and 587 nets on their worst lines, and row 1's side gaps 75 to 79 tracks against 89 to 132 nets. We made three attempts, each from a cause that the budget shows, and judged each at placement and global route on an outline of at most 5.4 mm2. All three missed. The section on the best routed outline says what was kept.

Macro arrangement
-----------------

Every attempt keeps the arrangement of the column floorplan: the four slices in a row on the bottom edge, under two rows of six SRAMs, with the control spine in the middle gap of both rows. The pixel inputs and macropixel outputs must stand on the bottom edge under the slices, and the slices' results and statistics must reach the macros and the spine, so the slice row stays at the bottom. The two macro rows are 3,692 um wide without gaps. Three rows of four macros would bring the width near 2.9 mm, but they need a third channel that every column's buses cross, and the outline would then be about 2,900 x 1,950 um (5.7 mm2 before the channels are sized, 1.5:1). We kept two rows, so at 5.4 mm2 the aspect is about 3.1:1, not 2.5:1.

Attempt 1: the floorplan from the budget
----------------------------------------

Cause: the fixed sizes of the column floorplan (gaps of 50 and 40 um, a 340 um spine, the slices' empty ends) were chosen from trial global routes, not from the traffic of each cut.

Changes:

- Row 1's side gaps from their measured traffic at 90% of the tracks: 44, 59, 44 and 39 um (both rows alike, so that the columns stay aligned).
- The spine from the 437 nets that cross row 1 in it, at 90% of its tracks: 190 um.
- The slices 995 um wide and 282.9 um tall at the same 60% utilization, so that the slice row fills the core's width. The 880 um slices left about 320 um unused at each end of the slice row.
- The top strip 14 um, and channels A and B in the ratio of their worst lines (410 to 587): 66.0 and 87.2 um after the SRAMs' 6.9 um grid.

The die is 4,077.4 x 1,319.2 um, 5.379 mm2 (3.09:1). Placement fills 54.9% of the top's free area. Global routing does not converge::

    [WARNING GRT-9012] 45% of the die asks for more than detailed routing can fill, up to 443% near
    (1269.6, 386.4) um. With 112247 tracks over 115% and 53792 gcell edges short of free tracks

Placed slack is -0.814 ns (TNS -130.3 ns). The overflow covers channels A and B over the two inner columns, from the gap between M0 and A2 to that between M2 and A6, and the gaps M0-A2 and M2-A6 (picture below). The wire budget script on the global route's guides gives 208 to 295 nets against 209 tracks on the lines of channel A and 263 to 378 against 275 in channel B. These are only the wires that found room, since 20,000 gcell edges and more are over capacity. The spine at 190 um carries 530 nets across row 1 against 489 tracks. We stopped the attempt here: the channels are over by a factor that no setting of the router closes.

Attempt 2: routing resources
----------------------------

Cause: the budget found met5 over the macro rows and the slices nearly idle (0 to 6 nets on 58 to 64 tracks a row), with half of its tracks taken by the supply straps, and the top's IR drop at 1.0% of its 2% share.

Changes, on attempt 1's outline: met5 and met4 straps at 1.5 times their pitch (40.8 and 40.71 um in place of 27.2 and 27.14 um), and no capacity reserve on met5 in the global route (0.05 before). The IR drop of the wider pitch was not analysed at this stage. With the feed points of the column floorplan it should stay near 1.5%.

Edges short of tracks fall from 53,792 to 46,200 (14% fewer), and placed slack improves to -0.682 ns (TNS -37.7 ns). The router now puts 165 to 170 nets on met5 over row 1 at the spine's left side, against 64 tracks, and the channel lines read 218 to 294 and 256 to 403 nets. The shortfall in the channels is about twice what met5 can add, as the budget estimated. We stopped the attempt.

Attempt 3: units kept within their columns
------------------------------------------

Cause: the budget found the own wiring of lane group 0 (137 nets) and map column 2 (105 nets) spread across column boundaries in channel A, and the memory columns' own wiring at 100 to 243 nets a line in channel B.

Changes, on attempt 2's outline and grid:

- 3a. The column guides kept through repair as inclusive regions, and a placement density of 0.62 in place of 0.38, so that each unit packs within its column's width. Detailed placement failed: 2,213 repair buffers found no legal site (DPL-0036), since at 55% utilization the guides leave no room for them beside their loads.
- 3b. The guides removed before repair as in the flow, with the density of 0.62. Edges short of tracks rise to 52,070 and placed slack falls to -4.692 ns (TNS -4,282 ns). Packed units bring their pins closer together, and the channels' local demand rises. The cut lines read 150 to 302 nets in channel A and 269 to 412 in channel B.

We stopped the attempt: holding units in their columns does not lower the channels' demand at this area.

Figures
-------

Overflow is the router's count of gcell edges short of free tracks (GRT-9012), since the congestion report lists at most 20,000 edges. Placed slack is at ss, before the clock tree. The cut ranges are the wire budget script's counts on each attempt's global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Die
     - Top utilization
     - Placed WNS / TNS (ns)
     - Edges short of tracks
     - Channel A lines (nets / tracks)
     - Channel B lines (nets / tracks)
   * - column floorplan, routed (budget)
     - 6.968 mm2
     - 20.8%
     - 0.541 / 0
     - 0 (8 edges over the adjusted capacity)
     - 187 to 411 / 544 to 606
     - 249 to 587 / 664 to 744
   * - squeezed column floorplan, no other change
     - 5.424 mm2
     - 50.9%
     - 0.368 / 0
     - 85,804
     - not counted
     - not counted
   * - attempt 1, floorplan from the budget
     - 5.379 mm2
     - 54.9%
     - -0.814 / -130.3
     - 53,792
     - 208 to 295 / 209
     - 263 to 378 / 275
   * - attempt 2, straps at 1.5 times the pitch, met5 free
     - 5.379 mm2
     - 54.9%
     - -0.682 / -37.7
     - 46,200
     - 218 to 294 / 213
     - 256 to 403 / 279
   * - attempt 3b, density 0.62
     - 5.379 mm2
     - 51.8%
     - -4.692 / -4,282
     - 52,070
     - 150 to 302 / 213
     - 269 to 412 / 279

Pictures: ``runs/images/outline_attempt1.png`` to ``outline_attempt3b.png``. Each shows the placed cells (blue, by density), the macros (grey) and every gcell edge over capacity (green to red by the excess) of that attempt's global route, drawn by ``scripts/congestion_map.py`` from the congestion report and the placed DEF. The report lists at most 20,000 edges, so each map shows only part of the overflow.

Smaller outlines between the goal and today's
---------------------------------------------

We then looked for the smallest outline that routes globally with no overflow, keeping what helped: row 1's gaps from the budget (44, 59, 44 and 39 um), the wider strap pitch and no met5 reserve, and channels and spine between the goal's and today's. Each row is one placement and global route with the flow's density of 0.38. Overflow here is the router's count of tracks over the adjusted capacity (GRT-9010).

.. list-table::
   :header-rows: 1

   * - Slices, spine, channels A and B (um)
     - Die
     - Placed WNS (ns)
     - Overflow (tracks on edges)
   * - 1,008 wide, 240, 130 and 200
     - 6.209 mm2
     - 0.470
     - 1,222 on 1,055
   * - 1,008 wide, 240, 150 and 220
     - 6.377 mm2
     - 0.191
     - 135 on 127
   * - 1,008 wide, 240, 170 and 235
     - 6.523 mm2
     - 0.574
     - 51 on 49
   * - 1,008 wide, 270, 170 and 235
     - 6.570 mm2
     - 0.502
     - 17 on 15
   * - 880 wide, 240, 170 and 235
     - 6.691 mm2
     - 0.582
     - 114 on 105
   * - 880 wide, 240, 175 and 245
     - 6.747 mm2
     - 0.315
     - 59 on 57
   * - 880 wide, 240, 185 and 250
     - 6.804 mm2
     - 0.315
     - 121 on 108
   * - 880 wide, 340, 190 and 235 (today's outline), wider straps
     - 6.968 mm2
     - 0.530
     - 31 on 31
   * - 880 wide, 340, 190 and 235 (today's outline and flow)
     - 6.968 mm2
     - 0.541
     - 8 on 8

The overflow that is left sits where the spine meets channel B and at the mouths of the gaps beside it, on single layers, with free tracks on the others. It does not fall steadily as the channels widen: the count moves between 8 and about 300 tracks with changes of a few microns. Widening only the gap between A4 and M2 from 40 to 44 um, as the budget asks, raised it from 8 to 325 tracks. Two attempts at the junction itself also failed: keeping the spine's cells out of channel B (about 2,300 tracks) and holding the control in the spine below channel B (184 to 1,446 tracks, since channel A then took the control's wiring).

The wider slices (1,008 x 280.2 um) routed on their own but ended with -0.149 ns of setup slack before sign-off, against +0.295 ns for the 880 um slices, so they were not kept.

What would close the gap
------------------------

Layout alone leaves the channels about twice short at 5.4 mm2. What remains is in the RTL, where the budget names the buses:

- The packer's inputs bring every slice's results to all four lane groups (82 to 92 nets at every line of channel A).
- The control and status buses into and out of the memory columns (reply words, builder sequencer, configuration, map column to configuration and ingress, BIST) add about 150 nets to every line of channel B.
- The memory columns' own wiring follows the SRAMs' pins along the main edges of both rows, which face each other across channel B. Only a different column structure would move it.

Each of these changes the architecture and would need its own review, testbench work and equivalence. None was made in this round.

Not checked
-----------

- The attempts were judged at global route only. No clock tree, routing or sign-off was run on them.
- The IR drop of attempt 2's strap pitch was estimated, not analysed.
- The attempts' scripts were copies of the flow's stage scripts with the changes listed here. They are not kept in the repository; the figures come from their logs.
