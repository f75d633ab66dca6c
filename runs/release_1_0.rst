Release 1.0
===========

Release 1.0 is commit b4b7cd8. We cloned it into an empty folder, linked ``build/`` to an empty cache folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` with four threads a layout stage. Make rebuilt both levels from the RTL to GDS and ran the whole sign-off of each level with the release bars. The partition passes. The top fails one check, ``goals``, on its die-area goal, so release 1.0 is not signed off. The top's failure stopped make before its remaining targets, and we then ran those (``make handoff scan-sim scan-sim-broken flat-timing mbist-sim xcheck``) in the same checkout. Every one of them passed. The clean run took 66 minutes to the top's verdict (22:55 to 00:02) and 10 more for the remaining targets.

The rebuilt top equals the one built in the working tree: the final DEF and netlist have the same SHA-256 in both.

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: ...]
    SIGNOFF FAIL pbc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

With the release bars, an item that ``signoff/pending`` lists counts as failed. The die-area goal is the only sign-off item listed there. The top's other two pending rows belong to the project's own checks (the top's utilization of 20.6% against 55%, and 30 gcell edges one track over the adjusted capacity in the last global route), and were reported as pending by the floorplan check and the flow check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``pbc``
   * - setup / hold slack, every mode and corner (ns)
     - +0.468 / +0.111
     - +0.110 / +0.100
   * - synthesized cells
     - 15,151
     - 31,574 (92,148 with the slices' logic)
   * - die
     - 880 x 320.96 um
     - 4,241.2 x 1,642.88 um, 6.97 mm2
   * - power at the workload
     - 23.6 mW
     - 294.6 mW, of it 221.0 mW in the SRAMs and slices
   * - static IR drop (VDD / VSS)
     - 0.011%
     - 1.016% (18.3 mV) / 0.989% (17.8 mV)
   * - coverage, lines / branches
     - 100% / 100%
     - 98.5% / 97.6%
   * - mutants caught, all / control
     - 93.3% / 75%
     - 100% / 95%
   * - DRC and LVS
     - pass
     - pass

The SRAMs' timing and power rest on their typical-only Liberty, so every figure that includes them is an estimate. At a release the partition's own testbench does not count, so its bench, coverage and mutant figures come from the top's testbench alone.

The project's own checks, run in the same checkout:

- Flat timing of both levels with their extracted wires: setup +0.095 ns at ss and hold +0.072 ns at ff in every mode, no unconstrained endpoint, the worst clock-tree slew 0.236 ns at ss against the 1.0 ns limit, and 0.695 ns of clock skew across the levels at ss (FLAT TIMING PASS).
- The scan shift simulation of the final netlists passes through all 24 chains, and the copy with a chain broken on purpose fails on that chain alone.
- The MBIST simulation passes on all 12 macros on the RTL and on the final netlists in 10,248 cycles from ``bist_start`` to ``bist_done``. Each of the 12 stuck-cell runs sets exactly its macro's bit of ``BIST_RESULT``, and the run with a wrong expectation fails (14 and 13 runs passed).
- The four-state reset simulation passes (3 runs).
- ``make handoff`` built every hand-off view and its completeness check passed.

What failed or was not run
--------------------------

- The top's ``goals`` check, on the die-area goal (see above and the run record *Top level: attempts at a 5.4 mm2 outline*).
- ``make signoff`` stops at the first level that fails, so its remaining targets were run by hand after it. ``make -k signoff`` runs them all in one call.
- No ATPG patterns exist, and the scan simulation runs without delays.
