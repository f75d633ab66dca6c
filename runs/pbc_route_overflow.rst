Global route overflow at the top
================================

The top's last global route, the one whose guides the detailed router follows, left 30 gcell edges one track over their adjusted capacity on the layout of 9ea5aeb, each over on one layer with free tracks on the others. Detailed routing ended clean every time, but the requirements allow no overflow before detailed routing. We looked for the cause with the router's own diagnostics, tried the fixes that they pointed to, and kept two changes to the power grid and rows. They take the count to 13 edges and let the router stay on the tracks. The count is not zero, so the row ``flow_pbc_overflow`` stays in ``signoff/pending``, and the flow check (``make flow-check``) reports the count as pending.

How the runs were made
----------------------

Every trial ran the top's stages in a scratch folder with four threads, on the synthesized netlist, slice views and kit files of 9ea5aeb, and changed one stage script. Runs from ``route_global`` started from that commit's ``cts_repair`` database. The count is the router's figure (GRT-9010) at the end of the ``route_global`` stage, after its timing repair and antenna diodes, unless the row says otherwise. Placed overflow is the ``groute`` stage's count before the clock tree. WNS is the stage's own figure at ss on global-route estimates.

What the router shows
---------------------

Run with ``-verbose``, the global route gives up on the tracks after nine rounds with 244 edges still short of raw tracks, and starts again with the upper layers routed off their tracks at the least pitch that their rules allow (GRT-9013). That adds 60% to met4's capacity. The second attempt ends after 26 rounds at 21 to 35 edges over the adjusted capacity and none short of raw tracks. More rounds do not help: with 150 rounds a route three times in a row ended at 48, 55 and 42 edges.

Kept on the tracks (the router's option for that), the same layout ends with 508 edges over, 581 tracks, nearly all of them vertical in row 1's 40 um gap between A4 and M2 and on both sides of it (x 2,900 to 3,100 um, y 500 to 1,000 um). The wire budget had that gap at 98% of its tracks already at placement. So the cause is the vertical capacity of the row 1 gaps, and the small overflow that is reported normally is what remains once the router has borrowed off-track capacity there.

Two things in those gaps took tracks without serving anything:

- The gaps are halos and hold no cells, but the row cutter left rows of taps in the wider ones (for example 25 um of rows in the 60 um gap between M0 and A2), with their rails and the rails' via stacks to the met4 straps.
- The met4 straps of the cell grid ran through every gap. The 40 um gap between A4 and M2 held three of them (x = 2,990.0, 3,003.57 and 3,017.14 um), about a fifth of its met4 tracks, with a via stack down to met1 wherever a rail crossed.

Elsewhere each met4 strap's via stacks at every rail take met2 and met3 tracks across the strap's column. The remaining hot spots after the first fix (below) lay on such columns where channel B meets the gaps, for example a column of horizontal overflow at x = 1,283 to 1,290 um beside the strap at 1,293.75 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed overflow (edges)
     - Overflow, edges
     - WNS at global route (ns)
   * - 9ea5aeb as it is
     - 8
     - 30
     - 0.278
   * - three more fresh routes of 150 rounds each
     - 8
     - 48, 55, 42
     - 0.412
   * - antenna diodes before the last fresh route
     - 8
     - 45
     - 0.276
   * - reserves 0.05 on met3 and met4, none on met5
     - 8
     - 59
     - 0.217
   * - no reserve on any layer
     - 8
     - 0
     - -0.248
   * - routes kept on the tracks
     - 8
     - 508 (581 tracks)
     - 0.176
   * - gap A4-M2 40 to 50 um, taken from the spine
     - 129
     - 575
     - 0.290
   * - gap A4-M2 40 to 55 um, taken from the spine
     - 54
     - 344
     - 0.372
   * - gap A4-M2 40 to 50 um, die 10 um wider
     - 200
     - 403
     - 0.103
   * - row 1 gaps 58, 68, 56, 54 um, spine 304 um
     - 433
     - 1,164
     - 0.369
   * - row 1 gaps 60, 70, 60, 60 um, spine 300 um
     - 182
     - 765
     - 0.256
   * - nets over 300 um held to met2-met5
     - 8
     - 83
     - -0.554
   * - nets over 1,000 um held to met3-met5
     - 8
     - 43
     - 0.063
   * - clock trunks allowed on met2
     - 8
     - 53
     - -1.222
   * - clock tree without non-default rules
     - 8
     - 65
     - 0.256
   * - cells near each overflowing edge padded and routed again, four rounds
     - 8
     - 64, 56, 45, 58
     - 0.264
   * - no rows and no met4 straps in the gaps between SRAMs
     - 8
     - 23
     - 0.311
   * - the same, met4 straps at 54.28 um (twice the pitch)
     - 2
     - 13
     - 0.193
   * - the same, met4 straps at 81.42 um
     - 8
     - 15
     - 0.411
   * - the same, met4 straps at 108.56 um
     - 42
     - 5
     - 0.356
   * - straps at 54.28 um (kept), both global placements routability-driven
     - 2
     - 13 (the placed DEF was byte for byte the same)
     - 0.193
   * - straps at 54.28 um (kept), then the nets through each edge over capacity routed again with the rest held, three rounds
     - 2
     - 13, then 15, 9, 9
     - 0.193
   * - straps at 54.28 um (kept), each rail joined to every other long met4 strap that crosses it, alternating from row to row
     - not run
     - 22 (5 after the stage's first route)
     - 0.241

With no reserve at all the route reports nothing over, but that only removes the measure: the reserve stands for the pin access and detours of the detailed router, and the edges that were over before are as full as they were. It was not kept.

Wider gaps in row 1 made the overflow many times worse. Each moves the macros to its right against the gcell grid and the strap grid, and shrinking the spine crowds its own wires. This agrees with the earlier search for the outline, where a few microns of change moved the count by hundreds.

The fix
-------

We kept two changes:

- ``flow/pbc/floorplan.tcl`` removes the rows inside the gaps between the SRAMs of each row (not the spine), so that no taps and no rails stand there.
- ``flow/pbc/pdn.tcl`` cuts the met4 straps and their vias out of those gaps, two rows short of each end so that the rows beside the shorter macro of a pair keep their feed, and sets the met4 strap pitch to 54.28 um, twice the met5 pitch.

On the straps at twice the pitch, the route kept on the tracks ends at 11 edges instead of 508, and the normal route at 13. With 100 rounds on the tracks it settled at 11 (straps at 54.28 um) and 6 to 7 edges (108.56 um). The remaining edges are at the mouth of the gap between M0 and A2 in channel B (x 1,262 to 1,317 um), where channel B meets the spine on its right (x 2,249 to 2,297 um), and at the top of the gap between A4 and M2.

Routability-driven placement, which swells cells where the placer's own route finds congestion, left the placed DEF byte for byte unchanged; why it changed nothing was not looked into. The row of nets routed again came later, on the kept layout: after the stage's last route, every net that the congestion report names at an edge over capacity (130 to 176 nets a round) was routed again with all other wires held. The count went from 13 to 15, 9 and 9, so the edges left over are not the work of a few nets that a second pass could move. It was not kept.

The remaining horizontal edges lie on or beside the columns of met4 straps: at the straps' offset of 13.57 um from the core and their spacing of 27.14 um between a VDD and a VSS strap, straps stand at x = 968.1, 1,266.6, 2,189.4 and 2,297.9 um, against edges at x 959 to 966, 1,262 to 1,269, 2,180 to 2,187 and 2,290 to 2,297 um.

The last row of the table tested that lead. Each via stack from a met4 strap down to a rail takes met2 and met3 tracks, so that trial removed every other stack along each rail, alternating from row to row, where the strap is a long one and the rail runs past at least two of them (38,795 shapes; five earlier forms cut pieces of rail or short strap ends near the gaps off the grid and failed its connectivity check). The stage's first route fell from 10 edges to 5, but its last route ended at 22, nearly all horizontal and spread along channel B and channel A, no longer on the strap columns. So the via stacks are not the cause of the edges left over: channel B's horizontal capacity is close to full along its length, and where the last one-track overflows fall moves with any change. It was not kept.

Sign-off's IR check on the layout with the straps at twice the pitch gave 1.064% on VDD and 1.048% on VSS, against 1.016% and 0.989% before, both at the slices, which the met5 straps feed. We kept twice the pitch and not more: beyond it the count moved between 5 and 15 with no trend, and the further drop was not measured.

Not done
--------

- The count is not zero. ``flow_pbc_overflow`` stays in ``signoff/pending`` with the count of the build that the README names.
- Each trial is one layout. The spread between layouts of the same settings was not measured, and the table shows that it is wide.
- The IR figure for the straps at 81.42 and 108.56 um was not measured.
