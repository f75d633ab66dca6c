Release 1.1.1
=============

Release 1.1.1 is commit 3615684. It carries the same layouts as release 1.1 (commit d98b765), in the form that the requirements set for an ECO (section Sign-off): ``rtl/``, ``tb/`` and ``model/`` hold the frozen design of commit b6ff805, the builder's fix for abandoned map builds stands in ``eco/builder_abandon.patch``, and three sign-off configurations judge the partition (``pbc_slice``), the frozen top on its own layout (``pbc``) and the ECO (``pbc_eco``), whose layout is the one that is handed off (run record *Top ECO in a configuration of its own*).

We cloned 3615684 into an empty folder and ran ``make -k signoff SIGNOFF_FLAGS=--release`` there, with ``build/`` an empty folder of the clone and the default of four threads. Make built the partition from its RTL to GDS, the frozen top from ``rtl/`` to GDS with its netlist and final DEF checked against b6ff805's, applied the patch to a copy of the sources, synthesized the ECO's netlist from it and ran the ECO's stages to GDS. It then ran the whole sign-off of the three configurations with the release bars, each into its own folder under ``build/signoff``, the ECO report, the overflow count, the runs of the fix on the netlists, the hand-off build, the scan shift and MBIST simulations, flat timing, the four-state reset simulation, equivalence and the floorplan and flow checks. The run took 57 min 7 s (3,427 s) and ended with exit status 2, from the two top configurations' ``goals`` check alone.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in this run
     - Against
   * - frozen top: synthesized netlist ``build/synth/pbc.v``
     - ``5e9f8e5d0bbbfa54...``
     - equal to b6ff805's and to release 1.1's base netlist (checked by make)
   * - frozen top: final DEF ``build/pbc/final.def``
     - ``e27e8cdb71ae7215...``
     - equal to b6ff805's and to release 1.1's base (checked by make)
   * - frozen top: final netlist ``build/pbc/final.v``
     - ``3e700ebef759f018...``
     - equal to release 1.1's base
   * - frozen top: GDS ``build/pbc/final.gds``
     - ``4e48004c891ecb86...``
     - release 1.1 built no GDS of its base; equal to the one built in the working tree for the record run
   * - ECO: final DEF ``build/pbc_eco/final.def``
     - ``e1158d3a3e4c7897...``
     - equal to release 1.1's
   * - ECO: final netlist ``build/pbc_eco/final.v``
     - ``049f1c25be266486...``
     - equal to release 1.1's
   * - ECO: GDS ``build/pbc_eco/final.gds``
     - ``09daafc5919f078a...``
     - equal to release 1.1's
   * - partition: final DEF and GDS
     - ``bd5f38bed4e4d223...``, ``75aab8d78284f552...``
     - equal to release 1.1's

No step changed a layout, so the release keeps the number 1.1.1.

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: ...]
    SIGNOFF FAIL pbc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
    PASS  frozen       4 of 4 items passed, 276 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: the ECO keeps ...]
    SIGNOFF FAIL pbc_eco (not signed off): 30 passed; failed: goals; not applicable: lock, rebuilt, faults

The clone has no locked copies beside it, so ``lock`` had nothing to judge there; in the working tree it passes in all three configurations (run record *Top ECO in a configuration of its own*). With the release bars an item that ``signoff/pending`` lists counts as failed, so the die-area goal fails both top configurations, as it did at releases 1.0 and 1.1. Release 1.1.1 is therefore not signed off. Every other check passes, ``record`` (the figures against ``runs/signoff.csv``) in all three, and in ``pbc_eco`` the ``frozen`` check (ports, pin shapes, pin order and outline against the frozen top's final layout) and the ECO's own goals: 337 cells added (at most 400), 19 removed (40), 53 resized (80), 24 moved (50), 980 nets routed again (1,200), setup +0.211 ns (at least +0.162) and hold +0.087 ns (at least +0.054).

The top's utilization and its global route overflow stay pending as well, for ``pbc`` and for ``pbc_eco``. They belong to the project's own checks, which report them: utilization 20.7% in the frozen top's placement and 22.5% in the ECO's final layout, against 55%; overflow 13 gcell edges in the frozen top's global route and 263 in the ECO's incremental route, on the guides that the frozen top's routed edits left. Global routes from scratch of the two final databases, which only count, leave 7 and 2 edges.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``pbc`` (frozen top)
     - ``pbc_eco`` (ECO)
   * - setup / hold slack, every mode and corner (ns)
     - +0.468 / +0.111
     - +0.212 / +0.084
     - +0.211 / +0.087
   * - synthesized cells / registers
     - 15,151 / 2,429
     - 31,574 / 7,535
     - 31,732 / 7,759
   * - cell area
     - 191,243 um2
     - 501,326 um2
     - 508,254 um2
   * - die
     - 880 x 320.96 um
     - 4,241.2 x 1,642.88 um, 6.97 mm2
     - 4,241.2 x 1,642.88 um, 6.97 mm2
   * - power at the workload (clock tree)
     - 23.6 mW (5.5 mW)
     - 293.5 mW (19.2 mW)
     - 293.6 mW (19.2 mW)
   * - static IR drop
     - 0.011%
     - 1.064%
     - 1.064%
   * - coverage, lines / branches, by the design's own bench
     - 100% / 100%
     - 98.5% / 97.6%
     - 98.5% / 97.6%
   * - mutants caught, all / control
     - 93.3% / 75%
     - 100% / 95%
     - 100% / 95%
   * - DRC and LVS
     - pass
     - pass
     - pass

The SRAMs' timing and power rest on their typical-only Liberty, so every figure that includes them is an estimate. At a release only the design file's own runs count in coverage and mutants, so the partition's own testbench and the top's extra runs are left out of these figures.

The project's own checks, in the same run, all on the ECO unless named:

- The ECO report: 337 cells added, 19 removed, 53 resized and 24 moved, 970 nets routed again (331 new), 51,874 wires unchanged. Flat timing in ``func`` gives the frozen top +0.205 / +0.340 ns at ss and +2.904 / +0.080 ns at ff, and the ECO +0.235 / +0.341 ns and +2.915 / +0.081 ns, with 0.403 and 0.407 ns of clock skew across the levels at ss.
- The 17 runs on abandoned and stretched builds pass on the ECO's final netlists, each in 1 to 3 s, and ``abandon_results`` fails on the frozen top's final netlist with 10 errors, as it must (``make eco-netlist-runs eco-netlist-runs-base``).
- Flat timing of both levels with their extracted wires: FLAT TIMING PASS in every mode, setup +0.235 ns at ss and hold +0.081 ns at ff.
- The scan shift simulation passes through all 24 chains (top chains of 941 to 990 flops), and the copy with chain 19 broken on purpose fails on that chain alone.
- The MBIST simulation passes on all 12 macros on the patched RTL and on the final netlists, each stuck-cell run sets exactly its macro's bit of ``BIST_RESULT``, and the run with a wrong expectation fails (14 and 13 runs passed).
- The four-state reset simulation on the patched RTL passes (3 runs).
- ``make handoff`` built every hand-off view from the ECO's layout, and its completeness check passed.
- Equivalence: the slice's final netlist with its RTL, and the ECO's final netlist with the patched RTL, with ``scan_en`` and ``test_mode`` at 0 (exit 0 each).
- ``make floorplan-check`` and ``make flow-check`` pass for the slice, the frozen top and the ECO, with the top's utilization and overflow pending under ``pbc`` and ``pbc_eco``.

CI (``.ci/run`` on a clean clone of 43ef099, this record's commit before this line, with an empty HOME) passed in 21 min 56 s alone on the machine.

What failed or was not run
--------------------------

- The ``goals`` check of ``pbc`` and ``pbc_eco``, on the die-area goal (run records *Top level: attempts at a 5.4 mm2 outline* and *Top level: tries of the structure for the 5.4 mm2 outline*).
- ``lock``, which had no locked copies beside the clone.
- The 17 runs of the fix and the forward bench run in sign-off on the RTL only; on the netlists the 17 run in the project's own simulation, which starts from an unknown state with the kit's functional models and no delays. The forward bench has not run on a netlist.
- Releases 1.0 and 1.1 were not rebuilt here; each is built from its own commit.
- No ATPG patterns exist, and the scan simulation runs without delays.
