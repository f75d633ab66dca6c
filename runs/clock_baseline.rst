Clock trees of both levels before the planned trees
===================================================

One tree from ``clk`` clocks the top's registers and clock gates, both clock pins of the twelve SRAMs and the clock pins of the four slices. Each slice has its own tree from its ``clk`` pin. Both trees are the tree builder's stock result (``flow/pbc/cts.tcl``, ``flow/pbc_slice/cts.tcl``), and the top's routed tree is balanced again in its ``route_repair`` stage. Before the trees are replaced by planned ones we measured them as they stand: their stages, the clock gates, the delay that balancing spends, the block clock pins, their power at the workload and the tracks they take at the wire budget's cuts.

Layouts and method
------------------

- Slice: ``build/pbc_slice/final.odb`` of the release 1.1.1 layout, with the SPEF of its timing views (``views/pbc_slice_<corner>.spef``).
- Top: the baseline layout, built from 54f8679 by the committed flow with the stock tree, ``build/pbc/final.odb``, extracted in the session with the ``max`` and ``min`` calibre rules of the corner. The slices enter it by their views of the layout above.

``scripts/clock_tree_report.tcl`` reads one level at one corner per session, with ``constraints/pbc.sdc`` or ``constraints/pbc_slice.sdc`` and the tree taken as built. It walks the netlist from the clock port through buffers, inverters and clock gates (CLK to GCLK), and every other clock input is a sink. All arrivals are late rising edges with the constraints' 5% derates. The delay a cell adds runs from its input to the mean arrival at its loads, wire included. A buffer whose output drives exactly one pin counts as a pure delay stage. Where such a buffer drives more than 100 um of wire it is also a repeater, and the report gives the sums again without those. At the top the script sources ``scripts/wire_budget.tcl``, whose cuts and adjusted tracks the clock nets are counted against by the budget's own crossing rule. It fails when a tree driver has no parasitics or a sink has no Liberty view. It was seen to fail both ways, once with the top's SPEF given to the slice and once with the SRAM views left out of ``MACRO_LIBS``. The reports come from ``make clock-tree-report`` (four sessions of about 5 s each), and two runs gave identical reports.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, ss
     - Slice, ff
     - Top, ss
     - Top, ff
   * - registers
     - 2,429
     - 2,429
     - 7,759
     - 7,759
   * - register arrival min / mean / max (ns)
     - 2.249 / 2.376 / 2.487
     - 0.815 / 0.855 / 0.897
     - 5.943 / 6.043 / 6.143
     - 2.121 / 2.201 / 2.248
   * - spread at the registers (ns)
     - 0.238
     - 0.082
     - 0.200
     - 0.127
   * - tree cells (of them clock gates)
     - 325 (53)
     - 325 (53)
     - 1,202 (35)
     - 1,202 (35)
   * - tree wire (um), levels
     - 39,241, 7
     - 39,241, 7
     - 170,744, 21
     - 170,744, 21
   * - delay stages: buffers, sum of their delay (ns)
     - 31, 9.31
     - 31, 3.23
     - 295, 82.76
     - 295, 28.78
   * - delay stages per sink min / mean / max (ns)
     - 0 / 0.167 / 0.641
     - 0 / 0.058 / 0.222
     - 1.471 / 2.577 / 4.322
     - 0.532 / 0.927 / 1.546
   * - the same without repeaters (ns)
     - 0 / 0.152 / 0.641
     - 0 / 0.052 / 0.222
     - 0 / 0.974 / 2.415
     - 0 / 0.336 / 0.836
   * - sinks without any delay stage would span (ns)
     - 1.649 to 2.423
     - 0.613 to 0.868
     - 1.282 to 4.590
     - 0.469 to 1.683
   * - enable setup skew at the gates, min / mean (ns)
     - -1.566 / -0.701
     - -0.558 / -0.249
     - -2.088 / -1.134
     - -0.793 / -0.419
   * - worst enable setup slack (ns)
     - 0.536
     - 3.039
     - 0.359
     - 5.859
   * - slices' registers against the top's mean (ns)
     -
     -
     - -0.072 to 0.000
     - -0.032 to -0.015
   * - SRAM clock pins against the top's mean (ns)
     -
     -
     - -0.107 to +0.058
     - -0.048 to +0.028

Slice tree
----------

The slice's tree is a short, wide tree. A ``clkbuf_16`` at the pin feeds two more, and from level 3 on the clock gates sit among the buffers. The leaves (level 7, 168 buffers) drive 3 to 27 registers each, 2,173 in all, and 256 registers hang straight on gates at level 6. Each level adds 0.30 to 0.35 ns at ss on average, and the leaf nets carry most of the wire (23,238 um, mostly met1 and met2). From the ss report:

.. code-block:: text

   level cells  sinks fanout            wire um  um/net delay ns                layers                    reached
   1         1      0 2.0/2.0/2.0           190     190 0.303/0.303/0.303       m2 2 m3 74 m4 24            0.401
   5        34      0 1.0/2.9/8.0          5017     148 0.263/0.321/0.422       m1 7 m2 11 m3 58 m4 24       1.744
   6        97    256 1.0/4.4/30.0         7630      79 0.262/0.337/0.401       m1 17 m2 17 m3 36 m4 30      2.210
   7       168   2173 3.0/12.9/27.0       23238     138 0.289/0.328/0.367       m1 39 m2 44 m3 11 m4 6       2.383

Balancing costs the slice little. Only 31 buffers have a fanout of one, and no sink carries more than 0.64 ns of them at ss. Half of the registers carry one such stage of about 0.3 ns.

The clock gates are clocked well before the registers that launch their enables, because a gate sits several levels above its own leaves. The settings' active-set gate (484 registers behind it) gets its clock at 0.744 ns, 1.566 ns before its launching registers, and keeps 0.676 ns of enable setup slack at ss. The worst enable slack is 0.536 ns, at the gate of settings table entry 8, whose clock comes 0.540 ns early. The input and pair gates take their enables from ports.

Top tree
--------

The top's tree is deep and narrow. Three ``clkbuf_16`` in a row carry the clock over 1,185 um of wire before the first branch, and levels 5 to 17 are a trunk of mostly single-fanout buffers (mean fanout 1.1 to 1.8). Only levels 19 to 21 fan out, where 728 buffers drive 7,783 sinks. From the ss report:

.. code-block:: text

   level cells  sinks fanout            wire um  um/net delay ns                layers                    reached
   1         1      0 1.0/1.0/1.0           486     486 0.315/0.315/0.315       m2 0 m3 5 m4 95             0.358
   10       15      0 1.0/1.4/2.0          2698     180 0.248/0.290/0.341       m1 1 m2 1 m3 83 m4 15       3.256
   18      148      0 1.0/3.4/10.0        21589     146 0.210/0.316/0.405       m1 1 m2 2 m3 45 m4 51       5.648
   19      504   4769 1.0/9.9/21.0        68751     136 0.230/0.350/0.419       m1 40 m2 39 m3 14 m4 7 m5 0  6.024
   20      218   2918 1.0/13.4/26.0       35970     165 0.263/0.350/0.421       m1 48 m2 43 m3 8 m4 1       6.047

The trunk is where the insertion delay goes. 295 buffers have a fanout of one, and every sink carries 1.47 to 4.32 ns of them at ss (2.58 ns on average). Of those buffers, 64 drive more than 100 um and so also serve as repeaters, and without them a sink still carries up to 2.42 ns (0.97 ns on average). Without any delay stage the sinks would arrive between 1.28 and 4.59 ns, against 5.94 to 6.14 ns now. The trunk delays every branch to the latest one, so it is what a planned tree would save.

.. code-block:: text

   earliest pbc_slice 3.671 ns at u_slice3/clk, with 2.324 ns in delay stages (0.362 ns without repeaters)
   earliest SRAM      5.936 ns at u_memories.u_column2/g_macros.u_sram_a4.u_macro/clk1, with 3.737 ns in delay stages (1.837 ns without repeaters)
   earliest register  5.943 ns at u_memories.u_column1/g_macros.u_sram_a3.port1_read_data\[23\]$_DFF_P_/CLK, with 3.897 ns in delay stages (2.214 ns without repeaters)
   latest   register  6.143 ns at u_memories.u_column2/g_macros.u_sram_a4.port1_read_data\[22\]$_DFF_P_/CLK, with 2.080 ns in delay stages (0.512 ns without repeaters)

The slice pins arrive at 3.671 to 3.744 ns at ss, and with their views' insertion delay (2.292 to 2.300 ns at the pins' slew) the slices' registers come 0 to 0.072 ns before the mean of the top's registers. The SRAM clock pins lie within -0.107 and +0.058 ns of that mean. At ff the figures are -0.032 to -0.015 ns and -0.048 to +0.028 ns.

The top's clock gates come 0.54 to 2.09 ns before their launching registers at ss, 16 of the 35 by more than 1 ns. The builders' gates and the configuration's active and pending gates are among the earliest, and the gate of column 1's builder keeps the worst enable setup slack, 0.359 ns, with its clock 2.088 ns early:

.. code-block:: text

   gate                                                              x,y um   CLK ns fanout  sinks launch  mean ns  skew ns slack ns
   u_memories.u_column1/u_builder.u_gate.u_cell               1573.7,1113.8    3.955      1    281      2    6.043   -2.088    0.359
   u_memories.u_column2/u_builder.u_gate.u_cell               2771.3,1073.0    4.071      1    281      2    6.043   -1.972    1.022
   u_config.u_active_gate.u_cell                              2162.7,1045.8    4.220      1    484      6    6.051   -1.831    2.761

Power at the workload
---------------------

Power is that of sign-off's power check at the typical corner, on the workload's activity. For the slice it is the release 1.1.1 run (23.635 mW). For the top it is a run of ``signoff run signoff/pbc.toml --only power`` on the baseline (293.283 mW, of which the top's own cells take 138.744 mW, the four slices 94.54 mW by their own run and the SRAMs' estimated 5 mW each 60 mW). The split was computed in a session of the open timer with that run's own inputs (its layout, typical SPEF, port loads and activity annotation) and the same walk of the tree:

- (a) Internal power of the sinks with every pin but the clock held still (activity 0, duty kept). The SRAMs' Liberty puts all of their internal power on the clock pins, so their figure is the whole.
- (b) Internal power of the tree's buffers and clock gates, per instance.
- (c) Switching power of every net of the tree, split by its wire and pin capacitance. The port's own net has no driving cell and was added from its capacitance and the port's activity. The nets' switching agrees with the drivers' switching per instance within 0.1%, and (b) and (c) together equal sign-off's own clock figure (5.533 and 18.605 mW) but for the port nets.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Slice
     - Top
   * - (a) registers' clock pins (with data switching)
     - 6.495 (7.763)
     - 20.784 (23.366)
   * - (a) SRAM clock pins
     - none
     - 65.837
   * - (b) tree buffers, internal
     - 2.418
     - 8.264
   * - (b) clock gates, internal
     - 0.215
     - 0.120
   * - (c) tree nets, wire capacitance
     - 1.484
     - 6.012
   * - (c) tree nets, pin capacitance
     - 1.429
     - 4.203
   * - tree, (b) and (c)
     - 5.546
     - 18.599
   * - tree's share of the level
     - 23.5% of 23.635
     - 13.4% of the top's own 138.744, 6.3% of 293.283

Over the whole block the trees take 18.60 mW at the top and 4 x 5.55 mW in the slices, 40.8 mW or 13.9% of 293.3 mW. The registers' clock pins take another 46.8 mW (20.78 mW at the top, 4 x 6.50 mW in the slices), which no tree removes.

Clock tracks at the cuts
------------------------

The top's clock nets take few tracks. The counts are nets of the tree whose routed wire crosses the cut, against the wire budget's adjusted tracks on the present outline and on its reference outline of 5.4 mm2 (ss run of the baseline):

.. list-table::
   :header-rows: 1

   * - Cut
     - Clock nets by layer
     - Clock nets
     - Tracks now
     - Tracks at 5.4 mm2
   * - channel B, slice 0 / 1 / 2 / 3 centre
     - met1 4 / 6 / 7 / 1, met3 3 / 7 / 10 / 4, met5 0 / 0 / 1 / 0
     - 7 / 13 / 18 / 5
     - 741 to 744
     - 215
   * - channel B, spine left / right
     - met1 1 / 2, met3 3 / 9
     - 4 / 11
     - 744
     - 215
   * - row 1 gap, spine
     - met2 7, met4 13
     - 19
     - 883
     - 619
   * - row 2 gap, spine
     - met2 9, met4 8
     - 17
     - 879
     - 619
   * - centre line (column 2 boundary), row 1 / channel B / row 2
     - met1 11 / 7 / 15, met3 16 / 8 / 14
     - 26 / 15 / 28
     - 1,305 / 739 / 1,304
     - 1,304 / 212 / 1,304
   * - column 1 / column 3 boundary, channel B
     - met1 4 / 7, met3 6 / 8, met5 2 / 1
     - 12 / 15
     - 741
     - 215

The most is 18 nets at the centre of slice 2 in channel B, 2.4% of its tracks now and 8.4% at 5.4 mm2. Across the met4 tracks of the spine's gap in row 1 the clock takes 13 of 313.

Flat timing and global route
----------------------------

``make flat-timing`` on the baseline links both levels with their own extracted wires and the assumed driver at ``clk``. These are the figures that the planned trees are held to, beside release 1.1.1's (integration note, Clock):

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline, ss
     - Baseline, ff
     - Release 1.1.1, ss
     - Release 1.1.1, ff
   * - latest clock arrival at a register or SRAM (ns)
     - 6.157 (a register of slice 1)
     - 2.248
     - 6.554
     - 2.374
   * - top registers min / mean / max (ns)
     - 5.943 / 6.043 / 6.143
     - 2.121 / 2.201 / 2.248
     - 
     - 
   * - skew over both levels (ns)
     - 0.311
     - 0.128
     - 0.407
     - 0.149
   * - worst setup / hold slack, every mode (ns)
     - +0.253 / +0.364
     - +3.011 / +0.081
     - +0.235
     - +0.081

The top's global route before detailed routing leaves 32 gcell edges over the adjusted capacity (33 tracks), 12 of them with a clock net, against release 1.1.1's 13 for the frozen layout. The fix's RTL adds 224 flops, and the same floorplan gives more overflow than the frozen layout did, so the baseline's count is the one that the planned trees are held to.

Not measured
------------

- The structure and delays were taken at ss and ff only. The tt corner served the power split alone.
- Arrivals are the level's own with the slices as their views, not flat timing. The slices' registers at the top are their pins plus the views' insertion delay. The views give the mean register arrival, not the latest.
- Hold was not looked at, and the enable skew uses the mean late arrival of the launching registers, without common-path credit.
- The power split takes a register's output and data-pin internal power as data power. Activity comes from a run without cell delays, so glitches are left out. The top's power leaves out the slices' insides, which count by their own run.
- At 54f8679 the tree holds both ``tb/pending`` and ``signoff/pending``, which sign-off refuses (SIGNOFF ERROR). The power run of the top was therefore made on a working copy without ``tb/pending``. That file plays no part in the power check.
