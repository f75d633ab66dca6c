Release 1.3.1
=============

Release 1.3.1 is commit 4004541. It keeps release 1.3's layouts and adds ``STATUS[7]``, build abandoned (interface note, Memory BIST), to the top by a metal-only ECO from its spare cells (run record *Metal-only ECO of the top: STATUS[7], build abandoned*). ``rtl/``, ``tb/`` and ``model/`` are release 1.3's; ``eco/status_build_abandoned.patch`` holds the change to the RTL, the six new runs of the top's testbench and the model's rule, and make applies it to a copy. The ECO has its own sign-off configuration, ``signoff/pbc_metal_eco.toml``, with the top's limits and a ``[frozen]`` table against release 1.3's final top. The release hands off the ECO's top.

We cloned 4004541 into an empty folder and ran ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` there, two jobs at the default of four threads each, with ``build/`` an empty folder of the clone. Make built both levels from their RTL to GDS as for release 1.3, the patched copy and its synthesis, and the ECO's stage, and ran the whole sign-off of all three configurations with the release bars and every project check of both the base and the ECO. The run took 38 min 6 s (2,286 s) and ended with exit status 2, from the two top configurations' ``goals`` checks alone.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in this run
   * - top of release 1.3: final DEF, netlist, GDS
     - ``cc663d57a415526e...``, ``85e0e0b703de38ab...``, ``23080bac19ff0cb6...``
   * - partition: final DEF, netlist, GDS
     - ``663bed548817ffe9...``, ``14e43542308825fd...``, ``848965248dfb5be5...``
   * - ECO's top: final DEF ``build/pbc_metal_eco/final.def``
     - ``5838452148bffcac...``
   * - ECO's top: final netlist ``build/pbc_metal_eco/final.v``
     - ``5378531cb666c34b...``
   * - ECO's top: GDS ``build/pbc_metal_eco/final.gds``
     - ``7de586bc997df426...``
   * - patched RTL, synthesized for the proof ``build/pbc_metal_eco/synth/pbc.v``
     - ``ace4e6d4e30d0817...``

Release 1.3's layouts came out at the SHA-256 that its own release run recorded (run record *Release 1.3*), and the ECO's equal the working tree's build. ``make compare-release`` in the clone against the build of release 1.3's release run, with the ECO's hand-off abstract: 1,551 pins, 0 differ; 16 macros and partitions, 0 differ; the outline, the 92,821 supply shapes of the grid, the 1,551 pin places and the 791 pins of the partition's abstract all the same (LAYOUT COMPARISON PASS).

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL pbc (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF FAIL pbc_metal_eco (not signed off): 30 passed; failed: goals; not applicable: lock, rebuilt, faults

Both top configurations fail only the die-area goal, which the pending list names and the release bars count as failed, so release 1.3.1 is not signed off. ``pbc_metal_eco`` passes every other check, ``frozen`` among them:

::

    ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, base_layers 0
    layer/met4 0 changes, layer/via3 0, layer/met5 0, layer/via4 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29 (goal at most 35)

The 29 nets changed wire on met1, met2 and met3 and on the contacts and vias between li1 and met3; no other layer changed. The clone has no locked copies beside it, so ``lock`` had nothing to judge there; in the working tree at 4004541, ``signoff lock`` gives LOCK PASS.

The project's checks
--------------------

Every one passed in this run: flat timing of the base and of the ECO on their own sign-off extractions, the clock power split, the clock tree report, the hand-off of the ECO's top, the scan shift of all 24 chains of the base (the broken copy failing on chain 19 alone) and of the ECO (chains 22 and 23 with 971 flops), MBIST on all 12 macros, the four-state reset simulation, equivalence of the slice and of release 1.3's top with their RTL and of the ECO's top with the patched RTL, the 17 netlist runs of the builder's fix, the six new runs passing on the ECO's netlist and failing on release 1.3's, the spare-cell checks of both levels and of the ECO with its 11 used spares, and the floorplan and flow checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (release 1.3.1)
     - release 1.3
   * - sign-off setup / hold, every mode and corner (ns)
     - +0.396 / +0.125
     - +0.395 / +0.125
   * - flat setup at ss / hold at ff, every mode (ns)
     - +0.272 / +0.111
     - +0.272 / +0.111
   * - latest clock arrival at ss, skew at ss / ff, flat (ns)
     - 4.147, 0.580 / 0.187
     - the same
   * - static IR drop, VDD / VSS
     - 1.122% / 1.106%
     - the same
   * - registers of the top on chains
     - 7,761
     - 7,759

What failed or went unchecked
-----------------------------

- The die-area goal, the top's utilization, the clock plan's insertion, skew and power, and the clock nets on overflowing edges stay listed in ``tb/pending``, as at release 1.3.
- The six new runs, like the abandon runs before them, take the build's length from the testbench's calibration build.
- Continuous integration, ``.ci/run`` on a clean clone of 2e6f00a (the release record's commit) with an empty home folder, passed in 26 min 46 s (1,606 s), the ECO's stage, equivalence, new runs, spare check and bench checks included; the commits after it change only documents.
