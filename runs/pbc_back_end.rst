Top level: clock tree, routing and GDS
======================================

The placed top of the column floorplan went through the partition's back end: clock tree, repair at both corners, global route with antenna repair, detailed route, repair on extracted wires, fill, and a GDS with the SRAMs' and slices' layouts merged. Three things failed on the way.

What failed
-----------

The first tree clocked the slices early. Its latency ran from 2.3 to 6.1 ns, and the slices' clock pins sat at the low end::

    [INFO CTS-0901]  Latency 2291.3 - 6099.8 ps, skew 3808.6 ps, largest slew at a register 154.8 ps
      block clock pin 2.406 ns  u_slice3/clk
      block clock pin 6.014 ns  u_memories.u_column0/g_macros.u_sram_a0.u_macro/clk0

With the slices' own insertion delay of about 2.4 ns, their registers were clocked 1.3 ns before the top's, and the scan and reset inputs of slices 2 and 3 missed setup by up to 0.75 ns after the repair.

The reset into the slices missed its bound of one period. The path from the synchronizer ran through 23 repeaters of the top's reset tree, which spans every column::

    u_slice3/rst_n (pbc_slice)              6.622    6.833   -0.211 (VIOLATED)

A first sign-off look at slack, clocks and electrical rules passed slack and clocks, but read two address pins of A7 over the 1 ns slew limit that the flow had kept at 0.98 ns::

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_memories.u_column3/g_macros.u_sram_a7.u_macro/addr0[3] 1.166 ns (at most 1)

After detailed routing one antenna violation was left, on a lane input of slice 0::

    Pin:   u_slice0/lane_count[53] (pbc_slice)
      Partial area ratio:  622.12
      Required ratio:  400.00 (Side area) (VIOLATED)

The first whole sign-off run of the top then failed antennas on nets into slice pins (``cfg_data[16]`` of slices 2 and 3, met3 ratios of 839 and 417 against 400) and found all twelve SRAMs at other places in the GDS than in the layout. On our final layout OpenROAD's own check found four such nets (``u_slice2/scan_in[2]``, ``u_slice0/tile_phase[1]`` and two more into slice 1), where the flow's check had found none.

Diagnosis and fix
-----------------

- The tree builder balances a block's insertion delay only under a skew limit. With ``-max_skew 0.3`` the slices' pins arrive at 3.4 to 3.5 ns and their registers with the top's, whose latency is about 5.9 ns.
- The slices' reset pins get a buffer of their own, placed at the synchronizer's output before repair, so that repair builds a direct branch for them.
- The violation came from the slice's LEF. Its abstract already gives each input its real gate area by layer (0.159 um2 on met3 for this pin), and the view script added 0.06 um2 for all layers on top. The checker then took the slice's own met2 inside the pin (35.6 um2 of side area) as charging that small gate. The script now adds the gate area only to pins that have none, as the SRAMs' views need.
- The address pins of A7 were driven by a hold buffer of the smallest drive (``clkbuf_1``) into 40 fF of pin. The repair on extracted wires now fixes slew after the hold buffers, with a quarter of the limit in hand, and then repairs setup once more with 0.15 ns of margin, since the nets that it routes again lost 0.1 ns on a settings wire into slice 0.
- The slice's abstract gives each pin its gate area only on the layer where the gate joins it (met4 for ``scan_in[2]``). The flow's antenna check then passed long met2 and met3 runs into the pin, which sign-off's check charges to that gate. The view script now gives such a pin its least gate area for all layers, so that the repair sees what sign-off sees.
- The GDS merge read the macros' LEFs by relative paths, which the reader takes from the DEF's folder. The SRAMs became empty cells, and their mirrored origin put the drawn layout one macro height off. The paths are now absolute.
- The global route after the repair's buffers now routes the whole design again. Routed around the standing wires, the buffers had left 27 tracks over capacity, and a fresh route leaves 8.

Figures
-------

Setup at ss_100C_1v60 and hold at ff_n40C_1v95, from the flow's own constraints, with extracted wires from route_repair on.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - Run time
   * - place
     - 0.541
     - 0.405
     - 8 (global route of the placement)
     - 39 s
   * - cts_repair
     - 0.467
     - 0.101
     -
     - 9 s and 58 s
   * - route_global
     - 0.221
     - 0.116
     - 8
     - 3 min 40 s
   * - route_detail
     -
     -
     - 0 violations, 0 antenna violations
     - 34 s
   * - route_repair
     - 0.186
     - 0.131
     -
     - 45 s
   * - final
     - 0.179
     - 0.131
     -
     - 24 s

The final layout holds 82,744 cells of the top (575,458 um2 without fill, 23.7% of the area left by macros, partitions and halos). The GDS merge of the cells, the SRAMs and the slices' GDS takes about 1.5 minutes and writes a 151 MB file, with the top's 1,670 pin shapes copied to datatype 20. The final netlist is proved equal to the RTL (11 s).

Sign-off
--------

On the final layout, ``signoff run signoff/pbc.toml --only slack,electrical,antenna`` passes slack and electrical rules in every mode and corner (69 and 28 items, 4 minutes), with 0.152 ns of setup and 0.131 ns of hold slack, and finds no antenna violation. The antenna check fails only because its pending row is no longer needed. The clocks check passed on an earlier layout with the same tree (15 items, 12 minutes). The SRAMs now stand in the GDS where the layout has them (A0 at 4.6, 543.36 um in both).

What was not run
----------------

The whole sign-off run of the top was not run, so routing, antennas, power, IR drop, DRC, LVS, crossings and the other checks are open. Paths into the SRAMs are estimates, since their timing views are typical only, and the slices are timed by their views, not flat.
