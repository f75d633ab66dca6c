Release 1.3
===========

Release 1.3 is commit 9564888. It adds spare-cell clusters to both levels' layouts (specification, Spare cells), drives each slice's clock pin from a ``clkbuf_8`` of the top's tree as the slice's constraints assume, keeps every slice register within 150 um of its leaf, routes the top's finished layout once more so that it is a fixpoint of the router, and has flat timing read sign-off's own extraction. ``rtl/``, ``tb/`` and ``model/`` are as at release 1.2. The runs that decided these changes are in the run record *Spare cells at both levels*.

We cloned 9564888 into an empty folder and ran ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` there, two jobs at the default of four threads each, with ``build/`` an empty folder of the clone. The run took 33 min 26 s (2,006 s) and ended with exit status 2.

Make skipped flat timing and the clock power split in that run. Both depend on the top's sign-off target, which exits 1 under the release bars on the listed die-area goal, so ``make -k`` did not build them. We ran them afterwards in the same clone on the run's layouts and sign-off folders (``make -o slice-signoff -o top-signoff FLAT_NEEDS= flat-timing clock-power``), and both passed with their listed misses. Commit af166bf splits each sign-off target into a run that keeps its exit status and a verdict that fails on it, so that release 1.3.1's run builds both.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in this run
   * - top: synthesized netlist ``build/synth/pbc.v``
     - ``bea9d42f4dd41f93...``
   * - top: final DEF ``build/pbc/final.def``
     - ``cc663d57a415526e...``
   * - top: final netlist ``build/pbc/final.v``
     - ``85e0e0b703de38ab...``
   * - top: GDS ``build/pbc/final.gds``
     - ``23080bac19ff0cb6...``
   * - partition: synthesized netlist ``build/synth/pbc_slice.v``
     - ``a07910b97efac14c...``
   * - partition: final DEF ``build/pbc_slice/final.def``
     - ``663bed548817ffe9...``
   * - partition: final netlist ``build/pbc_slice/final.v``
     - ``14e43542308825fd...``
   * - partition: GDS ``build/pbc_slice/final.gds``
     - ``848965248dfb5be5...``

Each equals the working tree's build of the same commit, at four threads a job.

``make compare-release REFERENCE_BUILD=...`` in the clone, against the build of release 1.2's release run: 1,551 pins of the hand-off abstract, 0 differ; 16 macros and partitions, 0 differ; the outline is the same; 92,821 supply shapes of the power grid, the same; 1,551 pin places, 0 differ; 791 pins of the partition's abstract, 0 differ (LAYOUT COMPARISON PASS).

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: ...]
    SIGNOFF FAIL pbc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The clone has no locked copies beside it, so ``lock`` had nothing to judge there; in the working tree at 9564888, ``signoff lock`` gives LOCK PASS. Under the release bars an item that the pending list names counts as failed, so the die-area goal fails the top as at every earlier release, and release 1.3 is not signed off. Every other check passes at both levels, ``clocks``, DRC, LVS, IR drop and ``record`` included. The project's own checks all passed: the hand-off build, the scan shift simulation of all 24 chains with the broken copy failing on chain 19 alone, MBIST on all 12 macros on RTL and netlists, the four-state reset simulation, equivalence of both levels, the 17 netlist runs of the builder's fix, the floorplan and flow checks, the spare-cell checks of both levels (and the slice's copy without its cluster c007 failing coverage at 220.1 um), the clock tree report, and, afterwards, flat timing and the clock power split.

Before the release run, ``signoff run ... --only clocks``, each into its own folder, passed on both routed layouts (``pbc_slice`` 15 of 15 items; ``pbc`` 15 of 15 on the layout before its final stage's second route, and again on the released layout).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``pbc``
     - release 1.2 (partition, top)
   * - setup / hold slack, every mode and corner (ns)
     - +0.273 / +0.111
     - +0.395 / +0.125
     - +0.375 / +0.105, +0.190 / +0.095
   * - synthesized cells
     - 15,151
     - 31,333
     - 15,151, 31,417
   * - spare clusters / spares (count floor)
     - 20 / 340 (152)
     - 237 / 4,029 (629)
     - none
   * - farthest register from a complete cluster (limit 150 um)
     - 133.4 um
     - 146.0 um
     - none
   * - cell area
     - 198,154 um2
     - 538,682 um2
     - 199,066 um2, 503,888 um2
   * - power at the workload
     - 25.15 mW
     - 297.19 mW
     - 25.02 mW, 297.49 mW
   * - static IR drop, VDD / VSS
     - 0.011% / 0.015%
     - 1.122% / 1.106%
     - 0.011% / 0.012%, 1.116% / 1.101%
   * - coverage, lines / branches
     - 100% / 100%
     - 98.5% / 97.6%
     - the same
   * - mutants caught, all / control
     - 93.3% / 75%
     - 100% / 95%
     - the same
   * - global route before detailed routing (edges, with a clock net)
     - 5, 2
     - 12, 3
     - 13, 3; 12, 0

The SRAMs' timing and power rest on their typical-only Liberty, so every figure that includes them is an estimate.

Targets of this release
-----------------------

Flat figures are ``make flat-timing`` with the assumed driver at ``clk``. Release 1.3 reads sign-off's own extraction of both levels there; release 1.2's figures were on the flow's final extraction, which gives more wire capacitance (about 2% at the top and 10% in the slice, summed over the nets) and no via resistance. Both are given where they differ (``FLAT_PARASITICS=flow``).

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.3
     - Release 1.2
     - Met
   * - setup, every mode, each level in sign-off and flat (ns)
     - +0.10
     - top +0.395, slice +0.273, flat +0.272
     - +0.190, +0.375, flat +0.123
     - yes; the clock plan's floor of +0.20 ns is met too
   * - hold, every mode, each level in sign-off and flat (ns)
     - +0.05
     - top +0.125, slice +0.111, flat +0.111 at ff
     - +0.095, +0.105, flat +0.108
     - yes
   * - latest clock arrival, flat, ss (ns)
     - 4.4 (plan 4.0)
     - 4.147 (4.050 on the flow's extraction)
     - 4.305
     - yes; the plan's 4.0 stays listed
   * - skew, flat, ss / ff (ns)
     - 0.65 / 0.22 (plan 0.41 / 0.15)
     - 0.580 / 0.187 (0.538 / 0.190 on the flow's extraction)
     - 0.601 / 0.202
     - yes; the plan's targets stay listed
   * - clock trees' power (mW)
     - 45.5 (plan 33)
     - 45.06: top 17.83, each slice 6.81
     - 44.48
     - yes; the plan's 33 stays listed
   * - overflowing edges before detailed routing, top / slice
     - 12 / 13, none with a clock net
     - 12 (3 with a clock net) / 5 (2 with a clock net)
     - 12 (none) / 13 (3)
     - counts met, clock nets not; listed

The slice's worst internal path, from ``u_input.pair_count[19]`` to ``u_adder_tree.raw_count[4]``, keeps +0.273 ns in the slice's sign-off and +0.272 ns flat in ``u_slice3``, against +0.375 and +0.123 ns on release 1.2's worst path. On the flow's extraction the flat run still gives +0.064 ns in ``u_slice3`` (``u_adder_tree.held_mode[0]`` to ``g_unit[0].u_norm.a_gain[9]``), the same as the slice's own flow figure; that extraction is the one of the hand-off's SPEF. The slice's pin now sees 0.217 ns of slew at ss and 0.103 ns at ff, against 0.609 and 0.287 ns at release 1.2, and the slice's constraints assume 0.20 ns at ss from their ``clkbuf_8``.

What failed or went unchecked
-----------------------------

- The die-area goal, the top's utilization, the clock plan's insertion, skew and power, and the clock nets on overflowing edges stay listed in ``tb/pending``.
- Flat timing and the clock power split did not run in the release run itself (above).
- The first release run of this release, of commit d459599, was stopped when the ECO showed that the router moves about a hundred nets of the top's final layout on any call; 9564888 adds the final stage's second route.
