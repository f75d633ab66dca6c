Top level: first floorplan does not route
=========================================

The first top floorplan followed the banded plan: pin band, the four slices, channel A, macro row 1 (A0 M0 A2 A4 M2 A6, mirrored), channel B, macro row 2 (A1 M1 A3 A5 M3 A7) and a top strip. The outline was sized so that the scan netlist and taps sit at 55% of the area left by macros, partitions and halos. The netlist was the first synthesis of the top (about 29,900 cells and 7,126 flops) with the partition's abstract (880 by 326.4 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Sized for 55%
     - Wide channels
   * - die
     - 4001.5 x 1330.1 um (5.32 mm2, 3.01:1)
     - 4001.5 x 1681.0 um (6.73 mm2, 2.38:1)
   * - channel A / channel B (um)
     - 51.8 / 51.0
     - 250.2 / 175.2
   * - utilization at floorplan / placed
     - 49.1% / 75.3%
     - 17.4% / 25.6%
   * - worst setup slack placed, global route (ns)
     - -2.16, -3.93
     - -1.27, -2.85
   * - nets crossing row 1 / row 2 (gaps hold about 979 tracks)
     - 1,167 / 878
     - 815 / 1,013
   * - global-route overflow (tracks, lower bound)
     - 161,208
     - 111,352

In the sized run the overflow lay in channel A (36k), channel B (30k), the gaps of row 1 (25k) and the top strip (16k). Only an outline of 8.7 mm2, over the 7 mm2 available, routed without congestion. Hold was about +0.6 ns.

Diagnosis
---------

The placer put the top's shared logic in the middle of the 4 mm wide die, and about 700 nets crossed its centre in each channel, against roughly 3 horizontal tracks per um of channel. The sources were single units that every column feeds: the map builder reading all eight accumulator macros through one 256-bit datapath and writing 128-bit map words, the accumulator adders, the port-0 multiplexers of the map macros, the read data of all twelve macros for command replies, the packer's crossbar of 448 bits in from the slices and 448 bits back, and central copies of the prefetched map words. Wider channels only moved the congestion, so area alone could not fix it inside 7 mm2.

The worst placed paths were in the join (-1.18 ns), the builder's histogram (-1.09 ns), the map macros' port-0 address multiplexer (-1.18 ns), ``scan_en`` timed at the functional period from the top edge into the slices (-1.46 ns), and the synchronized reset into the slices (-1.92 ns).

Fix
---

The RTL was restructured for locality without changing behaviour at any pin. Column s now holds M(s), A(2s) and A(2s+1) with their accumulator adders, the column's part of the map builder (bit lengths, a partial histogram, the map word of slice s) and its port multiplexers, under a central sequencer that sums the partial histograms one bin per cycle. The packer is split into lane groups above their slices with a narrow broadcast of the units that other slices need, the prefetch queue and the bin-table words are split by column, the join forms its products in halves, and each slice synchronizes its own reset. The testbench passed all twelve runs on the new RTL at 8 and at 2 units, and equivalence and the four-state reset simulation passed. The top synthesized to 29,670 cells and 7,527 flops, and on the first floorplan it placed at -1.65 ns (CI run of commit 82f691d), against -2.0 ns before. The outline and bands are then sized again from the nets that cross each band.
