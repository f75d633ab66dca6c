Moorhen-PBC integration notes
=============================

Moorhen-PBC (``pbc``) is a hard block of 4,241.2 by 1,642.88 um in sky130hd. Four instances of the hardened partition ``pbc_slice`` stand in a row along its bottom edge and twelve SRAM macros in two rows above them. Every data pin is on the bottom edge, which the array readout abuts, and every test pin is on the top edge. The block takes one clock, ``clk``, at 110.592 MHz and one reset, ``rst_n``. The chip's supply ring feeds it at its left and right edges. What is seen at the ports is defined in the Moorhen-PBC interface note, and scan and memory BIST in the Moorhen-PBC test notes.

Release 1.5 changes the top's RTL (the mended map pages, which add 128 registers, interface note, Ambient statistics and the enable map) and puts each clock gate's balance cells behind the gate, and keeps the outline, pins, pin order, macro places, power grid and the partition of release 1.4 (``make compare-release`` against a build of release 1.4 finds no difference). Its power, the trees' power and the flat figures are given in the run record *Release 1.5* and, for power, below. Release 1.4 changed the RTL (clock gates for power and ``STATUS[7]``), both clock trees and the grid's vias where the met5 straps meet the macros' supply bars, and keeps the outline, pins, pin order, macro places, straps and the partition's abstract pins of release 1.3 (``make compare-release``). Its power, the clock tree's power and the flat figures are given in the run record *Release 1.4* and, for power, below. The hand-off's SPEF and the slice's timing models now come from the same extractor and rules as sign-off's, and the slice's worst paths agree on both within 0.05 ns (``make extraction-agreement``). The other figures below come from the layouts of release 1.3. Against release 1.2 it adds clusters of spare cells at both levels (specification, Spare cells), drives each slice's clock pin from a ``clkbuf_8`` just above the pin (specification, Clock distribution, Slices), and keeps no register of a slice more than 150 um from its leaf. The outline, pins, pin order, macro places, power grid straps and the partition's abstract pins are those of release 1.2 (``make compare-release`` against a build of release 1.2 passes, the straps included). The outline, the pins, the straps and the clock's insertion delay are read from the hand-off views that ``make handoff`` built on that layout. Flat timing is ``make flat-timing`` on the same layout. It now reads sign-off's own extraction of both levels in place of the flow's final extraction. Slack, power and IR drop come from the whole sign-off runs of both levels in the release run (run record *Release 1.3*). ``make handoff`` rebuilds every view from the final layouts of both levels.

Release 1.3.1 hands off the top of a metal-only ECO of release 1.3, which adds ``STATUS[7]`` (interface note, Memory BIST) from spare cells and changes wires on met1 to met3 alone (run record *Metal-only ECO of the top: STATUS[7], build abandoned*). Its outline, pins, cells and places, and every figure of this note that rests on them, are release 1.3's. The ECO's own sign-off gives +0.396 ns of setup and +0.125 ns of hold, and its timing models, netlist, GDS and SPEF in the hand-off are the ECO's (run record *Release 1.3.1*).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/pbc``. Each timing view comes in three corners (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), and the models and constraints also in each of the three modes (``func``, ``mbist``, ``shift``). Each text view names its maker in its first lines, and ``pbc_manifest.txt`` gives the sources and a SHA-256 checksum of every file.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - layout
     - ``pbc.gds``
     - top cell ``pbc`` with the drawn layouts of its cells, the four slices and the twelve SRAMs merged in
   * - abstract
     - ``pbc.lef``
     - ``CLASS BLOCK``, 1,549 signal pins, ``VDD`` and ``VSS`` as met5 straps, obstructions on every layer up to met5 over the whole outline
   * - netlists
     - ``pbc.v``, ``pbc_slice.v``
     - final netlists of both levels, without tap and filler cells
   * - parasitics
     - ``pbc_<corner>.spef``, ``pbc_slice_<corner>.spef``
     - each level extracted from its own final layout with the corner's rules (maximum at ss, nominal at tt, minimum at ff)
   * - timing models
     - ``pbc_<mode>_<corner>.lib``
     - one Liberty cell ``pbc`` for each mode and corner
   * - constraints
     - ``pbc_<mode>_<corner>.sdc``
     - each mode's constraints as the timer resolved them at the corner
   * - pin order
     - ``pbc_pin_order.txt``
     - every signal pin with its edge, order along the edge, direction, layer, position and size
   * - scan
     - ``pbc_scan_chains.txt``, ``pbc_scan_order.txt``
     - length and end flops of the 24 chains, and each chain's scan pins at both levels with its flops in shift order
   * - spare cells
     - ``pbc_spare_cells.txt``, ``pbc_slice_spare_cells.txt``
     - every spare and tie cell of the top and of the slice, with its cell and position (written by ``scripts/spare_cells.py map``)
   * - clock
     - ``pbc_clock.rpt``
     - earliest and latest clock arrival at each corner, with the assumed driver at ``clk``

Outline and orientation
-----------------------

The outline is 4,241.2 by 1,642.88 um (6.97 mm2, 2.58:1). The block must be placed unrotated (``N``), with its long edge at the bottom, because the readout abuts that edge in its own column order. The core is inset by 4.6 um at the left and right and by 5.44 um at the top and bottom.

- The slices ``u_slice0`` to ``u_slice3`` are placed at x = 322.92, 1,227.92, 2,132.92 and 3,037.92 um and y = 27.2 um, each 880.0 by 320.96 um.
- The first row of SRAMs starts near y = 541.7 um and the second near y = 1,197.2 um. Between and above the rows lie the top's own cells.

Pins
----

All 1,549 signal pins are on met2, 0.28 um wide and 2.0 um deep from the outline. 1,496 are on the bottom edge and 53 on the top edge. The left and right edges carry no signal pin. ``pbc_pin_order.txt`` lists every pin in order along its edge, and the groups are the following (x of the first and last pin centre).

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins in order
     - x (um)
   * - bottom
     - slice 0
     - ``pix_data[0]`` to ``[255]``, then lanes 0 to 7
     - 334.19 to 1,191.63
   * - bottom
     - slice 1
     - ``pix_data[256]`` to ``[511]``, then lanes 8 to 15
     - 1,239.01 to 2,096.45
   * - bottom
     - control
     - ``clk``, ``rst_n``, ``pix_valid``, ``pix_ready``, ``pix_sof``, ``pix_cmd``, ``mp_valid``, ``mp_status``, ``mp_tag[0]`` to ``[15]``
     - 2,099.67 to 2,141.07
   * - bottom
     - slice 2
     - ``pix_data[512]`` to ``[767]``, then lanes 16 to 23
     - 2,144.29 to 3,001.73
   * - bottom
     - slice 3
     - ``pix_data[768]`` to ``[1023]``, then lanes 24 to 31
     - 3,049.11 to 3,906.55
   * - top
     - slice 0
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - 727.95 to 797.87
   * - top
     - slice 1
     - ``scan_in[4]`` to ``[7]``, ``scan_out[4]`` to ``[7]``
     - 1,632.77 to 1,703.15
   * - top
     - test control
     - ``scan_en``, ``test_mode``, ``bist_start``, ``bist_done``, ``bist_fail``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 16 to 23
     - 2,025.15 to 2,216.05
   * - top
     - slice 2
     - ``scan_in[8]`` to ``[11]``, ``scan_out[8]`` to ``[11]``
     - 2,538.05 to 2,607.97
   * - top
     - slice 3
     - ``scan_in[12]`` to ``[15]``, ``scan_out[12]`` to ``[15]``
     - 3,442.87 to 3,512.79

``pix_data`` runs from its lowest bit up, which is the readout's column order: column 4s of the tile first, each column's rows 0 to 7, each pixel's bits from bit 0. Lane l then gives ``mp_count[12l]`` to ``[12l+11]``, ``mp_lane_valid[l]`` and ``mp_sat[l]``, which is the histogram bank's lane order. The pitch in a data group is about 2.3 um, so that every pin lies right below the slice pin that it feeds.

Supplies
--------

``VDD`` and ``VSS`` are horizontal met5 straps, 1.6 um wide, each net every 27.2 um. The 60 straps of ``VDD`` (y = 32.64 + 27.2k um) and the 60 of ``VSS`` (y = 19.04 + 27.2k um, k = 0 to 59) run across the whole die, from x = 0 to 4,241.2 um, so each ends on the left and right edges of the outline. The abstract gives every strap as a pin shape over its full length. A 61st ``VDD`` strap at y = 8.5 um spans only x = 302.34 to 3,940.7 um and reaches neither edge, so the ring does not feed it. Below the straps lie met4 straps and met1 rails, and the slices' and SRAMs' own met4 straps join the met5 straps where they cross.

The block's highest layer is met5, so the chip's grid cannot reach it from above. The chip's ring must feed both ends of every full-width strap, 120 points a net at x = 1.0 and 4,240.2 um (``make top-feeds`` prints them, and the sign-off configuration takes them as its supply sources). The ring's met5 meets the strap ends at the die's edge. The previous layout stopped the straps at the core's edge, 4.6 um inside the outline under the abstract's met5 obstruction, where the ring could not reach them. That hazard is gone.

The whole sign-off run of release 1.3 measured a static drop at the workload of 1.122% on ``VDD`` and 1.106% on ``VSS`` at these feed points, within the top's share of 2% of the 3% per rail (release 1.2 had 1.116% and 1.101%). The slices take the other 1%, of which the slice's own run uses 0.011% on ``VDD`` and 0.015% on ``VSS``. The ring's own drop comes on top of these figures.

Layers, halos and keep-outs
---------------------------

- The top routes on met1 to met5 and the slices on met1 to met4, with supply straps on met4 and met5. The abstract obstructs li1 and met1 to met5 over the whole outline, so the chip may route nothing over the block on any layer.
- Signal pins are reached only at the outline, on met2, from below at the bottom edge and from above at the top edge. The left and right edges take only the supply feeds.
- The block needs no halo of the chip's. Its own halos and blockages around the slices and SRAMs lie inside its core.

Clock
-----

The clock tree starts at the ``clk`` pin and drives the top's 7,759 registers, the four slices, each with a tree of its own, and both clock pins of every SRAM. Both trees are planned from the floorplan (specification, Clock distribution). At the top a trunk runs up the channel between slices 1 and 2 to hubs in channels A and B, with sides and segments along the channels and taps. Each slice's pin is three cells below ``clk``, driven alone by a ``clkbuf_8`` just above it, so that the pin sees the edge that the slice's constraints assume (specification, Clock distribution, Slices). In each slice a spine of taps runs through its clock gates, and no register lies more than 150 um from its leaf. The spare flops of both levels take no clock (Spare cells below). The constraints assume a ``sky130_fd_sc_hd__clkbuf_8`` driving the pin, an uncertainty of 0.27 ns for setup and 0.05 ns for hold in every mode, and derates of 0.95 and 1.05 on cells and nets and of 0.90 and 1.10 on the SRAMs. Every timing model carries the insertion delay at ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ns)
     - Latest register (ns)
   * - ss_100C_1v60
     - 3.205
     - 3.718
   * - tt_025C_1v80
     - 1.738
     - 2.020
   * - ff_n40C_1v95
     - 1.148
     - 1.329

These are the models' rising-edge clock tree paths for an ideal edge at ``clk``, derates included, against 3.383 to 3.955 ns at ss, 1.813 to 2.102 ns at tt and 1.186 to 1.379 ns at ff at release 1.2. They grow with the edge's transition, at ss to 3.579 and 4.091 ns at 1.0 ns. The models are written on the flow's own extraction, the same as the hand-off's SPEF. ``pbc_clock.rpt`` gives the arrivals with the assumed driver.

Flat timing gives the late arrival at every clock pin of both levels, with the assumed driver and sign-off's extraction, at ss and ff. Of a slice register's arrival, about 1.86 ns at ss and 0.67 ns at ff lie in the slice's own tree, on average.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock pins
     - ss_100C_1v60, min to max (mean) (ns)
     - ff_n40C_1v95, min to max (mean) (ns)
   * - top registers
     - 7,759
     - 3.567 to 4.147 (3.876)
     - 1.314 to 1.502 (1.407)
   * - ``u_slice0``
     - 2,429
     - 3.647 to 3.882 (3.790)
     - 1.331 to 1.420 (1.389)
   * - ``u_slice1``
     - 2,429
     - 3.640 to 3.875 (3.782)
     - 1.326 to 1.415 (1.384)
   * - ``u_slice2``
     - 2,429
     - 3.732 to 3.968 (3.875)
     - 1.371 to 1.459 (1.429)
   * - ``u_slice3``
     - 2,429
     - 3.738 to 3.974 (3.881)
     - 1.375 to 1.463 (1.433)
   * - SRAM clock pins
     - 24
     - 3.700 to 4.061 (3.875)
     - 1.361 to 1.475 (1.417)

The latest clock pin, a top register's, is clocked 4.147 ns after ``clk`` at ss and 1.502 ns at ff. The skew across the levels, over every register and SRAM clock pin, is 0.580 ns at ss and 0.187 ns at ff, both over the specification's targets. Release 1.2's flat figures were taken on the flow's extraction, which the table below also gives for the layouts of release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.3, sign-off's extraction
     - Release 1.3, flow's extraction
     - Release 1.2, flow's extraction
   * - latest clock pin, ss
     - 4.147
     - 4.050
     - 4.305
   * - latest clock pin, ff
     - 1.502
     - 1.446
     - 1.501
   * - skew across the levels, ss
     - 0.580
     - 0.538
     - 0.601
   * - skew across the levels, ff
     - 0.187
     - 0.190
     - 0.202

The worst clock slew is 0.743 ns at ss and 0.324 ns at ff, at the input of a balancing pad ahead of an SRAM's read-port clock gate in memory column 0. Each slice's mean arrival lies between 0.093 ns before and 0.006 ns after the mean of the top's registers at ss, and flat timing passes with that.

The port budgets below count from the mean clock arrival at the top's registers, which the constraints take at a register's clock pin. The chip's registers at the far end of each port path must therefore be clocked at that time, or the difference comes out of the budget.

Port budgets
------------

The budgets are the same in every mode. Each is the delay outside the block, from or to the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Max, min (ns)
     - Driver or load assumed
   * - ``pix_valid``, ``pix_data``, ``pix_sof``, ``pix_cmd``
     - in
     - 3.6, 0.0
     - ``sky130_fd_sc_hd__buf_4``
   * - ``pix_ready``
     - out
     - 3.6, 0.0
     - 10 fF
   * - ``mp_valid``, ``mp_status``, ``mp_count``, ``mp_lane_valid``, ``mp_sat``, ``mp_tag``
     - out
     - 4.1, 0.0
     - 20 fF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``bist_start``
     - in
     - 4.5, 0.0
     - ``sky130_fd_sc_hd__buf_4``
   * - ``scan_out``, ``bist_done``, ``bist_fail``
     - out
     - 4.5, 0.0
     - 10 fF
   * - ``rst_n``
     - in
     - bound of 9.0 from the pin (40.0 in ``shift``), no hold check
     - ``sky130_fd_sc_hd__buf_4``
   * - ``clk``
     - in
     -
     - ``sky130_fd_sc_hd__clkbuf_8``

``bist_start`` feeds one register at the port and nothing else, so its budget covers only the wire to that register.

The modes differ in the period and in the pins that they hold constant.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period (ns)
     - Held constant
   * - ``func``
     - 9.042
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_start`` = 0
   * - ``mbist``
     - 9.042
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40.0
     - ``scan_en`` = 1, ``test_mode`` = 1

``scan_en`` and ``test_mode`` are constant in every mode, so sign-off times no path from them and the models carry no arc at them. They must be settled before the block runs in a mode. The layout flow bounds the paths from ``scan_en`` by one shift period, which sign-off does not check.

Timing models
-------------

Each model is written by the timer from the final layout with its extracted wires, in a session of its own for each mode and corner. The model's constraints are the mode's own without their ``set_driving_cell`` lines, so that no driver's delay enters the arcs. A model written with the driving cells came out the same.

We give one model for each mode, because the modes' constraints change the models:

- ``func`` gives ``bist_start`` no arc, since the mode holds it at 0.
- ``mbist`` adds setup and hold at ``bist_start``. Every other arc equals ``func``'s.
- ``shift`` is ``mbist``'s model except at ``rst_n``. With ``test_mode`` at 1 the pin clears every register directly, and the model checks both of its edges against ``clk`` (6.0 to 7.0 ns of setup at ss, with the transitions). In ``func`` and ``mbist`` it checks only the release, which comes from the 9.0 ns bound on the pin.

A Liberty model holds no period, so the shift period is in the constraints only. The timer leaves out exceptions given with ``-through`` or ``-to`` when it writes a model, here the reset bound and hold exception into the slices' ``rst_n`` pins, and warns that the model can then be tighter than the constraints.

Flat timing
-----------

The netlists and both levels' SPEF time the block flat. Link ``pbc.v`` with ``pbc_slice.v``, read the top's SPEF, read the slice's SPEF with ``-path`` for each of ``u_slice0`` to ``u_slice3``, and read the mode's resolved constraints. These name the slices' ``rst_n`` pins, on which no path ends in a flat netlist, so the timer drops the reset bound and hold exception there. The project's flat timing moves both onto the clears of each slice's reset synchronizer. It reads sign-off's own extraction of each level in place of the hand-off's SPEF, which is the flow's extraction, so that a path inside a slice is timed on the same wires as in the slice's sign-off. On the layouts of release 1.3 it passes in every mode (``make flat-timing``). The worst setup slack is 0.272 ns at ss in ``func`` and ``mbist``, inside ``u_slice3`` from the input stage's pair count to the adder tree's raw count (``u_input.pair_count[19]`` to ``u_adder_tree.raw_count[4]``). The worst hold slack is 0.111 ns at ff in every mode, inside a normalization unit of ``u_slice1`` (``g_unit[2].u_norm.a_shift[3]`` to ``g_unit[2].u_norm.b_shift[3]``). Both are above the specification's floors of 0.20 ns for setup and 0.05 ns for hold. The top's whole sign-off run, which takes the slices by their timing models, gives 0.395 ns and 0.125 ns.

Reset
-----

``rst_n`` is active low. It clears the block at once when it falls and must stay low for at least 2 rising edges of ``clk`` with the clock running. Its release passes a two-stage synchronizer, so the block leaves reset on the second rising edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Time
     - ``pix_ready`` and the outputs
   * - ``rst_n`` low
     - ``pix_ready`` and every output are 0, and ``bist_start`` is ignored
   * - second rising edge after ``rst_n`` rises
     - the block leaves reset, ``pix_ready`` still 0
   * - at most 8 cycles later
     - ``pix_ready`` rises once the first map and bin-table words are fetched, and a tile may be accepted in that cycle

In ``shift`` mode ``test_mode`` takes every register's reset straight from the pin, so the tester holds ``rst_n`` at 1 while it shifts. The interface note gives the full reset behaviour (section Handshake and reset).

Power
-----

The top's whole sign-off run of release 1.5 measured the power at tt_025C_1v80 in ``func`` mode, with the activity of the testbench's sustained workload (run record *Release 1.5*).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - twelve SRAMs: 11.5 from their Liberty and 5 mW each at full access
     - 71.5
   * - four slices, 25.12 each from the slice's own sign-off run, of which 6.65 in its clock tree
     - 100.5
   * - the top's own cells, of which 13.75 in the clock tree
     - 55.0
   * - total
     - 226.9

Release 1.4 took 225.5 mW and release 1.3.1 297.2 mW. The accumulator macros' clock pins and the map macros' port 0 now sit behind clock gates that open only in the cycles in which the port is selected and the one after, so their Liberty power, one energy for each clock edge, falls from 66.5 to 11.5 mW. The 5 mW per macro is the specification's estimate at full access and stays. The figures hold for the workload, whose subframes contain no map build and no BIST run. A map build reads and writes every accumulator word twice, so in a frame with a build the accumulator ports are selected in about 9% of the cycles against 3% in the workload, and MBIST selects every port in every cycle of its run.

The clock trees take 40.35 mW of the total (18%), 13.75 mW at the top and 6.65 mW in each slice, counted as their cells' internal power and their nets' switching (``make clock-power``; release 1.4's trees 40.42 mW, release 1.3.1's 45.06 mW). The registers' and SRAMs' own clock pins come on top. The SRAMs' share is the sum of their instances in the run's power report plus the specification's 5 mW per macro. The activity comes from a simulation without cell delays, so glitch power is left out.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fix found after the base layers are made can be wired in the metal layers alone (specification, Spare cells). A cluster holds 17 spares and one ``conb_1`` tie cell. The spares are two scan flops with asynchronous reset (``sdfrtp_1``), two ``nand2_1``, two ``nor2_1``, a ``nand3_1``, an ``a21oi_1``, an ``o21ai_1``, a ``mux2_1``, an ``xnor2_1``, three inverters, a ``buf_4`` and two ``diode_2``. The clusters are spread over each level so that no register lies more than 150 um from a complete cluster (148.7 um at the top and 133.4 um in the slice at worst in release 1.5, ``make spare-check``).

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Map
     - Positions
   * - top
     - 237
     - 4,029
     - ``pbc_spare_cells.txt``
     - in the block's coordinates
   * - each slice
     - 20
     - 340
     - ``pbc_slice_spare_cells.txt``
     - in the slice's own coordinates, to be offset by the slice's place (slices are placed unrotated)

Each line of a map gives the instance, its cell, the x and y of its origin in um, and whether it is a spare or the tie cell. The instances are named ``spare_cNNN_ROLE`` and the tie cells ``spare_cNNN_tie``, with NNN the cluster's number in its level. In the top's netlist a slice's spares stand under the slice's instance (``u_slice1/spare_c000_flop0``, for example). Every spare of release 1.3 is unused. Release 1.3.1 uses 11 of the top's: ``spare_c186_flop0``, ``_inv0``, ``_inv1``, ``_nor0``, ``_oai0`` and ``_aoi0`` for the flag, and ``spare_c169_flop0``, ``_inv0``, ``_nand0``, ``_nor0`` and ``_nor1`` for the STATUS read; ``pbc_metal_eco/reports/eco_pins.rpt`` of its build lists every pin it reconnected.

Every input of a spare, the flops' ``CLK``, ``RESET_B``, ``SCE`` and ``SCD`` included, is tied low by its cluster's tie cell, and every output is open. The spares therefore switch nothing and take only leakage, and the spare flops are held in reset, unclocked and on no scan chain. The flat timer reports their clock pins as unclocked (634 pins, 474 at the top and 40 in each slice), and an equivalence check finds each spare flop as an unmatched register without fanout. Both are expected.

A metal-only ECO of the block reconnects spares, the tie cells' outputs and the inputs of existing cells on met1 to met3, without touching the base layers. It adds, removes, moves or resizes no cell, and met4 and met5, which carry the power grid and the clock trunk, stay as they are. A spare flop that such an ECO uses joins the scan chain of its neighbour, so the ECO comes with new chain lists. The specification gives the rules (Spare cells, Metal-only ECO).

Estimates
---------

The SRAMs have a typical view only (TT, 1.8 V, 25 C). Every view and figure that takes an SRAM's delay or power from it is an estimate:

- the timing models and the sign-off slack at ss and ff, where paths through an SRAM take its typical delays with 10% derate
- the power and the IR drop, which add the specification's 5 mW per macro to the SRAMs' typical power

The GDS, abstract, netlists, SPEF, pin order, scan views and spare-cell maps do not depend on it.

Open items
----------

The partition passes its whole sign-off (SIGNOFF PASS). The top's whole run passes every check but ``goals``, which it leaves open on the die-area goal, so the block is not signed off. These misses stand in the pending list:

- The clock trees miss three targets of the specification's plan: the latest clock arrival is 4.147 ns at ss against 4.0 ns, the skew across the levels 0.580 and 0.187 ns against 0.41 and 0.15 ns, and the trees take 45.06 mW against 33 mW. The attempts on the planned trees are recorded in the run record *Clock distribution: planned trees at both levels*. The setup floor of +0.20 ns, which release 1.2 missed, is now met flat (+0.272 ns) and in the top's sign-off (+0.395 ns).
- The top's utilization is 22.2% against 55% (``make floorplan-check``), because the banded floorplan needs wide channels and a control spine to route.
- The top's last global route leaves 12 gcell edges over their adjusted capacity (12 tracks in all), 3 of them with a clock leaf in channel B, and the slice's global route 5 edges, 2 of them with a clock leaf (``make flow-check``; run record *Spare cells at both levels*). The plan allows no clock net on an overflowing edge. Detailed routing ends with no violation at both levels.
- The outline is 6.97 mm2 against the goal of 5.4 mm2. Three attempts at 5.4 mm2 found the channels about twice short of tracks (run record *Top level: attempts at a 5.4 mm2 outline*), so the outline stays as routed.

No ATPG patterns exist yet. The timing models have not been compared with flat timing at a chip's boundary, and the ring's connection to the met5 strap ends has not been drawn or checked at the chip.
