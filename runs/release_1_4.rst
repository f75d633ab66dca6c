Release 1.4
===========

Release 1.4 takes the block's power at the workload from 297.2 to 225.5 mW and adds a check of current density at both levels. The changes, each planned in the specification (Power; Current density) from the baseline of release 1.3.1 (run record, Power baseline) and reviewed (design review P1 to P11):

- ``STATUS[7]``, which release 1.3.1 added by a metal-only ECO, stands in ``rtl/``, the testbench and the model, and its six runs join the top's configuration and the netlist runs.
- Clock gates on both clock pins of each accumulator macro and on the map macros' port 0, open in the cycles in which the port is selected and the one after, which deselects the port as the ungated clock did. The map prefetch port stays ungated.
- 30 clock gates on top registers that hold in most cycles: the map columns' slot words and entries, the ambient tap delays, the configuration's reply stages and the join register.
- Both trees' leaves built as ``clkbuf_8`` of at most 16 sinks and sized by load, each SRAM clock gate at its pin on the nearest tap.
- The flow's extraction run by OpenROAD's extractor with sign-off's rules, so that repair, the slice's views and the hand-off's SPEF see sign-off's wires (run record, Extraction agreement), and a power recovery in the repair after routing.
- Four via4 cuts where a met5 strap meets an SRAM's ring near its middle, three on a slice strap, and met5 from the edge SRAMs' VSS rings to the die's edge.
- Antenna diodes after the top's settling route, hold at its floor in the top's global route, and 0.3 ns of setup in the top's closing rounds.

Figures
-------

Release 1.4 is commit aec2f09. The release run took a clean checkout of it with ``build/`` empty and ran ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` in 39 min 53 s (jobs of four threads). ``pbc_slice`` gives SIGNOFF PASS (27 checks). ``pbc`` passes 29 checks and fails ``goals`` on the die-area goal alone, which is listed and counts as failed under the release bars; its power goal of 245 mW passes (225.53 mW). Flat timing, the power split, the trees' power bound (40.42 mW), the scan shift (24 chains, the broken copy failing on chain 19 alone), MBIST on RTL and netlists, the four-state reset simulation, equivalence of both levels, the 23 runs of the fixes on the final netlists, the spare-cell checks, the floorplan and flow checks, the extraction agreement in every mode at ss and ff, and the hand-off pass, and each negative target fails as it must. Make stops with two errors, the top's sign-off on the die-area goal and ``make current-density`` on the top's five trunk nets. ``make compare-release`` against release 1.3's build passes: 0 of 1,551 pins and pin places, 0 of 16 macro and partition places and 0 of 791 partition pins differ, the outline is the same, and the grid differs by the 612 replaced vias and 12 met5 pieces that it admits by name. CI (``.ci/run`` on a clean clone of aec2f09 with an empty HOME) passed in 26 min 31 s beside the release run.

The layouts of the release run equal those of the build of the same sources in the working tree, whose figures follow:

.. code-block:: text

   a66da6cb...  pbc final.def        e648b151...  pbc_slice final.def
   372c6bb7...  pbc final.v          51a909b9...  pbc_slice final.v
   2bb811d6...  pbc final.gds        0f37daa1...  pbc_slice final.gds

Sign-off's last lines of the release run:

.. code-block:: text

   SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL pbc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
   figures: ... power_mw=225.53 period_ns=9.042 setup_slack_ns=0.20252 hold_slack_ns=0.1307 ...

``lock`` is N/A in a clean checkout, which has no locked copies beside it; ``signoff lock`` passes in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - block power at the workload (sign-off, tt_025C_1v80, ``func``)
     - 297.20 mW
     - 225.53 mW (goal 245)
   * - block less the SRAMs' share (``make power-split``)
     - 170.74 mW
     - 154.08 mW (bound 162)
   * - SRAMs, Liberty power, and the 60 mW of the budgets
     - 66.47 + 60 mW
     - 11.46 + 60 mW
   * - clock trees of the top and four slices (``make clock-power``)
     - 45.06 mW (top 17.83, slice 6.81)
     - 40.42 mW (top 13.82, slice 6.65; bound 40.8)
   * - sign-off setup / hold, top
     - +0.396 / +0.125 ns
     - +0.203 / +0.131 ns
   * - sign-off setup / hold, slice
     - +0.273 / +0.111 ns
     - +0.378 / +0.110 ns
   * - flat setup at ss / hold at ff, every mode
     - +0.272 / +0.111 ns
     - +0.232 / +0.128 ns
   * - flat latest clock arrival at ss; skew ss / ff
     - 4.147 ns; 0.580 / 0.187 ns
     - 4.028 ns; 0.499 / 0.171 ns (bounds 4.4; 0.65 / 0.22)
   * - IR drop, top / slice
     - 1.122% / 0.015%
     - 1.065% / 0.011%
   * - overflowing gcell edges before detailed routing, top / slice
     - 12 (3 clock) / 5 (2 clock)
     - 8 (3 clock) / 11 (5 clock), the slice over its bound of 5
   * - current density, worst ratio: top supply, top nets, slice supply, slice nets
     - 2.880 (3.224 at ff, 22 via4 over), 1.163 (7 nets), 0.045, 0.55
     - 0.856 at ff, 1.186 (5 nets), 0.037 (0.042 at ff), 0.733
   * - cells as synthesized, top / slice
     - 31,333 / 15,151
     - 31,414 / 15,151

The top's own cells by class, from ``make power-report`` on the two runs' ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Class (top, mW)
     - Release 1.3.1
     - Release 1.4
   * - registers clocked every cycle
     - 23.632
     - 13.282
   * - registers behind a clock gate
     - 1.450
     - 2.775
   * - clock tree cells and nets
     - 17.686
     - 13.471
   * - clock gates
     - 0.143
     - 0.385
   * - other logic
     - 27.227
     - 23.698
   * - SRAMs (Liberty)
     - 66.467
     - 11.457
   * - total of ``instances.tsv``
     - 136.604
     - 65.067

By unit at the top (every class, SRAMs included):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.3.1
     - Release 1.4
   * - ``u_memories.u_column0`` to ``3`` (each with its three SRAMs)
     - 21.11, 21.74, 21.08, 21.32
     - 6.22, 6.43, 6.42, 7.00
   * - ``u_map_control.u_column0`` to ``3``
     - 3.76, 3.50, 3.72, 3.83
     - 1.95, 1.70, 2.32, 2.07
   * - ``u_map_control`` (own)
     - 1.00
     - 1.05
   * - ``u_packer.u_group0`` to ``3``
     - 2.74, 2.08, 1.96, 2.56
     - 2.54, 2.11, 1.87, 2.46
   * - ``u_config``
     - 3.17
     - 0.68
   * - ``u_join``
     - 2.15
     - 1.56
   * - ``u_ingress``
     - 1.44
     - 1.55
   * - shared (trunk of the tree, buffers of nets that reach several units)
     - 17.25
     - 15.20
   * - the rest (ambient control, builder, BIST, the packer's and memories' own cells, the reset synchronizer, the slices' cells at the top)
     - 2.21
     - 1.96

The slice moves little, since its gates were open in 99% of the workload's cycles already: 25.150 to 25.116 mW, the tree 6.188 to 6.047 mW, other logic 9.015 to 9.133 mW.

Current density
---------------

Every supply wire and via passes at both levels, at the workload and at the ff scaling (1.114 at the top, 1.128 in the slice). The top's worst is now a four-cut entry via at an SRAM ring, 8.52 mA against 9.96 mA at ff. Five of the top's clock trunk nets fail at the 0.14 um stub where they leave their ``clkbuf_16``:

.. code-block:: text

   1.186   clock_side_gates_b_east_inner_out   245.5 fF  edge 0.066 ns
   1.131   clock_side_gates_b_east_outer_out   390.1 fF  edge 0.183 ns
   1.130   clock_side_gates_b_west_outer_out   387.9 fF  edge 0.181 ns
   1.056   clock_side_gates_a_west_outer_out   342.3 fF  edge 0.162 ns
   1.017   clock_slices_west_out               320.0 fF  edge 0.152 ns

The attempts that missed are in the run record Clock distribution, Release 1.4. The builder's and BIST's branches, which the workload clocks in 0.1% of its cycles, are judged at the full clock (the builder gate's net at 0.45 of its limit).

Not run or not met
------------------

- ``make current-density`` fails on the five nets above, and ``make signoff`` therefore ends with that error.
- The slice's global route leaves 11 overflowing edges against release 1.4's bound of 5.
- The clock plan's targets of 33 mW, 4.0 ns and 0.41 / 0.15 ns, the die-area goal and the top's utilization stay listed.
- The new surviving mutant of the map column is listed in the run record Mutant check.
- The 23 runs of the fixes run on the final netlists in the project's own simulation only.
- The check judges a via by the sum of its rows in sign-off's current file against all its cuts. The IR solver splits an entry via's column into connections at its met4 nodes, and the connection at the macro's injection point carries more than its share; judged per connection, with about three cuts to a connection, the worst ring entry would read about 1.0 of the limit at the workload. This was not made a check.
- The limits are the technology LEF's at a junction temperature of 90 C, without derating to the slow corner's 100 C (design review P9).
- The power recovery in the repair after routing saved 0.06 mW in the slice for 0.04 ns of its setup slack, and was kept.
