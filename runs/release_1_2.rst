Release 1.2
===========

Release 1.2 is commit d5af112. It lays out the top anew from ``rtl/``, which now holds the builder's staging register (specification, Map build timing; RTL freeze), and gives both levels the clock trees that the specification plans from the floorplan (specification, Clock distribution), in place of the tree builder's stock trees. The outline, pins, pin order, macro places, power grid and the partition's abstract are those of release 1.1.1. The ECO's configuration, patch and flow of release 1.1.1 stand in commit 3615684 only.

We cloned d5af112 into an empty folder and ran ``make -k signoff SIGNOFF_FLAGS=--release`` there, with ``build/`` an empty folder of the clone and the default of four threads. Make built the partition from its RTL to GDS and its views, the top from its RTL to GDS, and then ran the whole sign-off of both configurations with the release bars, each into its own folder under ``build/signoff``, the runs of the fix on the final netlists, the hand-off build, the clock tree report and the trees' power, the scan shift and MBIST simulations, flat timing with the clock plan's targets, the four-state reset simulation, equivalence and the floorplan and flow checks. The run took 40 min 15 s (2,415 s) and ended with exit status 2, from the top's ``goals`` check alone.

An earlier release run, of commit a1843ef, failed the top's ``clocks`` check: at tt the clock-pin slew of 345 registers exceeded sign-off's 0.15 ns (up to 0.19 ns), on ``clkbuf_8`` leaves that drove up to 24 flops. Commit f41e35b makes every leaf of more than twelve sinks a ``clkbuf_16``, and the check then passes (run record *Clock distribution: planned trees at both levels*, attempt 6). A run of deb207c was stopped before it ended. d5af112 adds to deb207c only the top's layout picture and moves the slice's equivalence keys from the Makefile into the tools' make include; the jobs and layouts are the same.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in this run
   * - top: synthesized netlist ``build/synth/pbc.v``
     - ``e246b684bdd8bb80...``
   * - top: final DEF ``build/pbc/final.def``
     - ``19a81ab1c1b9c065...``
   * - top: final netlist ``build/pbc/final.v``
     - ``8dc6856f06c96666...``
   * - top: GDS ``build/pbc/final.gds``
     - ``cd568ffb2927e3a2...``
   * - partition: final DEF ``build/pbc_slice/final.def``
     - ``5a70bcba38a79e0f...``
   * - partition: final netlist ``build/pbc_slice/final.v``
     - ``df1cd09f744dd7cd...``
   * - partition: GDS ``build/pbc_slice/final.gds``
     - ``7ea592efaf695772...``

The top's final DEF, netlist and GDS and the partition's final DEF and GDS equal those of the build of f41e35b in the working tree from which the figures of attempt 6 were taken, so the flow repeats exactly at four threads. The partition's layout differs from release 1.1.1's, since its tree is new.

``make compare-release REFERENCE_BUILD=...``, run in the clone after the release run against a build of 3615684, compares the hand-off abstract's pins, the outline and the places of the SRAMs and slices with release 1.1.1's: 1,551 pins, 0 differ; 16 macros and partitions, 0 differ; the outline is the same (LAYOUT COMPARISON PASS).

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: ...]
    SIGNOFF FAIL pbc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The clone has no locked copies beside it, so ``lock`` had nothing to judge there. In the working tree at d5af112, ``signoff lock`` gives LOCK PASS: none of the 39 locked files is missing or changed, and no pending row lies outside the locked list. With the release bars an item that the pending list names counts as failed, so the die-area goal fails the top, as it did at releases 1.0, 1.1 and 1.1.1, and release 1.2 is not signed off. Every other check passes at both levels, ``clocks`` and ``record`` (the figures against ``runs/signoff.csv``) included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``pbc``
     - release 1.1.1 (partition, ECO)
   * - setup / hold slack, every mode and corner (ns)
     - +0.375 / +0.105
     - +0.190 / +0.095
     - +0.468 / +0.111, +0.211 / +0.087
   * - synthesized cells / registers
     - 15,151 / 2,429
     - 31,417 / 7,759
     - 15,151 / 2,429, 31,732 / 7,759
   * - cell area
     - 199,066 um2
     - 503,888 um2
     - 191,243 um2, 508,254 um2
   * - die
     - 880 x 320.96 um
     - 4,241.2 x 1,642.88 um, 6.97 mm2
     - the same
   * - power at the workload
     - 25.02 mW
     - 297.49 mW
     - 23.6 mW, 293.6 mW
   * - static IR drop, VDD / VSS
     - 0.011% / 0.012%
     - 1.116% / 1.101%
     - 0.011%, 1.064% / 1.048%
   * - coverage, lines / branches, by the design's own bench
     - 100% / 100%
     - 98.5% / 97.6%
     - the same
   * - mutants caught, all / control
     - 93.3% / 75%
     - 100% / 95%
     - the same
   * - DRC and LVS
     - pass
     - pass
     - pass

The SRAMs' timing and power rest on their typical-only Liberty, so every figure that includes them is an estimate. At a release only the design file's own runs count in coverage and mutants.

Targets of the clock plan
-------------------------

Each figure is from this run, beside the baseline (the stock trees on the same RTL and placement, commit 54f8679; run record *Clock trees of both levels before the planned trees*) and release 1.1.1. Flat figures are ``make flat-timing`` with the assumed driver at ``clk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.2
     - Baseline
     - Release 1.1.1
     - Met
   * - latest clock arrival, flat, ss (ns)
     - 4.0
     - 4.305
     - 6.157
     - 6.554
     - no, listed
   * - latest clock arrival, flat, ff (ns)
     - 
     - 1.501
     - 2.248
     - 2.374
     - 
   * - mean at the top's registers, ss / ff (ns)
     - 
     - 3.930 / 1.405
     - 6.043 / 2.201
     - 6.392 / 2.306
     - 
   * - skew over every register and SRAM clock pin, flat, ss / ff (ns)
     - 0.41 / 0.15
     - 0.601 / 0.202
     - 0.311 / 0.128
     - 0.407 / 0.149
     - no, listed
   * - clock trees' power at the workload (mW)
     - 33
     - 44.48 (top 18.07, each slice 6.60)
     - 40.78 (18.60, 5.55)
     - 41.2 (19.2, 5.5)
     - no, listed
   * - setup / hold slack, flat, every mode (ns)
     - +0.20 / +0.05
     - +0.123 / +0.108
     - +0.253 / +0.081
     - +0.235 / +0.081
     - setup no, listed; hold yes
   * - setup / hold slack, top's sign-off (ns)
     - +0.20 / +0.05
     - +0.190 / +0.095
     - 
     - +0.211 / +0.087
     - setup no, listed; hold yes
   * - setup / hold slack, partition's sign-off (ns)
     - +0.20 / +0.05
     - +0.375 / +0.105
     - +0.468 / +0.111
     - +0.468 / +0.111
     - yes
   * - top's global route: gcell edges over capacity / with a clock net
     - at most the baseline's, none with a clock net
     - 12 / 0
     - 32 / 12
     - 13 (frozen layout)
     - yes; zero, the aim, is not reached, listed
   * - partition's global route: gcell edges over capacity
     - 
     - 13
     - 0
     - 0
     - listed
   * - outline, pins, pin order, macro places, grid, abstract
     - as release 1.1.1
     - as release 1.1.1
     - as release 1.1.1
     - 
     - yes

The trees' power split, from ``make clock-power`` on the sign-off power runs of this release: top 18.07 mW (buffers 7.33, clock gates 0.13, wires 6.39, register and SRAM clock pins 4.21), each slice 6.60 mW (2.86, 0.39, 1.80, 1.55). The attempts, the causes of each miss and what limits it stand in the run record *Clock distribution: planned trees at both levels* and in the pending list.

The project's checks
--------------------

In the same run:

- The 17 runs on abandoned and stretched builds pass on the final netlists of both levels (``make top-netlist-runs``), each in 1 to 3 s.
- Flat timing of both levels with their extracted wires: FLAT TIMING PASS in every mode, setup +0.123 ns at ss (func and mbist, inside slice 0 from the adder tree's held mode to a normalizer's gain) and hold +0.108 ns at ff. The plan's targets are reported as pending: insertion and the setup floor at ss in func and mbist, insertion in shift, and the skew at ss and ff in every mode. The hold floor of +0.05 ns passes in every mode.
- The clock tree report: the top's tree has 994 cells and 184,830 um of wire for 4 slice pins, 7,759 registers and 24 SRAM clock pins; the slice's 416 cells and 46,191 um for 2,429 registers, whose own arrivals spread 0.248 ns at ss and 0.080 ns at ff.
- The trees' power: 44.48 mW against 33 mW, pending.
- The scan shift simulation passes through all 24 chains (the top's of 969 to 970 flops, the slice's of 607 to 608), and the copy with chain 19 broken on purpose fails on that chain alone.
- The MBIST simulation passes on all 12 macros on RTL and on the final netlists, each stuck-cell run sets exactly its macro's bit of ``BIST_RESULT``, and the run with a wrong expectation fails (14 and 13 runs passed).
- The four-state reset simulation passes (3 runs).
- ``make handoff`` built every hand-off view from the final layouts, and its completeness check passed.
- Equivalence: each level's final netlist against its RTL with ``scan_en`` and ``test_mode`` at 0 (exit 0 each; the slice's proof runs with the keys that its copied clock gates need, ``tools/README.rst``, Equivalence).
- ``make floorplan-check`` and ``make flow-check`` pass at both levels, with the top's utilization (20.8%) and both levels' overflow (12 and 13 edges) pending.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on d5af112 in 20 min 27 s, beside the release run on the same machine, and on cf25172, the commit that adds this record, in 20 min 43 s alone.

What failed or was not run
--------------------------

- The ``goals`` check of ``pbc``, on the die-area goal (run records *Top level: attempts at a 5.4 mm2 outline* and *Top level: tries of the structure for the 5.4 mm2 outline*).
- Four targets of the clock plan: the latest clock arrival, the skew, the setup floor (flat and in the top's sign-off) and the trees' power; and the top's and the partition's global route overflow before detailed routing.
- ``lock``, which had no locked copies beside the clone.
- The 17 runs of the fix and the forward bench run in sign-off on the RTL only; on the netlists the 17 run in the project's own simulation, which starts from an unknown state with the kit's functional models and no delays. The forward bench has not run on a netlist.
- Releases 1.0, 1.1 and 1.1.1 were not rebuilt here, except 3615684's build that ``make compare-release`` reads; each is built from its own commit.
- No ATPG patterns exist, and the scan simulation runs without delays.
