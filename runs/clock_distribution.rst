Clock distribution: planned trees at both levels
================================================

Both levels had the tree builder's stock tree, which at the top ran the clock through a trunk of 295 single-fanout buffers before it fanned out, so that the latest register was clocked 6.16 ns after ``clk`` at ss (run record *Clock trees of both levels before the planned trees*). The specification's section Clock distribution plans both trees from the floorplan instead, and ``flow/pbc/cts.tcl``, ``flow/pbc_slice/cts.tcl`` and ``flow/common/clock_tree.tcl`` build them cell by cell. This record gives the trials that led there and the attempts that count, which are ``make flat-timing`` on a routed layout.

Every top attempt starts from the baseline's placed database (commit 54f8679, floorplan, pins, grid and placement of release 1.1.1's scripts), and from the slice's layout of its own tree at the time, whose views the top's synthesis reads, so the top was synthesized and placed again from the same scripts when the slice's views changed.

Trials at the tree stage
------------------------

Each trial took about 10 s at the tree stage, judged on placement estimates at ss and ff with the kit's Liberty.

- A trunk of ``clkbuf_16`` to twelve taps with the tree builder's local trees under them (``clock_tree_synthesis -clk_nets``): the local trees came out 0.5 to 1.9 ns deep, since the builder builds an H-tree of single-fanout levels under each tap as it did over the whole die. Its routed balance (``repair_clock_tree``) changed nothing on a tree that it had not built. So the local trees are the flow's own too.
- Every net of the first trunk that ran over 1 mm, and every clock gate that drove a long wire, came out 0.5 to 1.0 ns slow with slews up to 1.2 ns. That set the plan's rules: segments fed from the middle of their half, gates one level below a side on gate buffers of their own, and drivers beside a gate that has spread leaves.
- Drivers of a gate placed among its leaves made the gate drive 600 to 900 um: 1.0 to 1.3 ns of slew at the gate. Drivers beside the gate, sized by their way to their leaves, kept the gate's output at 0.1 ns.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Latest arrival, ss (ns)
     - Skew ss / ff (ns)
     - Top tree power (mW)
   * - baseline
     - stock tree, routed balance
     - 6.157
     - 0.311 / 0.128
     - 18.60
   * - 1
     - planned trunk with channel sides and segments, taps, leaves; branches balanced at ss alone on placement estimates
     - 4.31
     - 0.555 / 0.174
     - 
   * - 2
     - balance for ss and ff at once, ``clkbuf_8`` leaves, ``clkbuf_2`` balance cells, trunk at twice spacing, tree dont_touch
     - 4.23
     - 0.75 / 0.27
     - 
   * - 3
     - routed balance in up to three rounds that may also take cells off, drivers beside the gates sized by their way, gates drive only near leaves
     - 3.93
     - 0.62 / 0.19
     - 15.45
   * - 4
     - attempt 3 with the slice's tree of the specification (commit c518140)
     - 4.031
     - 0.574 / 0.196
     - 15.70
   * - 5
     - as 4, but the routed rounds put their cells at a branch's output, so that the trunk's nets keep their routes
     - 4.034
     - 0.619 / 0.232
     - 
   * - 6
     - as 4, with ``clkbuf_16`` leaves where a leaf has more than twelve sinks (commit f41e35b), which is kept
     - 4.305
     - 0.601 / 0.202
     - 18.07

Between attempts 1 and 2 a run without the dont_touch mark showed why it is needed: the repair buffered a gate's clock net, which put a register 0.55 ns behind the rest (skew 1.40 ns at ss). Two runs after attempt 3 failed before flat timing and do not count: resizing the drivers behind each gate to the latest of its parts moved the slices' balance cells, and the hold repair of the pins into slices 2 and 3 then crowded the pin band until the first global route stopped; aiming the slices' pins at the top's mean arrival and letting that route overflow left the detailed route with violations.

Attempt 4 was the layout of the first release run (commit a1843ef). Its top failed sign-off's ``clocks`` check: a register's clock pin may see at most 0.15 ns of slew at tt, and 345 pins behind ``clkbuf_8`` leaves of up to 24 flops saw up to 0.19 ns. Attempt 6 gives the leaves of more than twelve sinks a ``clkbuf_16``, which passes the check and is the layout of release 1.2. Its larger inputs slow the taps, so the latest arrival rose to 4.305 ns at ss and the top's tree takes 18.07 mW, but sign-off setup rose from +0.050 to +0.190 ns, flat setup from +0.024 to +0.123 ns, and the global route before detailed routing left 12 edges (29 tracks), none with a clock net.

Attempt 4: the top's tree as in attempt 3 and the slice's tree of the specification, whose views the top was synthesized and placed with again. Its global route before detailed routing left 10 gcell edges over the adjusted capacity, 5 of them with a leaf net of the clock, against the baseline's 32 and 12. Flat setup slack at ss is +0.024 ns in func and mbist, on ``pix_cmd`` into the map control's current word, whose capturing register sits 0.28 ns before the top's mean arrival, from which the port budgets count; hold at ff is +0.108 ns. Its trees take 15.70 mW at the top (cells 5.24, gates 0.13, wire 6.42, register and SRAM pins 3.90) and 6.60 mW in each slice (2.86, 0.39, 1.80, 1.55), 42.10 mW together against the stock trees' 40.78 mW (``make clock-power`` on sign-off's power runs of both levels). The slice's tree takes more than the stock tree's 5.55 mW because each gate drives a branch buffer and the gates whose leaves spread are copied. A second pass on the slice (one root at the pin, leaves sized by load, no branch level) reached 6.16 mW with more skew (0.29 ns at ss) and 74 copies, and was not kept. Attempt 5 moved the routed balance's cells to the branches' outputs. The trunk's routes then stayed, but the latest arrival and the skew came out no better, and setup rose to +0.123 ns, so the change was not kept.

What limits the skew is the spread inside the large gates' branches (up to 0.34 ns at ss across the 281 to 600 registers of a builder or configuration gate, whose leaves lie up to 1 mm from the gate) and the balance's steps of one ``clkbuf_2``, about 0.27 ns at ss and 0.09 ns at ff, with a ratio between the corners that differs from the trunk's long nets. Routing the edited nets again moves arrivals by up to 0.3 ns, so the routed rounds converge slowly.

Release 1.4: power and current density
---------------------------------------

Release 1.4 bounds the trees of the top and the four slices at 40.8 mW, and the current-density check judges every clock wire at two edges a cycle with every gate open (specification, Power; Current density). On release 1.3.1's layouts the trees took 45.06 mW and, with the check's final pulse shape, 7 of the top's trunk nets failed at their drivers' output stubs. The RTL of release 1.4 adds 50 clock gates, 20 of them on SRAM clock pins. The attempts below were each built to GDS and judged by sign-off's power and timing runs, ``make clock-power``, flat timing and ``make current-density``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Trees (mW): top, each slice, total
     - Latest arrival ss (ns), skew ss / ff (ns)
     - Clock nets over their current limit, top
   * - release 1.3.1
     - none
     - 17.83, 6.81, 45.06
     - 4.147, 0.580 / 0.187
     - 7 (worst 1.163)
   * - 1
     - new RTL; top leaves of at most 16 sinks built as ``clkbuf_8`` and sized on placement estimates (``clkbuf_4`` up to 20 fF, ``clkbuf_16`` where a sink's slew passes 0.185 ns at ss), drivers behind a gate sized to their farthest leaf; slice leaves built as ``clkbuf_8`` and sized for 0.185 ns at their registers
     - 14.09, 6.65, 40.69
     - not kept
     - 
   * - 2
     - as 1, with the SRAM clock gates on gate buffers
     - 14.17, 6.65, 40.77
     - 3.972, 0.443 / 0.169; a gate buffer net's slew 0.780 ns at ss, over the 0.743 ns bound
     - 
   * - 3
     - as 1, each SRAM clock gate at its pin on the nearest tap, in a leaf's place
     - 13.89, 6.65, 40.49
     - 4.253, 0.596 / 0.192
     - 6 (worst 1.138), five gate buffers and the west slice feed, 331 to 394 fF
   * - 4
     - as 3, with a gate buffer for each half of a segment and a slice feed for each slice, to halve the charge behind each output stub
     - 14.58, 6.65, 41.18
     - flat setup +0.136 ns at ss, under the floor
     - 10 items on the split nets (worst 1.117), which still carried 342 to 379 fF
   * - 5, release 1.4
     - as 3, on the RTL with the deselecting edges and the map prefetch port ungated, the grid's four-cut entries, hold at the floor in the global route's repair and 0.3 ns of setup in the closing rounds
     - 13.82, 6.65, 40.42
     - 4.028, 0.499 / 0.171
     - 5 (worst 1.186)

A wider routing rule on met1 and met2 for the nets that drive other clock cells (0.42 um) was tried on both levels before attempt 1. The router tapers a net with such a rule to the default width at every pin and marks those wires ``TAPER``, so the stub at the driver stayed 0.14 um, and the rule took the slice's global route from 5 to 39 overflowing edges. It was taken off.

Attempt 4 shows what limits the trunk: the charge behind a gate buffer's stub is that of its long wire, 1.4 to 1.65 mm from the hub to the far gates and to the far slices' pins, not of the gates on it, so a second buffer at the hub carries as much wire again and costs 0.6 mW. A 0.14 um stub at a ``clkbuf_16`` carries about 320 fF at ff. Only a repeater part-way along each of those nets lowers the charge behind a stub, and it adds a stage to the branches behind it, which the balance then adds to every other branch, so attempt 4 was not kept, and release 1.4 keeps five nets over their limit (``tb/pending``). The slice's tree of attempts 1 to 5 leaves 11 overflowing edges in its global route against 5 with release 1.3's slice tree, which takes 6.81 mW a slice and would put the trees at 41.1 mW, over their bound, so the slice keeps the new tree and the overflow stays listed.

Release 1.5: the map pages' registers and the gates' balance cells
------------------------------------------------------------------

Release 1.5 adds 128 registers to the top, 32 in each map column, for the active page's word 0 (run record, Map pages). Three layouts of the mended RTL were made from synthesis on, each to the final stage. The trees' power comes from ``signoff run ... --only power,parasitics`` and ``scripts/clock_power.tcl`` on each layout (the whole sign-off for the first and third), and the split by branch from the same script's walk of the tree, with each cell's internal power and each net's switching summed by the gate or trunk cell that it serves.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Trees (mW): top, total
     - Gates' own balance cells, top (mW)
     - Overflow before detailed routing (edges, with a clock net)
     - Flat latest arrival ss (ns), skew ss / ff (ns)
   * - release 1.4
     - none
     - 13.82, 40.42
     - 0.63
     - 8 (3)
     - 4.028, 0.499 / 0.171
   * - 1 (8fc0652)
     - word 0 behind a clock gate of its own in each column, 89 gates
     - 14.45, 41.05
     - 0.60
     - 67 (21)
     - 4.061, 0.459 / 0.159
   * - 2 (c90598f)
     - word 0 behind each column's entry gate, 85 gates
     - 14.22, 40.82
     - 0.61
     - 40 (13)
     - not run
   * - 3, release 1.5 (74d0ded)
     - as 2, each gate's own balance cells behind the gate
     - 13.75, 40.35
     - 0.08
     - 65 (33)
     - 4.128, 0.597 / 0.217

Against release 1.4 the first layout's top tree took 0.63 mW more. Of that, 0.05 mW were the balance cells in front of the four new gates, and the rest lay spread over the leaves and balance cells of a tree built on a new placement, the largest single part 0.10 mW in channel B's west leaves. Both of the first two layouts missed the trees' bound of 40.8 mW. The walk of the second showed 0.61 mW in the balance cells that stand in front of a gate for that gate alone, which toggle in every cycle although most gates are closed in most cycles. The balance now puts a gate's own cells between its output and its loads. The count and the choice of branches are as before, cells shared by several branches still stand above them, and a round that takes cells off a gate takes them from behind it. Those cells then took 0.08 mW.

The cost is skew. Behind a gate the last balance cell drives the gate's leaves or driver, so its delay follows that load, and the routed rounds settle the branches less evenly: 0.597 ns at ss and 0.217 ns at ff, against the release bounds of 0.65 and 0.22 ns. The gates' enables lose the cells' delay from their setup. Flat setup at ss is +0.346 ns, and its worst path is such an enable, from ``pix_sof`` to the enable of map column 0's entry gate, which now also takes the tile 0 of the word-0 registers.

The top's overflow before detailed routing rose from 8 edges to 40 to 67 in the three layouts. The hot spots lie in channel B beside the spine over A2 and A4, where the placed cells of release 1.4 and of layout 1 number the same within 3% in the two hot windows (300 and 450 by 200 um). The overflow moves between layouts of one netlist with the tree alone (layouts 2 and 3 share their placement), so no single cause was found. Every edge has free tracks before the adjustments, and every detailed route ended clean.

Not checked
-----------

- The trials judged the structure on placement estimates. Only flat timing of a routed layout counts, as the table does.
- The trees' power was taken from ``signoff run ... --only power`` and the split of ``scripts/clock_power.tcl`` on attempts 3 and 4. Attempts 1, 2 and 5 had no power run.
