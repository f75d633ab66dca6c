Release 1.1
===========

Release 1.1 is commit d98b765. It carries the fix for abandoned map builds: ``HISTOGRAM`` and ``HOT_BIN`` take a build's results from a staging register only in the cycle that the build ends (specification, Map build timing; run record *Abandoned map builds*). The top's layout is an ECO on the routed top of commit b6ff805, and the partition's layout is that of b6ff805 (run record *Top ECO: the builder's staging register*).

We cloned d98b765 into an empty folder, linked ``build/`` to an empty cache folder, and ran ``make -k -j2 signoff SIGNOFF_FLAGS=--release THREADS=4``. Make rebuilt the partition from its RTL to GDS, synthesized the base netlist from the RTL with ``eco/builder_abandon.patch`` taken back out, rebuilt the base layout from it, ran the ECO, and then ran the whole sign-off of each level with the release bars, the ECO report, flat timing, the scan shift and MBIST simulations, the four-state reset simulation and the hand-off build. The run took 33 min 23 s (12:32 to 13:06, make's own clock). We then ran ``make flow-check floorplan-check equiv-top`` in the same checkout.

The rebuilt base equals the closure layout: its synthesized netlist and its final DEF have the SHA-256 of those of b6ff805 (``5e9f8e5d...`` and ``e27e8cdb...``), which the flow checks. The ECO's final DEF, netlist and GDS have the same SHA-256 as those built in the working tree for the record run (``e1158d3a...``, ``049f1c25...``, ``09daafc5...``).

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    PASS  frozen       4 of 4 items passed, 351 s
    PASS  record       17 of 17 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: ...]
    SIGNOFF FAIL pbc (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

With the release bars an item that ``signoff/pending`` lists counts as failed, so the die-area goal fails the top, as it did at release 1.0. Release 1.1 is therefore not signed off. Every other check of the top passes, ``frozen`` (the ECO's ports, pin shapes, pin order and outline against the base) and ``record`` (the figures against ``runs/signoff.csv``) included. The top's utilization and its global route overflow stay pending as well. They belong to the project's own checks, and this release does not change them: the floorplan check reports 22.5% against 55%, and the flow check 263 gcell edges over the adjusted capacity in the ECO's incremental global route, on the guides that the base's routed edits left (13 edges in the base's own route).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``pbc``
   * - setup / hold slack, every mode and corner (ns)
     - +0.468 / +0.111
     - +0.211 / +0.087
   * - synthesized cells
     - 15,151
     - 31,732
   * - cell area
     - 191,243 um2
     - 508,254 um2
   * - die
     - 880 x 320.96 um
     - 4,241.2 x 1,642.88 um, 6.97 mm2
   * - power at the workload
     - 23.6 mW
     - 293.6 mW
   * - static IR drop (VDD / VSS)
     - 0.011%
     - 1.064% (19.2 mV) / 1.048% (18.9 mV)
   * - coverage, lines / branches, by the design's own bench
     - 100% / 100%
     - 98.5% / 97.6%
   * - mutants caught, all / control
     - 93.3% / 75%
     - 100% / 95%
   * - DRC and LVS
     - pass
     - pass

The SRAMs' timing and power rest on their typical-only Liberty, so every figure that includes them is an estimate. At a release only the design file's own runs count in coverage and mutants, so the partition's own testbench and the top's extra runs are left out of these figures.

The project's own checks, in the same checkout:

- The ECO report: 337 cells added, 19 removed, 53 resized and 24 moved, 970 nets routed again (331 new), 51,874 wires unchanged. Flat timing in func mode gives the base +0.205 / +0.340 ns at ss and +2.904 / +0.080 ns at ff, and the ECO +0.235 / +0.341 ns and +2.915 / +0.081 ns, with 0.403 and 0.407 ns of clock skew across the levels at ss.
- Flat timing of both levels with their extracted wires: FLAT TIMING PASS in every mode, setup +0.235 ns at ss and hold +0.081 ns at ff, clock skew across the levels 0.407 ns at ss and 0.149 ns at ff.
- The scan shift simulation of the final netlists passes through all 24 chains (top chains of 941 to 990 flops), and the copy with chain 19 broken on purpose fails on that chain alone.
- The MBIST simulation passes on all 12 macros on the RTL and on the final netlists in 10,248 cycles, each stuck-cell run sets exactly its macro's bit of ``BIST_RESULT``, and the run with a wrong expectation fails (14 and 13 runs passed).
- The four-state reset simulation passes (3 runs).
- ``make handoff`` built every hand-off view, and its completeness check passed.
- ``make floorplan-check`` passes with the top's utilization pending, and ``make flow-check`` passes with the top's overflow pending (setup +0.252 ns and hold +0.080 ns at the final stage).
- ``make equiv-top``: the ECO's final netlist is equivalent to the RTL with ``scan_en`` and ``test_mode`` at 0 (exit 0).

CI (``.ci/run`` on a clean clone of d98b765 with an empty HOME) passed in 22 min 7 s while the release run shared the machine.

What failed or was not run
--------------------------

- The top's ``goals`` check, on the die-area goal (run records *Top level: attempts at a 5.4 mm2 outline* and *Top level: tries of the structure for the 5.4 mm2 outline*).
- The extra runs of the top's testbench (abandoned and stretched builds, the accumulator command forward) ran on the RTL only. Sign-off's netlist simulation takes the design file's twelve runs.
- Release 1.0 was not rebuilt here; it is built from its own commit, b4b7cd8.
- No ATPG patterns exist, and the scan simulation runs without delays.
