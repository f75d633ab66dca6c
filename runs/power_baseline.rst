Power baseline of release 1.3.1
===============================

The block's power at the workload comes from sign-off's power check of each level: the final netlist runs the testbench's ``workload`` test (6,144 tiles in 2x2 binning at one tile per cycle, 56.13 us at 9.042 ns) in mode ``func`` at ``tt_025C_1v80`` with sign-off's own extraction. Sign-off counts each slice at the top with its own run's figure and adds the configuration's 5 mW to every SRAM (``[power.macro_mw]``). Before we bound the block's power for the next release we split both levels' figures by unit and by class, and measured how often each clock gate is open and each SRAM port is selected.

All figures below come from one run: release 1.3.1, a clean checkout of commit 4004541 built and signed off with ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` (35 min 56 s, exit status 2 from the two top configurations' ``goals`` checks alone, as in the release's own record). Its layouts came out at the SHA-256 that the release recorded (final DEF and netlist of the slice ``663bed54...``, ``14e43542...``, of the ECO's top ``58384521...``, ``5378531c...``). The top is the metal-only ECO's (``pbc_metal_eco``), which the release hands off.

Method
------

``scripts/power_report.py`` (``make power-report``) reads each level's ``power/instances.tsv``, the Liberty files and the activity that sign-off's power script names, and the level's final netlist.

- Activity is sign-off's own: its zero-delay simulation of the level's final netlist in the top's testbench (``+test=workload``, seed 1) records each pin's toggle rate and time high, and its power script annotates every pin from that record (100% of 73,664 pins in the slice and 182,244 at the top). We ran no simulation of our own.
- Every register's clock pin is traced back through buffers and inverters to a clock gate (``sdlclkp``/``dlclkp``) or to ``clk``. A register that reaches ``clk`` is clocked every cycle. The buffers and inverters on the way are the clock tree, and their own power includes the switching of the nets that they drive. The slices' and SRAMs' clock pins are traced the same way.
- A cell belongs to the RTL instance in its name, one level down in ``u_memories``, ``u_map_control`` and ``u_packer`` and below every generate block. Cells that synthesis and the layout named afresh (repair buffers, tree cells, flattened logic) belong to the unit whose named cells they feed, or, where they feed only ports, to the unit that feeds them. A cell that reaches two units or more is counted as shared.
- A gate is open in a cycle in which its output clock pulses, so its open share is its ``GCLK`` toggle rate over that of ``clk``. The copies of one RTL gate that the slice's tree makes have the same enable and are reported as one gate.
- An SRAM port is selected in a cycle that starts with ``csb`` low. Its share is the share of time that ``csb`` is low, which is the same thing here because ``csb`` comes from a register and moves only at the rising edge in this zero-delay simulation.

The classes add up to sign-off's own split at both levels:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Slice, sign-off
     - Slice, by class
     - Top, sign-off
     - Top, by class
   * - registers (sequential)
     - 9.352
     - 9.353
     - 25.082
     - 25.082
   * - clock tree and gates (clock)
     - 6.783
     - 6.782
     - 17.830
     - 17.829
   * - other logic (combinational)
     - 9.015
     - 9.015
     - 27.226
     - 27.227
   * - SRAMs in ``instances.tsv``
     - 0
     - 0
     - 66.467
     - 66.467

Block
-----

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - the top's own cells without the SRAMs
     - 70.14
   * - four slices, 25.15 mW each by the slice's own run
     - 100.60
   * - eight 512x32 SRAMs, Liberty power in ``instances.tsv``
     - 49.27
   * - four 256x32 SRAMs, Liberty power in ``instances.tsv``
     - 17.19
   * - twelve SRAMs at 5 mW each from ``[power.macro_mw]``
     - 60.00
   * - block (sign-off's ``power_mw``)
     - 297.20

``instances.tsv`` does not hold the 5 mW: an A macro's row is 6.16 mW and an M macro's 4.30 mW, all of it the Liberty's internal power, and sign-off's ``macro_power_mw`` of 227.07 mW is exactly those rows (66.47 mW), the twelve adders (60.00 mW) and the four slices (100.60 mW). The slices' rows in the top's table are 0.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Slice cells
     - Slice mW
     - Top cells
     - Top mW
   * - registers clocked every cycle
     - 124
     - 0.828
     - 3,998
     - 23.632
   * - registers behind a clock gate
     - 2,305
     - 8.525
     - 3,763
     - 1.450
   * - spare flops, clock tied
     - 40
     - 0
     - 472
     - 0
   * - clock tree cells and nets
     - 379
     - 6.188
     - 891
     - 17.686
   * - clock gates (cells)
     - 86
     - 0.594
     - 35
     - 0.143
   * - other logic
     - 37,075
     - 9.015
     - 329,183
     - 27.227
   * - SRAMs (Liberty only)
     - 
     - 
     - 12
     - 66.467
   * - slices (counted by their own run)
     - 
     - 
     - 4
     - 0
   * - total of ``instances.tsv``
     - 40,009
     - 25.150
     - 338,358
     - 136.604

Cell counts include fill, tap and decap cells, which take no power. At the top two of the 474 spare flops are used by the ECO and clocked every cycle.

Slice by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Every cycle: registers, mW
     - Gated: registers, mW
     - Tree mW
     - Gates mW
     - Other mW
     - Total mW
   * - ``u_input``
     - 1, 0.005
     - 408, 3.144
     - 1.233
     - 0.122
     - 2.277
     - 6.781
   * - ``u_adder_tree``
     - 
     - 175, 1.076
     - 0.503
     - 0.030
     - 0.295
     - 1.904
   * - ``u_feedthrough``
     - 112, 0.765
     - 
     - 0.405
     - 
     - 0.749
     - 1.919
   * - ``g_unit[0..7].u_norm``, each
     - 
     - 80 to 86, 0.437 to 0.478
     - 0.26 to 0.32
     - 0.02 to 0.04
     - 0.59 to 0.71
     - 1.363 to 1.459
   * - ``u_settings``
     - 
     - 968, 0.008
     - 0.365
     - 0.143
     - 0.008
     - 0.524
   * - the slice's own registers (outputs)
     - 9, 0.047
     - 104, 0.651
     - 0.522
     - 0.046 (``u_output_gate``)
     - 0.304
     - 1.570
   * - ``u_reset_sync``
     - 2, 0.010
     - 
     - 0.028
     - 
     - 
     - 0.038
   * - shared
     - 
     - 
     - 0.872
     - 
     - 0.221
     - 1.094

The eight normalization units take 11.32 mW together.

Top by unit
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Every cycle: registers, mW
     - Gated: registers, mW
     - Tree mW
     - Gates mW
     - Other mW
     - SRAMs mW
     - Total mW
   * - ``u_memories.u_column0..3``, each
     - 365, 1.83 to 1.84
     - 473, 0.31 to 0.41
     - 1.23 to 1.42
     - 0.03
     - 0.85 to 1.54
     - 16.61 to 16.63
     - 21.08 to 21.74
   * - ``u_memories.u_builder`` (sequencer)
     - 
     - 600, 0.003
     - 0.007
     - 0.003
     - 0.018
     - 
     - 0.030
   * - ``u_memories.u_ambient_control``
     - 73, 0.376
     - 
     - 0.047
     - 
     - 0
     - 
     - 0.423
   * - ``u_memories.u_mbist``
     - 
     - 37, 0
     - 0.009
     - 0.003
     - 0.001
     - 
     - 0.013
   * - ``u_memories`` (own)
     - 12, 0.055
     - 
     - 
     - 
     - 0
     - 
     - 0.055
   * - ``u_map_control.u_column0..3``, each
     - 283, 1.72 to 1.73
     - 
     - 0.34 to 0.54
     - 
     - 1.32 to 1.77
     - 
     - 3.50 to 3.83
   * - ``u_map_control`` (own)
     - 145, 0.871
     - 
     - 0.073
     - 
     - 0.054
     - 
     - 0.998
   * - ``u_packer.u_group0..3``, each
     - 113, 0.96 to 1.04
     - 
     - 0.23 to 0.30
     - 
     - 0.75 to 1.49
     - 
     - 1.96 to 2.74
   * - ``u_packer`` (own)
     - 48, 0.277
     - 
     - 
     - 
     - 0.025
     - 
     - 0.302
   * - ``u_config``
     - 388, 2.095
     - 996, 0.008
     - 0.448
     - 0.009
     - 0.605
     - 
     - 3.166
   * - ``u_join``
     - 85, 0.481
     - 238, 0.001
     - 0.249
     - 0.006
     - 1.411
     - 
     - 2.148
   * - ``u_ingress``
     - 198, 1.187
     - 
     - 0.070
     - 
     - 0.186
     - 
     - 1.444
   * - ``u_reset_sync``, the top's own register, the two used spares
     - 5, 0.025
     - 
     - 
     - 
     - 0
     - 
     - 0.025
   * - ``u_slice0..3``, each (the top's cells that feed only that slice)
     - 
     - 
     - 0.036
     - 
     - 0.27 to 0.33
     - 
     - 0.31 to 0.37
   * - shared
     - 
     - 
     - 8.490
     - 
     - 8.761
     - 
     - 17.251

The shared tree is the trunk (root, hubs, sides, segments and taps whose leaves serve several units). The shared logic is mostly the repair buffers of nets that reach several units (2,018 cells, 6.97 mW).

Clock gates
-----------

The slice's gates are open in nearly every cycle of the workload, and the top's in few:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open
   * - slice: ``u_input.u_input_gate`` (4 copies)
     - 256
     - 99.11%
   * - slice: ``u_input.u_pair_gate`` (5 copies)
     - 152
     - 98.97%
   * - slice: ``u_adder_tree.u_held_gate`` (3 copies)
     - 175
     - 98.97%
   * - slice: ``g_unit[k].u_norm.u_gate``, each (2 to 4 copies)
     - 80 to 86
     - 99.08%
   * - slice: ``u_output_gate`` (4 copies)
     - 104
     - 98.97%
   * - slice: ``u_settings.u_active_gate`` (7 copies)
     - 484
     - 0.18%
   * - slice: ``u_settings.g_table[k].u_gate``, 32 gates
     - 12 each
     - 0.13%
   * - slice: ``u_settings.g_set[k]`` gain and offset gates, 8 gates
     - 17 or 8 each
     - 0.13% to 0.19%
   * - top: SRAM read gate of M port 1, each of 4
     - 32
     - 99.05%
   * - top: SRAM read gate of M port 0, each of 4
     - 32
     - 6.20%
   * - top: SRAM read gate of A port 1, each of 8
     - 32
     - 3.09%
   * - top: SRAM read gate of A port 0, each of 8
     - 32
     - 0.00%
   * - top: ``u_config`` active and pending gates
     - 484 each
     - 0.14%, 0.18%
   * - top: ``u_config.u_register_gate``
     - 28
     - 0.10%
   * - top: ``u_memories.u_builder`` (sequencer) and the four column builders
     - 600, 281 each
     - 0.10%
   * - top: ``u_join.g_unit[0..1]``
     - 119 each
     - 0.10%
   * - top: ``u_memories.u_mbist``
     - 37
     - 0.10%

Every gate is clocked from ``clk`` directly, and none sits behind another. Every register and SRAM clock pin traces to a gate or to ``clk``, and the spare flops to their cluster's tie cell.

SRAM ports
----------

Every macro of a kind gives the same shares:

.. list-table::
   :header-rows: 1

   * - Macros
     - ``csb0`` selected
     - ``csb1`` selected
   * - A0 to A7 (512x32)
     - 3.09%
     - 3.09%
   * - M0 to M3 (256x32)
     - 6.20%
     - 99.05%

Both clock pins of every macro trace to ``clk`` without a gate.

Current density
---------------

``make current-density`` (``scripts/current_density.py``) then ran on the same layouts and sign-off folders. It judges each supply wire and via by sign-off's static current at the workload and again scaled by the standard cells' power at ff over tt (1.119 at the top, 1.128 in the slice, from sign-off's own power setup with the ff Liberty and SPEF), the clock nets at two edges a cycle with every gate open, and the nets of x4 and larger drivers at the workload's toggle rate, each wire with the charge of the load below it and its routed edge at tt and ff.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply, workload
     - Supply, scaled
     - Clock and strong-driver nets
     - Result
   * - ``pbc_slice``
     - 0.045 (via, VSS)
     - 0.051
     - 0.947 (met2 stub of a ``clkbuf_16`` branch net, 109.9 fF)
     - pass
   * - top (release 1.3.1's, ``pbc_metal_eco``)
     - 2.880, 22 via4 over
     - 3.224, 28 via4 over
     - 2.014, 67 nets over (66 clock nets and one net of an ``inv_16``)
     - fail

The top's worst supply items are the single-cut met4-to-met5 vias where the met5 straps cross the met4 supply rings (1.74 um wide) of the SRAMs at the die's edges, next to the feed points:

.. code-block:: text

   via4  VSS via5_6_1740_1600_1_1_1600_1600 at (4234.33, 753.44) 1 cut  7.171 mA  (8.027 scaled)  limit 2.490 mA
   via4  VSS via5_6_1740_1600_1_1_1600_1600 at (6.83, 753.44)    1 cut  7.166 mA  (8.022 scaled)
   via4  VDD via5_6_1740_1600_1_1_1600_1600 at (4230.93, 739.84) 1 cut  4.386 mA  (4.910 scaled)
   via4  VSS via5_6_1740_1600_1_1_1600_1600 at (685.47, 753.44)  1 cut  2.862 mA  (3.204 scaled)

The same single-cut vias over the inner SRAMs' rings (x = 682 to 743 um and 3,497 to 3,559 um) also exceed the limit, by up to 1.29 times. Every met4 and met5 wire passes: the worst met4 is 0.620 and the worst met5 0.515 of the limit, scaled.

The top's nets over their limit are the first met1 and met2 stubs at the outputs of the tree's ``clkbuf_16`` cells, which carry the whole net's charge on a 0.14 um wire:

.. code-block:: text

   met2  clock_side_gates_b_west_outer_out  clkbuf_16  409.2 fF  edge 0.190 ns  1.720 mA RMS  limit 0.854 mA  ff
   met1  clock_tap_b_west_inner_0_out       clkbuf_16  146.9 fF                 0.985 mA RMS  limit 0.854 mA  ff

Every via of these nets passes. The builder gate's branch of column 1 (214 fF), which the workload clocks in 0.1% of its cycles, is judged at the full clock and fails at 1.414, so the check reads an idle branch as the clock that BIST and map builds give it.

Bounds
------

.. list-table::
   :header-rows: 1

   * - Bound
     - Figure
     - Result
   * - block less the SRAMs' share, at most 162 mW (``make power-split``)
     - 297.20 - 126.47 = 170.74 mW
     - FAIL
   * - block power, at most 245 mW (``make power-split``; also a sign-off goal)
     - 297.20 mW
     - FAIL
   * - clock trees of the top and four slices, at most 40.8 mW (``make clock-power``)
     - 45.06 mW (top 17.83, each slice 6.81)
     - FAIL
   * - latest clock arrival at ss, at most 4.4 ns (``make flat-timing``)
     - 4.147 ns
     - pass
   * - skew at ss, at most 0.65 ns
     - 0.580 ns
     - pass
   * - skew at ff, at most 0.22 ns
     - 0.187 ns
     - pass

The plan's targets (33 mW, 4.0 ns, 0.41 and 0.15 ns) stay reported and listed in ``tb/pending``. The release bounds fail whatever ``tb/pending`` lists. Each was seen to fail once on a copy with a figure raised: the block's ``power_mw`` raised by 100 mW (``make power-split-bad``), the top's tree buffers raised to 99 mW (``make clock-power-bound-bad``, 136.94 mW against 40.8 mW while ``clock_power`` is listed), and the func mode's latest top register raised to 9.9 ns and its skew to 0.9 ns at both corners (``make flat-bound-bad``, three FAIL lines while the plan's keys are listed). The split check also failed on a missing run folder and on a garbled line of ``instances.tsv``, and passed with its bounds set above the figures.

Not covered
-----------

- The SRAMs' power is the typical Liberty's plus the specification's 5 mW estimate per macro, so the SRAM share and the block figure are estimates.
- The activity is a zero-delay simulation, so glitch power is not counted, and there is one workload at one corner (2x2 binning, full rate). The gates' open shares and the ports' selects hold for that workload alone.
- The SRAM selects are read from the time that ``csb`` is low, not sampled at each edge.
- The make targets were run on this release's build from a copy of the working tree with the rules that include them. They have not yet run inside a whole ``make signoff``.
