Top level: column floorplan with a control spine
================================================

The RTL was restructured into four memory columns, lane groups and map columns, one of each per slice. We ran it from synthesis through the first floorplan unchanged, read where the congestion and the long paths were, and then changed the floorplan, the synthesis and the placement one cause at a time, judging each at placement and global route.

What failed
-----------

On the first floorplan (4001.5 x 1330.1 um, channels A and B of 55 and 51 um) the new RTL still did not route, and placed timing missed by 2 ns::

    global route overflow: 136911 tracks on 20000 gcell edges
      channel A horizontal: 38694
      channel B horizontal: 23768
      row 1 vertical: 25486
    worst slack max -2.001

The placed picture and the registers' positions showed each column's logic spread over the die. The flops of ``u_memories.u_column0`` reached from x = 267 to 3971 um, the prefetch queue of map column 2 (160 flops) stood beside slice 3, and the configuration registers beside slice 0. About 400 to 600 nets crossed the middle of channel A. The worst paths ran from ``bist_start`` on the top edge into the map columns' ``tile_mask`` (-2.0 ns) and from the reset synchronizer into the slices' ``rst_n`` (-1.2 ns).

Diagnosis
---------

- Flat synthesis shared decoders between the four copies of each column module. A cut through a column's nets found about 400 nets from such shared logic into every column, each one a wire across the die.
- The placer packed the channels and pushed whole clusters into any free space, the areas beside the outer slices included, far from their pins.
- The shared control (configuration, join, ingress, builder sequencer, about 143,000 um2 with its logic) had no place of its own. In a channel it made a thin strip whose own wires (568 nets from the configuration into the join alone) ran along the channel.
- Channel B holds the main edges of all twelve macros. With the columns' logic there, its horizontal demand stayed above capacity at every height up to 200 um.

Fix
---

- Synthesis keeps ``pbc_memory_column``, ``pbc_map_column`` and ``pbc_packer_group`` whole. Equivalence of the netlist to the RTL still proves (12 s).
- The middle gap of both macro rows widens to a spine of 340 um, which holds the shared control from channel A to the top strip. Its buses leave towards both halves of the die.
- Region guides hold each column's cells in the x-range of its own macros (row 1's below the middle of channel B, row 2's above) and the control in the spine during both global placements, and are then removed, so that repair and the clock tree place cells freely. Cells outside the kept modules follow the registers and blocks on both sides of their logic cone.
- Channels of 190 um (A), 235 um (B) and 20 um (top strip), gaps of 50, 60, 40 and 50 um beside the spine, and a placement density of 0.38. The two gaps where two columns meet carry their traffic and the side pins of both macros, and were the last to overflow at 50 and 40 um.
- The global route keeps the partition's reserve on met1 to met5 (0.25, 0.2, 0.1, 0.05) in place of 0.45, 0.35 and 0.1.
- The BIST, scan enable and test mode pins stand over the spine, and each slice's scan pins above that slice. The slices' reset pins get a buffer of their own at the synchronizer's output.

Figures
-------

Overflow of the first floorplan is the sum over the congestion report, which lists at most 20,000 gcell edges, so it is a lower bound. The other rows give the router's own count of tracks over the adjusted capacity (GRT-9010). Slack is placed, at the slow corner. The flat and kept rows use the final floorplan and flow, with only the netlist changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Die
     - Placed utilization
     - Placed WNS (ns)
     - Overflow (tracks)
   * - first floorplan, new RTL
     - 4001.5 x 1330.1 um, 5.32 mm2
     - 71.5%
     - -2.001
     - 136,911
   * - final floorplan, flat netlist
     - 4241.2 x 1642.9 um, 6.97 mm2
     - 20.4%
     - 0.277
     - 20,778 on 10,211 edges
   * - channels 190/235/20, gaps 50/50/360/40/40, density 0.45, RTL of an hour before
     - 4241.2 x 1642.9 um, 6.97 mm2
     - 20.6%
     - 0.224
     - 50 on 50 edges
   * - final: gaps 50/60/340/40/50, channels 190/235/20, density 0.38
     - 4241.2 x 1642.9 um, 6.97 mm2, 2.58:1
     - 20.8%
     - 0.541
     - 8 on 8 edges

On the way there, the guides first held only the memory columns, with the control free in channel A (143,797 tracks on the capped report at channels of 110, 78 and 46 um), then the control in windows of channels A and B (112,905). The spine brought it to 97,095 at channels of 110, 80 and 40 um, cells of mixed cones moved to the control to 31,787 at 150 and 150 um, and guides that follow the macros' own edges to 24,921. Channel B then took 220 to 235 um. Holding the final floorplan, a lower density, a wider gap between M0 and A2 (70 um), wider channel B against channel A, and soft blockages at the gaps' mouths each moved the count between 2 and 46 tracks, with no trend.

The final floorplan places in 39 s and routes globally in 8 s. Macro rows now cross 368 and 149 nets, against 1,030 and 995 before.

What is still open
------------------

- The global route still leaves 8 tracks over capacity on 8 edges (7 in channel B beside the spine and at the mouth of the gap between M0 and A2, 1 vertical), all with free tracks. Soft blockages at the gaps' mouths and a wider halo on the spine's side did not clear them and were taken out again.
- Utilization is 20.8% placed against the 55% target, since the die is sized by the wires of the broadcast buses, not by the cells. The outline is 6.97 mm2, close to the 7 mm2 cap, with an aspect of 2.58:1.
- ``bist_start`` still reaches the map columns' prefetch enable through logic and not from a register, so its 4.27 ns budget holds only with the pin over the spine.
