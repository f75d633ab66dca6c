Release 1.5
===========

Release 1.5 mends three faults of the map pages that runs of the top's testbench showed against the interface note (run record, Map pages), and lays the top out anew from the mended RTL. The partition is not touched, and its layout and sign-off are those of release 1.4.

- The swap becomes pending at the edge at which ``HISTOGRAM`` and ``HOT_BIN`` load, and the words already fetched for the next subframe are dropped and fetched again from the new page there.
- Each map column keeps word 0 of the active page in 32 registers behind its entry gate, for a tile that passes a subframe's end without ``pix_sof`` while a swap is pending.
- A frame end starts no map build while a build is pending or running or a swap is pending.
- The top's balance puts a clock gate's own ``clkbuf_2`` cells behind the gate, where they toggle only while it is open (run record, Clock distribution).
- The top's testbench judges the outputs from the first edge of every reset after the run's first (run record, Reset checks), and runs nine more tests of the map pages, which also run on the final netlists. The reference model shows the swap pending to a ``STATUS`` read in a build's end cycle and starts no build at a frame end while a build or a swap is pending.

Figures
-------

Release 1.5 is commit f6ab5f6. The release run took a clean checkout of it with ``build/`` empty and ran ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` in 48 min 46 s (jobs of four threads). ``pbc_slice`` gives SIGNOFF PASS (27 checks). ``pbc`` passes 29 checks and fails ``goals`` on the die-area goal alone, which is listed and counts as failed under the release bars; its power goal of 245 mW passes (226.92 mW). Flat timing, the power split, the trees' power bound (40.35 mW), the scan shift (24 chains, the broken copy failing on chain 19 alone), MBIST on RTL and netlists, the four-state reset simulation, equivalence of both levels, the 32 runs of the fixes and the map pages on the final netlists, the spare-cell checks, the floorplan and flow checks, the extraction agreement in every mode at ss and ff, and the hand-off pass, and each negative target fails as it must. Make stops with two errors, the top's sign-off on the die-area goal and ``make current-density`` on the top's eight trunk nets. ``make compare-release`` against a build of release 1.4 (commit aec2f09, built again on this machine, whose layouts equal release 1.4's at their recorded SHA-256) passes: 0 of 1,551 pins and pin places, 0 of 16 macro and partition places, 0 of 791 partition pins and 0 of 92,833 supply shapes differ, and the outline is the same. CI (``.ci/run`` on a clean clone of f6ab5f6 with an empty HOME) passed in 37 min 19 s, beside the release run.

The layouts of the release run equal those of the build of the same sources in the working tree, whose figures follow:

.. code-block:: text

   26ff82ee...  pbc final.def        e648b151...  pbc_slice final.def
   db782565...  pbc final.v          51a909b9...  pbc_slice final.v
   870ea126...  pbc final.gds        0f37daa1...  pbc_slice final.gds

Sign-off's last lines of the release run:

.. code-block:: text

   SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL pbc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
   figures: ... synth_cells=32059 ... power_mw=226.92 period_ns=9.042 setup_slack_ns=0.35515 hold_slack_ns=0.098824 ...

``lock`` is N/A in a clean checkout, which has no locked copies beside it; ``signoff lock`` passes in the working tree. The working tree's run of the same sources (``make -k -j3 signoff SIGNOFF_FLAGS=--record``) wrote ``runs/signoff.csv`` and gave ``SIGNOFF OPEN pbc`` with ``goals`` open, the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - block power at the workload (sign-off, tt_025C_1v80, ``func``)
     - 225.53 mW
     - 226.92 mW (goal 245)
   * - block less the SRAMs' share (``make power-split``)
     - 154.08 mW
     - 155.47 mW (bound 162)
   * - clock trees of the top and four slices (``make clock-power``)
     - 40.42 mW (top 13.82, slice 6.65)
     - 40.35 mW (top 13.75, slice 6.65; bound 40.8)
   * - sign-off setup / hold, top
     - +0.203 / +0.131 ns
     - +0.355 / +0.099 ns
   * - sign-off setup / hold, slice
     - +0.378 / +0.110 ns
     - +0.378 / +0.110 ns
   * - flat setup at ss / hold at ff, every mode
     - +0.232 / +0.128 ns
     - +0.346 / +0.107 ns
   * - flat latest clock arrival at ss; skew ss / ff
     - 4.028 ns; 0.499 / 0.171 ns
     - 4.128 ns; 0.597 / 0.217 ns (bounds 4.4; 0.65 / 0.22)
   * - IR drop, top / slice
     - 1.065% / 0.011%
     - 1.068% / 0.011%
   * - overflowing gcell edges before detailed routing, top / slice
     - 8 (3 clock) / 11 (5 clock)
     - 65 (33 clock) / 11 (5 clock)
   * - current density, top nets over the limit (worst)
     - 5 (1.186)
     - 8 (1.185)
   * - cells as synthesized, top / slice
     - 31,414 / 15,151
     - 32,059 / 15,151
   * - top registers, clock gates; scan chains of the top
     - 7,781, 85; 972 to 973
     - 7,909, 85; 988 to 989
   * - top utilization (placed)
     - 21.9%
     - 22.4%

Flat timing's worst setup path at ss runs from ``pix_sof`` to the enable of map column 0's entry gate (+0.346 ns). The top's own worst setup path at ss in sign-off is inside the join (``u_join.unit_index[1][4]`` to ``u_join.g_unit[1].a_high[14]``, +0.355 ns). Its worst hold path at ff is a pixel input into slice 2 (``pix_data[716]`` to ``u_slice2/pix_data[204]``, +0.099 ns), above the floor of +0.05 ns.

Current density
---------------

Every supply wire and via passes at both levels, the top's worst a four-cut entry via at an SRAM ring at 0.86 of its limit at ff. Eight of the top's clock trunk nets fail at the 0.14 um stub where they leave their ``clkbuf_16``:

.. code-block:: text

   1.185   clock_side_gates_b_west_outer_out   423.7 fF  edge 0.197 ns
   1.121   clock_side_gates_b_east_outer_out   383.1 fF  edge 0.180 ns
   1.091   clock_slices_west_out               365.5 fF  edge 0.172 ns
   1.069   clock_side_gates_b_east_inner_out   344.6 fF  edge 0.160 ns
   1.058   clock_side_gates_b_west_inner_out   338.5 fF  edge 0.157 ns
   1.042   clock_side_gates_a_west_outer_out   334.0 fF  edge 0.158 ns
   1.041   clock_tap_b_west_inner_3_out        329.0 fF  edge 0.154 ns
   1.023   clock_slices_east_out               324.0 fF  edge 0.154 ns

Not run or not met
------------------

- ``make current-density`` fails on the eight nets above, and ``make signoff`` therefore ends with that error.
- The top's global route before detailed routing leaves 65 overflowing edges, against 8 at release 1.4. Three layouts of this RTL gave 67, 40 and 65 (run record, Clock distribution, Release 1.5). The slice's stays at 11 against release 1.4's bound of 5.
- The flat skew at ff, 0.217 ns, lies 3 ps under its release bound of 0.22 ns. With the gates' balance cells in front of the gates the first layout of this RTL gave 0.159 ns, but its trees took 41.05 mW.
- The clock plan's targets of 33 mW, 4.0 ns and 0.41 / 0.15 ns, the die-area goal and the top's utilization stay listed.
- The surviving mutant of the map column (run record, Mutant check) is not caught by the new runs either.
- The runs of the fixes and the map pages run on the final netlists in the project's own simulation only.
