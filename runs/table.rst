Runs
====

One row for each run that decided something. Slack is in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95, on extracted wires unless the stage says otherwise. Overflow counts global-route edges over their adjusted capacity. Area is the cell area with taps and without filler cells, and the core utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `pbc_slice_route_timing <pbc_slice_route_timing.rst>`_, first route
     - detailed route
     - -0.178
     - -5.7
     - 0.093
     - 2,105
     - 0
     - 191,396 um2 (69.8%)
   * - `pbc_slice_route_timing <pbc_slice_route_timing.rst>`_, margins and routed repair
     - final
     - 0.223
     - 0
     - 0.121
     - 0
     - 0
     - 195,794 um2 (71.4%)
   * - `pbc_slice_signoff <pbc_slice_signoff.rst>`_, first whole run
     - sign-off
     - 0.406
     - 0
     - 0.108
     - 0
     - 0
     - 195,794 um2 (71.4%)
   * - `pbc_slice_signoff <pbc_slice_signoff.rst>`_, port buffers
     - sign-off
     - 0.408
     - 0
     - 0.112
     - 0
     - 0
     - 194,843 um2 (71.1%)
   * - `pbc_slice_signoff <pbc_slice_signoff.rst>`_, own reset synchronizer (SIGNOFF PASS)
     - sign-off
     - 0.468
     - 0
     - 0.111
     - 0
     - 0
     - 191,240 um2 (72.6%)
   * - `pbc_first_floorplan <pbc_first_floorplan.rst>`_, sized for 55%
     - global route
     - -2.16 (placed), -3.93 (routed globally)
     - -297 (placed)
     - about 0.6
     - 161,208
     - not routed
     - 5.32 mm2 die, 75.3% placed
   * - `pbc_first_floorplan <pbc_first_floorplan.rst>`_, wide channels
     - global route
     - -1.27 (placed), -2.85 (routed globally)
     - -74 (placed)
     - not read
     - 111,352
     - not routed
     - 6.73 mm2 die, 25.6% placed
   * - `pbc_column_floorplan <pbc_column_floorplan.rst>`_, column RTL on the first floorplan
     - global route
     - -2.001 (placed)
     - -2,079 (placed)
     - 0.565 (placed)
     - 136,911
     - not routed
     - 5.32 mm2 die, 71.5% placed
   * - `pbc_column_floorplan <pbc_column_floorplan.rst>`_, spine, region guides, kept column modules
     - global route
     - 0.541 (placed)
     - 0 (placed)
     - 0.405 (placed)
     - 8
     - not routed
     - 6.97 mm2 die, 20.8% placed
   * - `pbc_back_end <pbc_back_end.rst>`_, clock tree to GDS
     - final
     - 0.179
     - 0
     - 0.131
     - 8
     - 0
     - 575,458 um2 (23.7%), 6.97 mm2 die
   * - `pbc_back_end <pbc_back_end.rst>`_, sign-off slack, electrical rules and antennas on the final layout
     - sign-off (part)
     - 0.152
     - 0
     - 0.131
     - 8
     - 0
     - 575,458 um2 (23.7%), 6.97 mm2 die
   * - `pbc_signoff <pbc_signoff.rst>`_, first whole run (layout rebuilt during the run)
     - sign-off
     - 0.503
     - 0
     - 0.131
     - 8
     - 2 antenna, lvs not compared
     - 6.97 mm2 die
   * - `pbc_signoff <pbc_signoff.rst>`_, second whole run, final layout
     - sign-off
     - 0.152
     - 0
     - 0.131
     - 8
     - 0 (DRC and LVS pass)
     - 575,458 um2 (23.7%), 6.97 mm2 die
   * - `flat_timing <flat_timing.rst>`_, both levels flat, with the shift bound
     - final
     - 0.179
     - 0
     - 0.102
     - 8
     - 0
     - 6.97 mm2 die
   * - `scan_shift <scan_shift.rst>`_, 24 chains of the final netlists
     - final
     - 
     - 
     - 
     - 
     - 
     - 24 of 24 chains shift
   * - `pbc_slice_signoff <pbc_slice_signoff.rst>`_, whole run with the slice's own testbench (SIGNOFF PASS)
     - sign-off
     - 0.468
     - 0
     - 0.111
     - 0
     - 0
     - 191,240 um2 (72.6%)
   * - `pbc_signoff <pbc_signoff.rst>`_, third whole run, slices counted by their own runs
     - sign-off
     - 0.152
     - 0
     - 0.131
     - 8
     - 0 (DRC and LVS pass)
     - 575,458 um2 (23.7%), 6.97 mm2 die
   * - `pbc_signoff <pbc_signoff.rst>`_, fourth whole run, rebuilt layouts (SIGNOFF PASS)
     - sign-off
     - 0.152
     - 0
     - 0.131
     - 8
     - 0 (DRC and LVS pass)
     - 575,458 um2 (23.7%), 6.97 mm2 die
   * - `pbc_outline_attempts <pbc_outline_attempts.rst>`_, attempt 1: floorplan from the wire budget, 5.379 mm2
     - global route
     - -0.814 (placed)
     - -130.3 (placed)
     - 
     - 53,792 edges short of tracks
     - 
     - 472,443 um2 (54.9%)
   * - `pbc_outline_attempts <pbc_outline_attempts.rst>`_, attempt 2: straps at 1.5 times the pitch, met5 free, 5.379 mm2
     - global route
     - -0.682 (placed)
     - -37.7 (placed)
     - 
     - 46,200 edges short of tracks
     - 
     - 472,513 um2 (54.9%)
   * - `pbc_outline_attempts <pbc_outline_attempts.rst>`_, attempt 3a: column guides held through repair
     - placement (failed, DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `pbc_outline_attempts <pbc_outline_attempts.rst>`_, attempt 3b: density 0.62, 5.379 mm2
     - global route
     - -4.692 (placed)
     - -4,282 (placed)
     - 
     - 52,070 edges short of tracks
     - 
     - 445,778 um2 (51.8%)
   * - `release_1_0 <release_1_0.rst>`_, partition, whole run with the release bars (SIGNOFF PASS)
     - sign-off
     - 0.468
     - 0
     - 0.111
     - 0
     - 0 (DRC and LVS pass)
     - 191,243 um2 (72.6%)
   * - `release_1_0 <release_1_0.rst>`_, top, whole run with the release bars (SIGNOFF FAIL on the die-area goal)
     - sign-off
     - 0.110
     - 0
     - 0.100
     - 30
     - 0 (DRC and LVS pass)
     - 510,597 um2 (20.6% of the free area), 6.97 mm2 die
   * - `pbc_route_overflow <pbc_route_overflow.rst>`_, layout of 9ea5aeb, last global route as it is
     - global route
     - 0.278 (global route)
     - 0
     - 0.130 (global route)
     - 30
     - 
     - 
   * - `pbc_route_overflow <pbc_route_overflow.rst>`_, the same routed on the tracks only
     - global route
     - 0.176 (global route)
     - 0
     - 0.131 (global route)
     - 508
     - 
     - 
   * - `pbc_route_overflow <pbc_route_overflow.rst>`_, no rows and no met4 straps in the SRAM gaps
     - global route
     - 0.311 (global route)
     - 0
     - 0.114 (global route)
     - 23
     - 
     - 
   * - `pbc_route_overflow <pbc_route_overflow.rst>`_, the same with met4 straps at twice the pitch (kept)
     - global route
     - 0.193 (global route)
     - 0
     - 0.114 (global route)
     - 13
     - 
     - 
   * - `clock_balance <clock_balance.rst>`_, routed balance, slice pin buffers and closing rounds (kept)
     - final
     - 0.076
     - 0
     - 0.053
     - 13
     - 0
     - 
   * - `pbc_closure_signoff <pbc_closure_signoff.rst>`_, whole sign-off at 7987378 (top fails slack by 0.007 ns on sign-off's extraction)
     - sign-off
     - -0.007 (sign-off)
     - -0.007 (sign-off)
     - 0.064 (sign-off)
     - 13
     - 0 (DRC and LVS pass)
     - 500,310 um2 (20.7% of the free area), 6.97 mm2 die
   * - `pbc_closure_signoff <pbc_closure_signoff.rst>`_, closing rounds keep 0.2 ns of setup, b6ff805 (kept)
     - sign-off
     - 0.212 (sign-off), 0.205 (flat)
     - 0
     - 0.084 (sign-off), 0.080 (flat)
     - 13
     - 0 (DRC and LVS pass)
     - 501,326 um2 (20.7% of the free area), 6.97 mm2 die
   * - `pbc_closure_signoff <pbc_closure_signoff.rst>`_, clean checkout of 5499b65, ``make -k signoff``
     - sign-off
     - 0.212 (sign-off), 0.205 (flat)
     - 0
     - 0.084 (sign-off), 0.080 (flat)
     - 13
     - 0 (DRC and LVS pass)
     - 501,326 um2 (20.7% of the free area), 6.97 mm2 die
   * - `pbc_structure_tries <pbc_structure_tries.rst>`_, try 1: accumulator units, spine 80 um, control widened in the channels, 5.374 mm2
     - global route
     - -1.047 (placed)
     - -67.1 (placed)
     - 
     - 109,048 edges short of tracks
     - 
     - 493,811 um2 (56.7%)
   * - `pbc_structure_tries <pbc_structure_tries.rst>`_, try 2: accumulator units, spine 190 um, 5.373 mm2
     - global route
     - 0.190 (placed)
     - 0 (placed)
     - 
     - 109,422 edges short of tracks
     - 
     - 499,478 um2 (57.3%)
   * - `pbc_structure_tries <pbc_structure_tries.rst>`_, try 3: accumulator units, no spine, 5.395 mm2
     - global route
     - 0.105 (placed)
     - 0 (placed)
     - 
     - 169,703 edges short of tracks
     - 
     - 515,895 um2 (56.4%)
   * - `pbc_structure_tries <pbc_structure_tries.rst>`_, the plan's outline (5.804 mm2), column RTL against accumulator units
     - global route
     - 0.192 / 0.369 (placed)
     - 0 (placed)
     - 
     - 24,643 / 27,210 edges short of tracks
     - 
     - 
   * - `pbc_structure_tries <pbc_structure_tries.rst>`_, present outline (6.968 mm2), accumulator units
     - route_global stage
     - -0.263
     - -0.349
     - 0.114
     - 35
     - 
     - 
   * - `pbc_structure_tries <pbc_structure_tries.rst>`_, clean checkout of ee24ac6 after the revert, ``make -k signoff``
     - sign-off
     - 0.212 (sign-off), 0.205 (flat)
     - 0
     - 0.084 (sign-off), 0.080 (flat)
     - 13
     - 0 (DRC and LVS pass)
     - 501,326 um2 (20.7% of the free area), 6.97 mm2 die
   * - `builder_abandon <builder_abandon.rst>`_, abandoned map builds on the RTL of aafa535
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 27 of 31 runs pass at 8 and at 2 units, 4 abandon runs fail
   * - `builder_abandon <builder_abandon.rst>`_, abandoned map builds on the RTL of 80f5aaf (fix)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 31 of 31 runs pass at 8 and at 2 units; coverage 98.5% lines, 97.8% branches; mutants 30 of 30, 19 of 20
   * - `builder_abandon <builder_abandon.rst>`_, builds stretched by memory commands and tiles, runs of a5f1b41 on the RTL of 80f5aaf
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 36 of 36 runs pass at 8 and at 2 units; branch coverage 98.225%, the builder's wait branches covered
   * - `pbc_eco <pbc_eco.rst>`_, ECO of the builder's staging register on the routed base of b6ff805, 4fccefc, ``make -k signoff SIGNOFF_FLAGS=--record``
     - sign-off
     - 0.211 (sign-off)
     - 0
     - 0.087 (sign-off)
     - 263 (incremental, on the base's guides)
     - 0 (DRC and LVS pass)
     - 508,254 um2 (22.5% of the free area), 6.97 mm2 die
   * - `pbc_eco <pbc_eco.rst>`_, the same RTL through the whole flow without the ECO, 979c6ca
     - sign-off
     - 0.374 (sign-off)
     - 0
     - 0.087 (sign-off)
     - 32
     - 0 (DRC and LVS pass)
     - 520,300 um2, 6.97 mm2 die
   * - `release_1_1 <release_1_1.rst>`_, clean checkout of d98b765, ``make -k signoff SIGNOFF_FLAGS=--release``
     - sign-off
     - 0.211 (sign-off)
     - 0
     - 0.087 (sign-off)
     - 263 (incremental, on the base's guides)
     - 0 (DRC and LVS pass)
     - 508,254 um2 (22.5% of the free area), 6.97 mm2 die
   * - `pbc_eco_configuration <pbc_eco_configuration.rst>`_, the ECO in a configuration of its own, 0c0c291, whole sign-off runs of ``pbc`` and ``pbc_eco`` with ``--record``
     - sign-off
     - 0.212 (``pbc``), 0.211 (``pbc_eco``)
     - 0
     - 0.084 (``pbc``), 0.087 (``pbc_eco``)
     - 13 (``pbc``), 263 (``pbc_eco``, incremental); from scratch 7 and 2
     - 0 (DRC and LVS pass)
     - 501,326 um2 (``pbc``), 508,254 um2 (``pbc_eco``), 6.97 mm2 die
   * - `release_1_1_1 <release_1_1_1.rst>`_, clean checkout of 3615684, ``make -k signoff SIGNOFF_FLAGS=--release``
     - sign-off
     - 0.212 (``pbc``), 0.211 (``pbc_eco``)
     - 0
     - 0.084 (``pbc``), 0.087 (``pbc_eco``)
     - 13 (``pbc``), 263 (``pbc_eco``, incremental); from scratch 7 and 2
     - 0 (DRC and LVS pass)
     - 501,326 um2 (``pbc``), 508,254 um2 (``pbc_eco``), 6.97 mm2 die
   * - `clock_baseline <clock_baseline.rst>`_, the top from 54f8679 with the stock trees, flat
     - final, flat timing
     - 0.253
     - 0
     - 0.081
     - 32 (12 with a clock net)
     - 0
     - skew 0.311 / 0.128 ns, latest clock 6.157 ns at ss
   * - `clock_distribution <clock_distribution.rst>`_, attempt 4, planned trees (c518140), flat
     - final, flat timing
     - 0.024
     - 0
     - 0.108
     - 10 (5 with a clock net); slice 13
     - 0
     - skew 0.574 / 0.196 ns, latest clock 4.031 ns at ss, trees 42.10 mW
   * - `clock_distribution <clock_distribution.rst>`_, attempt 6, release layout (f41e35b), flat
     - final, flat timing
     - 0.123
     - 0
     - 0.108
     - 12 (none with a clock net); slice 13
     - 0
     - skew 0.601 / 0.202 ns, latest clock 4.305 ns at ss, trees 44.48 mW
   * - `release_1_2 <release_1_2.rst>`_, clean checkout of d5af112, ``make -k signoff SIGNOFF_FLAGS=--release``
     - sign-off
     - 0.190 (``pbc``), 0.375 (``pbc_slice``); flat 0.123
     - 0
     - 0.095 (``pbc``), 0.105 (``pbc_slice``); flat 0.108
     - 12 (none with a clock net); slice 13
     - 0 (DRC and LVS pass)
     - 503,888 um2 (``pbc``), 199,066 um2 (``pbc_slice``), 6.97 mm2 die
   * - `spare_cells <spare_cells.rst>`_, working tree after c897515: spare clusters at both levels, slice pin buffers, leaf reach
     - sign-off
     - 0.315 (``pbc``), 0.273 (``pbc_slice``); flat 0.272 on sign-off's extraction
     - 0
     - 0.118 (``pbc``), 0.111 (``pbc_slice``); flat 0.111
     - 12 (3 with a clock net); slice 5 (2 with a clock net)
     - 0 (DRC and LVS pass)
     - 538,682 um2 (``pbc``), 198,154 um2 (``pbc_slice``), 6.97 mm2 die; skew 0.564 / 0.190 ns, latest clock 4.123 ns at ss, trees 45.03 mW
   * - `spare_cells <spare_cells.rst>`_, working tree of 9564888: the top's final stage routes its layout once more
     - sign-off
     - 0.395 (``pbc``), 0.273 (``pbc_slice``); flat 0.272 on sign-off's extraction
     - 0
     - 0.125 (``pbc``), 0.111 (``pbc_slice``); flat 0.111
     - 12 (3 with a clock net); slice 5 (2 with a clock net)
     - 0 (DRC and LVS pass)
     - 538,681 um2 (``pbc``), 198,154 um2 (``pbc_slice``), 6.97 mm2 die; skew 0.580 / 0.187 ns, latest clock 4.147 ns at ss, trees 45.06 mW
   * - `release_1_3 <release_1_3.rst>`_, clean checkout of 9564888, ``make -k -j2 signoff SIGNOFF_FLAGS=--release``
     - sign-off
     - 0.395 (``pbc``), 0.273 (``pbc_slice``); flat 0.272
     - 0
     - 0.125 (``pbc``), 0.111 (``pbc_slice``); flat 0.111
     - 12 (3 with a clock net); slice 5 (2 with a clock net)
     - 0 (DRC and LVS pass)
     - 538,682 um2 (``pbc``), 198,154 um2 (``pbc_slice``), 6.97 mm2 die
   * - `release_1_3_1 <release_1_3_1.rst>`_, clean checkout of 4004541, ``make -k -j2 signoff SIGNOFF_FLAGS=--release``
     - sign-off, ECO
     - 0.396 (``pbc_metal_eco``), 0.395 (``pbc``), 0.273 (``pbc_slice``); flat 0.272
     - 0
     - 0.125 (``pbc_metal_eco``, ``pbc``), 0.111 (``pbc_slice``); flat 0.111
     - as release 1.3
     - 0 (DRC and LVS pass)
     - as release 1.3; the ECO adds no cell
   * - `power_baseline <power_baseline.rst>`_, clean checkout of 4004541 (release 1.3.1), ``make -k -j3 signoff SIGNOFF_FLAGS=--release``, then ``make power-report``, ``make power-split`` and ``make current-density``
     - power and current density
     - as release 1.3.1
     - 0
     - as release 1.3.1
     - as release 1.3
     - block 297.20 mW, less the SRAMs 170.74 mW, trees 45.06 mW; current density top 2.880 (22 via4), slice 0.947
     - as release 1.3.1
   * - `extraction_agreement <extraction_agreement.rst>`_, release 1.3.1's slice and a slice built with the open extractor and power recovery (main RTL of c99360e), ``signoff run --only timing,power``
     - route repair, sign-off timing
     - 0.230 (``pbc_slice``)
     - 0
     - 0.127 (``pbc_slice``)
     - not judged
     - not run
     - slice cells 1.2% smaller by recovery
   * - `clock_distribution <clock_distribution.rst>`_, release 1.4 attempts 1 to 5, flat and ``make clock-power``, ``make current-density``
     - clock trees, power and current density
     - flat 0.232 (attempt 5)
     - 0
     - flat 0.128 (attempt 5)
     - 8 (3 with a clock net); slice 11 (5)
     - trees 40.42 mW; five trunk nets over their current limit
     - as release 1.4
   * - `release_1_4 <release_1_4.rst>`_, clean checkout of aec2f09, ``make -k -j3 signoff SIGNOFF_FLAGS=--release``
     - sign-off
     - 0.203 (``pbc``), 0.378 (``pbc_slice``); flat 0.232
     - 0
     - 0.131 (``pbc``), 0.110 (``pbc_slice``); flat 0.128
     - 8 (3 with a clock net); slice 11 (5 with a clock net)
     - 0 (DRC and LVS pass)
     - 539,580 um2 (``pbc``), 200,270 um2 (``pbc_slice``), 6.97 mm2 die; block 225.5 mW
   * - `reset_checks <reset_checks.rst>`_, outputs judged from the first edge of every reset after the run's first, on the RTL of 2d91c65
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 35 of 35 runs and ``resets`` at seeds 2 to 5 pass; the packer variant fails ``resets`` at seeds 1 to 5 and ``abandoned_reset`` (before: passes all)
   * - `map_pages <map_pages.rst>`_, nine map-page runs on the RTL of main, 2d91c65
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 7 of the 9 new runs fail at 8 units, the two with tiles of the last subframe left pass; the design file's 12 runs pass, the 23 extra runs fail on the corrected model
   * - `map_pages <map_pages.rst>`_, the same runs on the mended RTL, fd0d7eb and 8fc0652 (fix)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 44 of 44 runs of the top's testbench pass at 8 and at 2 units, both forward runs pass; builds end 1,076 cycles after the last ambient tile, pix_ready 0 in e+1 to e+4; ``make bench-top`` passes, coverage 98.9% lines, 98.9% branches, mutants 29 of 30, 20 of 20
   * - `clock_distribution <clock_distribution.rst>`_, release 1.5 layout 1 (8fc0652): word 0 behind its own gates, make signoff in the working tree
     - sign-off
     - 0.336 (``pbc``); flat 0.331
     - 0
     - 0.115 (``pbc``); flat 0.110
     - 67 (21 with a clock net)
     - 0 (DRC and LVS pass)
     - 540,170 um2 (``pbc``); block 227.2 mW, trees 41.05 mW over the bound of 40.8
   * - `clock_distribution <clock_distribution.rst>`_, release 1.5 layout 2 (c90598f): word 0 behind the entry gate, to the final stage and a power run
     - final
     - 0.288 (flow)
     - 
     - 0.106 (flow)
     - 40 (13 with a clock net)
     - 0 (route)
     - trees 40.82 mW over the bound of 40.8
   * - `clock_distribution <clock_distribution.rst>`_, release 1.5 layout 3 (74d0ded): gates' balance cells behind the gates, make signoff in the working tree
     - sign-off
     - 0.355 (``pbc``), 0.378 (``pbc_slice``); flat 0.346
     - 0
     - 0.099 (``pbc``), 0.110 (``pbc_slice``); flat 0.107
     - 65 (33 with a clock net); slice 11 (5 with a clock net)
     - 0 (DRC and LVS pass)
     - 555,912 um2 (``pbc``), 200,271 um2 (``pbc_slice``); block 226.9 mW, trees 40.35 mW
   * - `release_1_5 <release_1_5.rst>`_, clean checkout of f6ab5f6, ``make -k -j3 signoff SIGNOFF_FLAGS=--release``
     - sign-off
     - 0.355 (``pbc``), 0.378 (``pbc_slice``); flat 0.346
     - 0
     - 0.099 (``pbc``), 0.110 (``pbc_slice``); flat 0.107
     - 65 (33 with a clock net); slice 11 (5 with a clock net)
     - 0 (DRC and LVS pass)
     - 555,910 um2 (``pbc``), 200,270 um2 (``pbc_slice``), 6.97 mm2 die; block 226.9 mW
