Closure sign-off
================

This run record covers the whole sign-off of both levels on the layout that closes the top's floorplan work: no rows and no met4 straps in the gaps between SRAMs, met4 straps at twice the met5 pitch (run record *Global route overflow at the top*), and the clock tree balanced on its extracted wires with buffers at the slices' clock pins (run record *Clock balance between the levels*, section "Balance on the routed tree"). The outline is release 1.0's, 4,241.2 x 1,642.88 um.

How it was run
--------------

Both runs used ``make -k -j2 signoff THREADS=4 SIGNOFF_FLAGS=--record`` in the working tree, with ``build/`` linked to an empty cache folder at the start of the first.

1. At commit 7987378, make rebuilt both levels from the RTL to GDS and ran every sign-off target. The partition gave SIGNOFF PASS. The top passed every check but ``slack`` and ``goals``: sign-off read one path 0.007 ns short in ``func`` and ``mbist`` at ss, ``pix_valid`` into the ``tile_load`` pin of ``u_slice3``, where the top's ``route_repair`` stage had kept 0.05 ns.
2. Commit b6ff805 changed only the closing rounds of the top's ``route_repair`` stage (below). Make then ran the top's ``route_repair``, ``final`` and GDS stages again, the whole sign-off of both levels, flat timing, the scan shift and MBIST simulations, the hand-off views and the four-state reset simulation. The only other change in the working tree was the text of a run record. The figures below come from this second run, and ``--record`` wrote them to ``runs/signoff.csv`` (commit 4e71bab).

Why sign-off read the path slower
---------------------------------

Sign-off extracts the routed wires with a program of its own. Both extractions of the layout of 7987378 were timed with the same timer, constraints and views (``func``, ss): the flow's gave the path +0.051 ns and sign-off's -0.008 ns. Over the 1,889 endpoints of the clock group that the timer lists, sign-off's setup slack differed from the flow's by -0.20 to +0.32 ns, with a median of +0.003 ns and 5% of endpoints below -0.06 ns. Hold at ff differed by -0.04 to +0.02 ns. Setting sign-off's via resistances in the flow's extraction moved the path by 0.003 ns only, so the difference lies in the extraction of the wires themselves.

The closing rounds of ``route_repair`` therefore repair until setup keeps 0.2 ns and hold 0.05 ns on the flow's extraction, with margins of 0.25 and 0.07 ns, and repair slew after each round's hold buffers. Without that slew repair, a trial layout passed sign-off's slack (setup +0.184 ns) but failed its slew limit at two port buffers by 0.164 ns, behind hold buffers far down their nets. With it, the trial passed both (``signoff run --only slack,electrical``, setup +0.212 ns, hold +0.084 ns). The flow's own figures on that layout are +0.204 and +0.072 ns after two rounds.

Verdicts
--------

::

    SIGNOFF PASS pbc_slice: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: 6,968,000 um2 against 5,400,000: ...]
    SIGNOFF OPEN pbc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The die-area goal is the only sign-off item open, and it is listed in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``pbc``
   * - setup / hold slack, every mode and corner (ns)
     - +0.468 / +0.111
     - +0.212 / +0.084
   * - synthesized cells
     - 15,151
     - 31,574
   * - cell area
     - 191,243 um2
     - 501,326 um2
   * - wire length
     - 0.68 m
     - 4.56 m
   * - die
     - 880 x 320.96 um
     - 4,241.2 x 1,642.88 um, 6.97 mm2
   * - power at the workload
     - 23.6 mW
     - 293.5 mW, of it 221.0 mW in the SRAMs and slices and 19.2 mW in the top's clock tree
   * - static IR drop (VDD / VSS)
     - 0.009% / 0.011%
     - 1.064% (19.2 mV) / 1.048% (18.9 mV)
   * - coverage, lines / branches
     - 100% / 100%
     - 98.5% / 97.6%
   * - mutants caught, all / control
     - 96.7% / 90%
     - 100% / 95%
   * - DRC and LVS
     - pass
     - pass

The partition's mutant figures count its own testbench as well; the release bars count only the top's.

The project's own checks, in the same run:

- Flat timing of both levels with their extracted wires (``make flat-timing``): setup +0.205 ns at ss in ``func`` and ``mbist`` (``u_join``, inside the top) and +2.011 ns in ``shift``, hold +0.080 ns at ff in every mode, 0.403 ns of clock skew across the levels at ss and 0.146 ns at ff, and a worst clock slew of 0.303 ns at ss (FLAT TIMING PASS).
- The scan shift simulation passed through all 24 chains of the final netlists (4 of 607 or 608 flops in each slice, 8 of 941 or 942 at the top), and the copy with chain 19 broken on purpose failed on that chain alone.
- The MBIST simulation passed on all 12 macros on the RTL and the final netlists in 10,248 cycles; each stuck-cell run set its own macro's bit alone, and the run with a wrong expectation failed (14 and 13 runs passed).
- The four-state reset simulation passed (3 runs), and ``make handoff`` built every hand-off view.
- After the run, ``make floorplan-check flow-check``: the partition passes both; the top passes every item but its utilization (20.7% against 55%) and the last global route's overflow (13 gcell edges, one track each), both listed as pending. The top's flow check reads setup +0.205 ns and hold +0.075 ns at its final stage.

Clean checkout
--------------

Commit 5499b65, which holds the recorded figures, was then cloned into an empty folder with ``build/`` linked to an empty cache folder, and ``make -k -j2 signoff THREADS=4`` ran there without ``--record``. It rebuilt both levels from the RTL and took 30.5 minutes for every target, with exit status 0:

::

    SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF OPEN pbc (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

``record`` passed at both levels against the committed ``runs/signoff.csv``. The final DEF and netlist of the top have the same SHA-256 as those of the run above, and the figures line is the same. Flat timing, the scan shift simulation and its broken copy, the MBIST simulation, the four-state reset simulation and the hand-off build passed again. ``.ci/run`` on another clean clone of the same commit, with an empty HOME, passed in 18 minutes.

What stays open
---------------

- The die-area goal: 6.97 mm2 against 5.4 mm2 (run record *Top level: attempts at a 5.4 mm2 outline*).
- The top's utilization: 20.7% against 55%, for the same reason.
- The top's last global route leaves 13 gcell edges one track over their adjusted capacity; detailed routing ends with no violation (run record *Global route overflow at the top*).
- No ATPG patterns exist, and the scan simulation runs without delays.
- Every SRAM path and the SRAMs' power rest on their typical-only Liberty and are estimates.
