Top level: wire budget of the outline's cuts
============================================

The column floorplan routes on 4,241.2 x 1,642.9 um (6.97 mm2) at about 21% top utilization, because the wires of the buses that leave the spine size the die, not the cells. The die-area goal is 5.4 mm2. Before the floorplan is reworked, we counted the nets that cross each cut that the outline fixes and set them against the tracks that the same cut offers now and on a reference outline of 5.4 mm2.

Method
------

``scripts/wire_budget.tcl`` is a layout script that the router program runs as it runs a stage (the ``layout`` function of ``tools/tools.mk``), here with 2 threads. ``WIRE_BUDGET_DB`` names the top database, by default ``build/pbc/final.odb``. The script counts from routed wires, or from the global route's guides where the database has no wires, and prints which.

- Cut lines. In channels A and B, vertical lines at each slice's centre and at both sides of the spine. In each gap of both macro rows, a horizontal line at the row's mid height. For the pin band, a horizontal line through the slices' bottom halo across the core. Over the full height, vertical lines at the spine's sides and in the middle of each channel between slices (the column boundaries), split by band. The column 2 boundary lies inside the spine.
- Crossing. A net crosses a line when one of its wire runs spans it within the cut, and it counts once per cut and once per layer. With guides, each line moves to the nearest gcell boundary and a run of guides must span it.
- Groups. The unit of the driver and of the loads comes from the hierarchical instance name (``u_config``, ``u_join``, ``u_packer.u_group*``, ``u_map_control.u_column*``, ``u_memories.u_column*``, ``u_memories.u_builder``, ``u_memories.u_mbist``, ``u_ingress``, ``u_slice*``, ports). Buffers and inverters are traced through, and an unnamed logic cell belongs to the unit of most of the nearest named cells that it feeds. Clock nets and the reset synchronizer's tree are groups of their own. A net whose loads all lie in its driver's unit is counted as that unit's own wiring.
- Tracks. The tracks of each layer that runs across the line (met1, met3 and met5 for a vertical line, met2 and met4 for a horizontal one), less those within spacing of a power shape or block obstruction at the line, times one less the top's global-route adjustment (0.25, 0.2, 0.1, 0.05 and 0.05 on met1 to met5). The present figures use the database's shapes. The reference figures use the same grid drawn by the script (rails on every row, met4 and met5 straps at half pitches of 13.57 and 13.6 um). On the present outline the drawn grid gives the database's figures within 1% on met1, met3, met4 and met5, and up to 8% more on met2, because it leaves out the via stacks under the straps.

The SRAMs and slices obstruct met1 to met4 only, so over them only met5 counts. Two 1.6 um straps in every 27.2 um take 4 of its 8 met5 tracks, which leaves 58 to 64 adjusted tracks across a macro row and 45 across the slice row.

The reference outline keeps both macro rows and the slice row and narrows the rest:

.. list-table::
   :header-rows: 1

   * - Band or gap
     - Now (um)
     - Reference (um)
   * - pin band, slice row
     - 21.8, 321.0
     - 21.8, 321.0
   * - channel A
     - 193.5
     - 60.0
   * - row 1, row 2
     - 418.2 each
     - 418.2 each
   * - channel B
     - 237.3
     - 68.0
   * - top strip
     - 22.0
     - 11.0
   * - gaps of each row, left to right
     - 50, 60, 340, 40, 50
     - 30, 30, 240, 30, 30
   * - die
     - 4,241.2 x 1,642.9 (6.968 mm2)
     - 4,061.3 x 1,329.0 (5.398 mm2)

Results
-------

The counts come from ``build/pbc/final.odb``, the routed top of commit fa87fe3 (the layout of the passing whole sign-off run, 52,832 routed nets), with the script of commit d90b92b. Use is nets over adjusted tracks, and the figure in brackets counts the nets that are one unit's own wiring. The log prints each cut by layer, for example::

    CUT channel B: slice 2 centre, vertical line at 2572.92 um from 959.90 to 1197.20 um
      layer    nets tracks now      model  reference
      met1      288        397        397        116
      met3      273        314        314         89
      met5       35         33         33         10
      nets      587        744        744        215
      own       243

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets (own)
     - Tracks now
     - Tracks at 5.4 mm2
     - Use at 5.4 mm2
     - Largest groups
   * - channel A, slice 0 centre
     - 187 (1)
     - 605
     - 191
     - 98%
     - map column > slice 28, configuration > slice 24, slice > 4 kinds 20
   * - channel A, slice 1 centre
     - 336 (23)
     - 606
     - 191
     - 176%
     - slice > lane group 92, lane group > lane group 52, slice > join 40
   * - channel A, slice 2 centre
     - 245 (7)
     - 606
     - 191
     - 128%
     - slice > lane group 89, map column > slice 31, lane group > lane group 28
   * - channel A, slice 3 centre
     - 207 (8)
     - 544
     - 191
     - 108%
     - slice > lane group 85, lane group > lane group 36, slice > memory column 32
   * - channel A, spine left
     - 411 (37)
     - 606
     - 191
     - 215%
     - slice > lane group 89, lane group > slice 65, lane group > lane group 47
   * - channel A, spine right
     - 319 (51)
     - 606
     - 191
     - 167%
     - slice > lane group 88, memory column > memory column 44, slice > join 40
   * - channel B, slice 0 centre
     - 253 (117)
     - 741
     - 215
     - 118%
     - memory column > memory column 131, configuration > memory column 31, clock tree 14
   * - channel B, slice 1 centre
     - 520 (174)
     - 744
     - 215
     - 242%
     - memory column > memory column 154, map column > map column 53, memory column > lane group 40
   * - channel B, slice 2 centre
     - 587 (243)
     - 744
     - 215
     - 273%
     - memory column > memory column 226, map column > map column 65, builder sequencer > memory column 45
   * - channel B, slice 3 centre
     - 249 (100)
     - 664
     - 215
     - 116%
     - memory column > memory column 87, map column > map column 34, configuration > memory column 32
   * - channel B, spine left
     - 466 (61)
     - 744
     - 215
     - 217%
     - memory column > lane group 62, memory column > memory column 57, builder sequencer > memory column 42
   * - channel B, spine right
     - 492 (114)
     - 744
     - 215
     - 229%
     - memory column > memory column 109, memory column > lane group 61, builder sequencer > memory column 47
   * - row 1 gap A0-M0
     - 102 (63)
     - 129
     - 78
     - 131%
     - memory column > memory column 63, slice > 4 kinds 19
   * - row 1 gap M0-A2
     - 132 (67)
     - 150
     - 79
     - 168%
     - memory column > memory column 51, map column > slice 29, map column > map column 18
   * - row 1 spine
     - 437 (264)
     - 830
     - 619
     - 71%
     - join > join 145, memory column > memory column 65, configuration > slice 27
   * - row 1 gap A4-M2
     - 99 (28)
     - 101
     - 75
     - 132%
     - map column > map column 31, memory column > memory column 20, map column > slice 16
   * - row 1 gap M2-A6
     - 89 (77)
     - 128
     - 76
     - 117%
     - memory column > memory column 66, map column > map column 12
   * - row 2 gap A1-M1
     - 43 (33)
     - 129
     - 78
     - 55%
     - memory column > memory column 34
   * - row 2 gap M1-A3
     - 69 (30)
     - 151
     - 79
     - 88%
     - memory column > map column 32, memory column > memory column 31
   * - row 2 spine
     - 432 (189)
     - 839
     - 619
     - 70%
     - configuration > configuration 91, memory column > memory column 28, clock tree 26
   * - row 2 gap A5-M3
     - 29 (12)
     - 101
     - 75
     - 39%
     - memory column > map column 15, memory column > memory column 12
   * - row 2 gap M3-A7
     - 67 (37)
     - 128
     - 76
     - 88%
     - memory column > memory column 38, memory column > map column 16
   * - pin band
     - 1,504 (0)
     - 11,512
     - 11,131
     - 14%
     - ports > slice 1,024, slice > ports 450, packer > ports 24

A group names the unit kinds of driver and loads, so "memory column > memory column" also holds the few nets between two columns. The lines at slice 3's centre pass through the via stacks of a met4 strap, which take 61 and 76 met3 tracks in channels A and B that a line beside them would have.

The full-height lines show the met5 over the slices and macros. Each cell gives nets, tracks now and tracks at 5.4 mm2. Column boundaries 1 and 3 lie in the 25 um channels between slices, where every layer is open, and they cross the strip above the shorter map macros in the rows.

.. list-table::
   :header-rows: 1

   * - Band
     - spine left
     - spine right
     - column 1 boundary
     - column 2 boundary (spine)
     - column 3 boundary
   * - top strip
     - 18 / 71 / 36
     - 32 / 71 / 36
     - 7 / 69 / 35
     - 16 / 69 / 35
     - 5 / 69 / 35
   * - row 2
     - 19 / 62 / 64
     - 26 / 62 / 64
     - 41 / 122 / 122
     - 301 / 1,304 / 1,304
     - 21 / 122 / 122
   * - channel B
     - 466 / 744 / 215
     - 492 / 744 / 215
     - 482 / 741 / 215
     - 530 / 739 / 212
     - 427 / 741 / 215
   * - row 1
     - 25 / 64 / 63
     - 23 / 64 / 63
     - 25 / 123 / 122
     - 316 / 1,305 / 1,304
     - 46 / 123 / 122
   * - channel A
     - 411 / 606 / 191
     - 319 / 606 / 191
     - 412 / 601 / 189
     - 293 / 603 / 187
     - 410 / 605 / 189
   * - slice row
     - 0 / 45 / 45
     - 0 / 45 / 45
     - 3 / 894 / 1,000
     - 12 / 1,000 / 1,000
     - 6 / 1,000 / 1,000
   * - pin band
     - 2 / 68 / 71
     - 1 / 68 / 71
     - 3 / 64 / 69
     - 12 / 68 / 69
     - 0 / 68 / 69

Over the macro rows met5 carries 0 to 6 nets at any of these lines, and over the slice row none. The worst lines in channel A at the column boundaries are mostly one unit's own wiring: lane group 0 with 137 nets at the column 1 boundary and map column 2 with 105 at the column 3 boundary, each spread across the boundary.

The placed database ``build/pbc/groute.odb`` (global route before the clock tree and repair, 47,946 nets with guides) gives the same picture, a little higher: 449 nets at the spine's left side in channel A, 610 at slice 2's centre in channel B and 135 in row 1's gap M0-A2.

What must change for 5.4 mm2
----------------------------

We plan at 80% of the adjusted tracks in the channels, the highest channel use that routes now (channel B at slice 2, 79%), and at 90% in the gaps, which route now at up to 98% (A4-M2) on met2 and met4 alone.

- Channel A at 60 um takes 153 nets, or about 235 with all of met5 over the slice row and row 1 (103 tracks that are idle now). The worst lines carry 410 to 412, so about 177 nets must leave the channel there.

  - The packer's inputs (slice > lane group, 82 to 92 nets at every line) bring every slice's results to all four lane groups across the whole channel. They must be narrowed or rearranged so that they no longer run the length of the channel.
  - The own wiring of lane group 0 (137) and map column 2 (105) must be taken out of the channel by keeping each unit within its column.
  - Lane group 1's outputs to slice 1, the lanes of its feedthrough (65 nets at the spine's left side), can move to the idle met5 over the slice row (45 tracks).
  - The settings broadcast (configuration > slice 24 to 25, configuration > lane group 27) changes only between subframes, so a narrow registered load bus can replace it. The join's traffic (slice > join 40, join > lane group 28) comes next.

- Channel B at 68 um takes 172 nets, or about 219 with row 2's met5. The lines carry up to 587. The memory columns' own wiring alone is 100 to 243 nets per line (column 2 has 198 at slice 2's centre, column 1 has 124 at slice 1's centre), because each column's logic stretches along the main edges of three macros about 1,200 um apart. That wiring must leave the channel. Narrowing the buses between units cannot replace it, since at slice 2's centre they total 344 nets. These buses carry control, settings and status rather than tile data, and they must still be narrowed to a few registered nets each, which saves about 150 per line:

  - memory column > lane group, 53 to 62 at the spine's sides (the reply words of the columns)
  - builder sequencer > memory column, 39 to 47
  - configuration > memory column, 31 to 40
  - map column > configuration, 24 to 32, and map column > ingress, 14 to 22
  - BIST > memory column, 11 to 13

- Row 1's side gaps need 44, 59, 44 and 39 um (left to right) for their present traffic instead of 30, which is 66 um more width (0.09 mm2). Otherwise each must lose 21 to 61 nets, from the memory columns' sums that climb to the main edge (28 to 77 own nets per gap) and from the map words in M0-A2 and A4-M2 (47 nets each).
- Row 2's gaps (39 to 88%) and both spines at 240 um (70 and 71%) fit. In the 11 um top strip the line at the spine's right side carries 32 nets against 36 tracks (88%), 20 of them a memory column's own wiring, so 14 um (70%) would be safer.
- The pin band is not a limit (14%).

Without these changes the present counts need channels of about 162 um (A) and 232 um (B) and the wider row 1 gaps, about 4,127 x 1,595 um (6.58 mm2). With every met5 track over the slice row and both macro rows in use, the channels shrink to about 129 and 213 um (6.37 mm2). Met5 straps at twice the pitch over the macro rows would free about 29 more tracks per row, but their IR drop has not been checked.

Failure check
-------------

The script stops with exit status 1 rather than print zeros. We ran it once on a database that does not exist and once on ``build/pbc/place.odb``, which has neither wires nor guides::

    wire budget: FAIL no database build/wire_budget/missing.odb
    wire budget: FAIL build/pbc/place.odb has neither routed wires nor global-route guides

It also fails where no net crosses any cut or a routing layer has no track grid. Those two paths were not exercised.

Not checked
-----------

- The lines are samples. A bus that turns back between two lines is not seen, and each figure holds for its line only.
- The unit of an unnamed logic cell is inferred from the cells it feeds, so a few nets of mixed cones can land in a neighbouring group.
- The reference tracks are computed from geometry. No layout or global route of the reference outline was made, and its met2 figures may be up to 8% high because the via stacks are left out.
- The 80% and 90% planning figures are this layout's own maxima. No timing was estimated for narrowed or registered buses.
