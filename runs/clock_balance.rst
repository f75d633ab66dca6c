Clock balance between the top and its slices
============================================

One tree from ``clk`` clocks the top's registers and clock gates, both clock pins of the twelve SRAMs and the four slices' clock pins. Behind each slice pin the slice's own tree adds about 2.3 ns at ss. Flat timing of the final layouts showed the slices' registers clocked 0.26 to 0.31 ns before the top's at ss, with 0.673 ns of skew across both levels. We looked at where that offset comes from, tried three ways to take it out in the top's clock-tree stage, and kept none of them, because each cost slack.

How the figures were taken
--------------------------

``make flat-timing`` now also reports the clock balance between the levels (``scripts/flat_timing.tcl`` and ``scripts/flat_summary.tcl`` of this change). For each corner it gives the late clock arrival at the top's registers, at each slice's registers and at the SRAM clock pins, each group's mean offset from the top's mean, and the skew across all of them. For each slice it splits the arrival into the top's part up to the slice's clock pin and the slice's own tree behind it, beside the insertion delay that the slice's timing view gives at the pin's slew. It also gives the worst setup and hold path between each pair of groups (top to slice, slice to top, ports to and from the slices, top to and from the SRAMs), with the launch and capture clock arrival that each path takes, and the worst path through each slice's reset pin.

Each trial below ran the top's back end from ``cts`` to ``final`` on a copy of ``build/pbc/place.odb`` in ``build/clock_dev``, with four threads, at HEAD fa87fe3. The same back end with the committed scripts gave a final DEF, netlist and SPEF identical to ``build/pbc``, so the trials differ from the current layout only by the change tried. Flat timing ran the sessions of ``make flat-timing`` one at a time with four threads, on each trial's final layout with the shared slice layout and views, into folders of ``build/clock_dev``. The shared ``build/flat`` was not rewritten.

What the tree does today
------------------------

The tree builder sees a slice's clock pin as a sink with the insertion delay of the slice's view, and ends the slice's branch that much earlier. The view's ``max_clock_tree_path`` is the mean late arrival at the slice's registers, not the latest one. Flat, at the view's slew on the pin:

.. code-block:: text

   ss_100C_1v60  u_slice0: clock pin 3.575, own tree 2.268 mean (2.141-2.379), view 2.265
   ff_n40C_1v95  u_slice0: clock pin 1.304, own tree 0.817 mean (0.777-0.859), view 0.817

So the view tells the builder the right figure, and the offset comes from two other places:

- At the clock-tree stage the builder already leaves the slices 0.07 to 0.13 ns early against the mean of the top's registers (on the placement estimate, top mean 5.919 ns, slice pins 3.528 to 3.581 ns plus 2.264 ns).
- The placement estimate is 0.19 ns fast on the top's leaf nets at ss. Through every later stage the estimate keeps the top's mean at 5.92 to 5.93 ns, and the extracted final layout puts it at 6.106 ns. The slice pins sit on short single-load nets and move by 0.023 ns at most. Estimates with the slow extraction rules loaded (``set_extraction_rules_file``) foretell 6.082 ns at the top's registers on the same layout, within 0.03 ns of extraction.

The SRAM clock pins arrive 0.11 ns before the top's registers on average at ss (5.814 to 6.280 ns). Their paths keep at least 1.808 ns of setup (read data after the falling edge into its first flop) and 0.758 ns of hold at ss, and 0.206 ns of hold at ff. A later SRAM clock would only take slack from the half-cycle read path, so the SRAM pins were left as they are.

Trials
------

E1
   The slow extraction rules loaded before ``clock_tree_synthesis``, so that the tree is built on estimates that foretell extraction. The tree came out different throughout (its latest sink at 5.56 ns nominal against 5.84 ns), the slices still 0.15 to 0.21 ns early, and flat setup at ss failed by 0.063 ns on a path from an SRAM read register to the packer.

E2
   The tree as today, then each slice pin measured again with the slow extraction rules and given the clock buffer (``insert_buffer -load_pins``, picked from ``clkbuf_2`` to ``clkbuf_16`` by trying each) that brings its registers, by the view's insertion delay, nearest the mean of the top's registers, marked dont_touch. The stage found gaps of 0.233 to 0.274 ns and added one ``clkbuf_8`` to each slice, leaving -0.007 to 0.035 ns. A second form that tried no second buffer gave the same layout.

E5
   As E2, but the slice keeps the offset that the tree builder gave it on the placement estimate, and only the extraction's share is added back. Gaps of 0.127 to 0.173 ns, one ``clkbuf_16`` each, -0.080 to -0.034 ns left.

Every figure is in ns. Flat figures come from the final layouts with both levels' extracted wires, in func mode. The top's own figures are from its stage reports, with the slices as their views: ``cts_repair`` on the placement estimate, ``final`` on extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Today
     - E1
     - E2
     - E5
   * - skew across the levels, flat, ss / ff
     - 0.673 / 0.221
     - 0.607 / 0.196
     - 0.542 / 0.184
     - 0.504 / 0.166
   * - slices' mean to the top's mean, flat, ss
     - -0.305 to -0.256
     - -0.211 to -0.151
     - -0.051 to -0.011
     - -0.063 to -0.048
   * - slices' mean to the top's mean, flat, ff
     - -0.096 to -0.088
     - -0.081 to -0.041
     - -0.011 to +0.002
     - -0.017 to -0.003
   * - top's own spread, flat, ss
     - 0.504
     - 0.363
     - 0.512
     - 0.475
   * - setup WNS at ss, cts_repair / final
     - 0.467 / 0.179
     - 0.546 / -0.063
     - 0.367 / -0.173
     - -0.257 / 0.119
   * - hold WNS at ff, cts_repair / final
     - 0.101 / 0.131
     - 0.100 / 0.120
     - 0.100 / 0.086
     - 0.100 / 0.086
   * - flat setup at ss / hold at ff
     - 0.179 / 0.102
     - -0.063 / 0.116
     - -0.167 / 0.100
     - 0.119 / 0.093

E5 reaches the skew that the top's own spread leaves (5.875 to 6.351 ns at ss, with the earliest SRAM pin at 5.847 ns), but every trial lost setup or hold against today's layout, so ``flow/pbc/cts.tcl`` stays as it is.

Where the slack went
--------------------

The worst paths between the levels show what the offset does today. Skew is the capture clock arrival less the launch one, as each path takes them, so it carries the 5% derate on both clocks (about 0.6 ns at ss) as well as the offset between the levels.

.. list-table::
   :header-rows: 1

   * - Paths, flat
     - Today: slack, skew
     - E5: slack, skew
   * - top to slice, setup at ss
     - 0.179, -1.119
     - 0.147, -0.787
   * - slice to top, setup at ss
     - 0.410, -0.062
     - 0.152, -0.427
   * - pixel inputs to slice, hold at ff
     - 0.102, 0.137
     - 0.093, 0.183
   * - slice to top, hold at ff
     - 0.373, 0.238
     - 0.414, 0.176

Today's worst setup path of the whole block, ``u_config.cfg_data[5]`` to ``u_slice0/u_settings.g_set[2].gain_entry[5]``, is a top-to-slice path that the early slice clock costs about 0.3 ns, and the slice-to-top paths (the raw 8x4 sums into the join, the slices' map and statistics traffic) gain as much from it. Balancing moves that slack from one side to the other. In E5 the worst top-to-slice path sees 0.33 ns more skew than today's, but its slack is 0.147 ns on another path of that class, and the slice-to-top paths fell to 0.152 ns. In E2 a slice-to-top path (``u_slice3/u_adder_tree.raw_sum[0]`` into ``u_join.unit_sum[0][13]``) failed flat by 0.130 ns, and the worst top-to-slice path kept only 0.069 ns.

The misses of E1 and E2, and E5's loss at ``final``, are on top-internal paths that no slice clock touches: E2's is the reset from the top's synchronizer to the builder's clock gate in column 0, whose buffered route came out with twice as many buffers after global routing (7.78 ns from the pin against 5.53 ns today). Each change to the tree led the repairs of the later stages to other results, here with 0.2 to 0.35 ns of spread in the worst slack at ss. At cts_repair and at the start of global routing, the reset paths into ``u_slice0/rst_n`` were the worst of E5 (-0.257 ns) and E2 (-1.107 ns). The view's loose reset arc weighs on these paths (see "The partition's reset arc in its timing view").

The balance step measures the gap from the floorplan's data and hard-codes no place or delay. It was not kept then. The section "Balance on the routed tree" below gives the way that was kept later.

Balance on the routed tree
--------------------------

A later change (commits f36f432 and dfc4e60) balances the tree where the wires are known, in the top's ``route_repair`` stage, and keeps it. The stage now:

- balances the routed tree again on the slow corner's extraction, bounded at 0.15 ns of skew. This is the layout program's own repair of a routed tree (``tools/routed_clock_balance.tcl``), which counts each slice's pin by its view's insertion delay and keeps a round only where the worst slack holds;
- measures each slice's registers (its pin's arrival on extraction plus the slow view's late insertion delay at the pin's slew) against the mean of the top's registers, and gives each slice that stays early a clock buffer at its pin, of the size that leaves the smallest gap, where that is smaller than the gap without one;
- repairs timing as before, and then repeats the timing repair on a new extraction until setup and hold keep 0.02 ns, for at most three rounds.

Trials, each from a ``route_detail`` database of the same flow, with four threads. Skew is the routed balance's own figure before and after, in ps. The first four ran on the layout of 9ea5aeb, the rest on the layout with the changes of the run record "Global route overflow at the top" (e36c83c).

.. list-table::
   :header-rows: 1

   * - Trial
     - Balance's skew (ps)
     - Final setup / hold (ns)
     - Flat skew across the levels, ss / ff (ns)
   * - bound 0.3 ns
     - 661 to 562
     - -0.130 / 0.102
     - not run
   * - bound 0.15 ns
     - 661 to 356
     - 0.097 / 0.097
     - 0.374 / 0.147
   * - bound 0.1 ns, four rounds
     - 661 to 356
     - 0.022 / 0.101
     - not run
   * - bound 0.15 ns in the clock-tree stage, on estimates with the slow extraction rules
     - 624 to 496
     - 0.151 / 0.131
     - 0.747 / 0.232
   * - bound 0.15 ns in the clock-tree stage, new layout
     - 505 to 446
     - 0.033 / 0.122
     - 0.633 / 0.206
   * - bound 0.15 ns, new layout, without closing rounds
     - 595 to 515
     - -0.027 / 0.083
     - not run
   * - the same with closing rounds
     - 595 to 515
     - 0.057 / 0.083
     - 0.583 / 0.189
   * - the same with slice pin buffers (the change kept)
     - 595 to 515
     - 0.076 / 0.053
     - 0.403 / 0.146

The routed balance evens out the top's own registers (their spread at ss fell from 0.521 to 0.231 ns), but on the new layout it left ``u_slice2`` 0.295 ns and ``u_slice0`` 0.151 ns before the top's mean. ``-useful_skew 0`` gave the same tree. The slice pin buffers then put ``u_slice0`` at +0.050, ``u_slice2`` at +0.001, and left ``u_slice1`` (-0.056) and ``u_slice3`` (-0.114) alone, since the smallest buffer adds more than their gap. Balancing in the clock-tree stage, on estimates that foretell extraction, moved the skew little. Without the closing rounds, the edits after the balance (232 hold buffers, then the nets that they routed again) cost a path from ``u_map_control.u_column3`` into ``u_slice3`` 0.3 ns of setup in one trial and a path into ``u_slice0`` 0.1 ns in another. The closing rounds mended both.

With the change, flat timing of the trial layout (func) gives these worst paths between the levels. Skew is the capture clock arrival less the launch one, as each path takes them, with the 5% derate on both.

.. list-table::
   :header-rows: 1

   * - Paths, flat
     - Slack (ns)
     - Skew (ns)
   * - top to slice, setup at ss
     - 0.311
     - -0.702
   * - slice to top, setup at ss
     - 0.171
     - -0.563
   * - ports to slice, setup at ss
     - 0.270
     - -0.570
   * - slice to ports, setup at ss
     - 0.165
     - -0.649
   * - ports to slice, hold at ff
     - 0.062
     - 0.220
   * - slice to top, hold at ff
     - 0.383
     - 0.237

The worst setup path of the whole block is a clock-gating check: ``pix_valid`` into the enable of ``u_slice3``'s input clock gate, 0.067 ns. That gate takes its clock near the root of the slice's own tree, and ``u_slice3`` is the slice left 0.114 ns early. Top-to-slice paths gained from the later slices (0.311 ns against 0.179 ns on the layout of fa87fe3), and slice-to-top paths lost (0.171 against 0.410).

On the signed-off layout
------------------------

Sign-off's own extraction read the trial layout's worst path, ``pix_valid`` into ``u_slice3``'s ``tile_load`` pin, 0.06 ns slower than the layout program's extraction and failed it by 0.007 ns. Commit b6ff805 therefore has the closing rounds keep 0.2 ns of setup and 0.05 ns of hold (run record *Closure sign-off*). The rounds size and buffer data paths only, so the tree is the trial's: flat timing of the layout of b6ff805 gives the same arrivals at every group, 0.403 ns of skew across the levels at ss and 0.146 ns at ff. The worst paths between the levels in that run (``make flat-timing``, func):

.. list-table::
   :header-rows: 1

   * - Paths, flat
     - Slack (ns)
     - Skew (ns)
   * - top to slice, setup at ss
     - 0.340
     - -0.609
   * - slice to top, setup at ss
     - 0.249
     - -0.556
   * - ports to slice, setup at ss
     - 0.270
     - -0.571
   * - slice to ports, setup at ss
     - 0.283
     - -0.575
   * - ports to slice, hold at ff
     - 0.080
     - 0.190
   * - slice to top, hold at ff
     - 0.383
     - 0.237

The worst setup path of the whole block in that run lies inside the top, in the join (0.205 ns at ss), and no longer crosses the levels.

Not checked
-----------

- The typical corner, and shift mode's clock figures apart from the table (the modes share the clock arrival).
- One layout per trial: the spread between runs was not measured with other seeds, so the slack figures of a single trial are not a verdict on the method.
- Sign-off was not run on any trial layout; it ran on the kept layout of b6ff805 (run record *Closure sign-off*).
- Every SRAM path rests on the SRAMs' typical-only Liberty and is an estimate.

A bad input fails
-----------------

The new report sections stop a session when they cannot run. A flat session on a slice folder without its views stopped with ``couldn't open "build/clock_dev/noviews/views/pbc_slice_ss_100C_1v60.lib"``, and the summary then failed on ``FAIL  session func_ss_100C_1v60: no figures``. The summary of a figures file written by the earlier script failed on ``FAIL  figures func_ss_100C_1v60: no slice_clock, crossing, slice_reset``. Both exited with status 1 and ``FLAT TIMING FAIL``.
