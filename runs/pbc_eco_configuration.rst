Top ECO in a configuration of its own
=====================================

The builder's fix for abandoned map builds (run record *Top ECO: the builder's staging register*) first reached release 1.1 with the change in ``rtl/``, the testbench and the model, a base rebuilt from a copy with the patch taken back out, and sign-off in the top's own configuration. This record covers the form that the requirements set for an ECO (section Sign-off), at commit 0c0c291:

- ``rtl/``, ``tb/`` and ``model/`` hold the frozen design, the content of commit 5769085, whose RTL is that of b6ff805.
- ``eco/builder_abandon.patch`` holds every change of the fix: the builder's staging register, the model's exact checks of ``HISTOGRAM``, ``HOT_BIN`` and ``STATUS`` around a build's end, and the 17 runs on abandoned and stretched builds. It is ``git diff 5769085 a5ebf1e -- rtl tb model`` with a first line that says so. ``make eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/pbc_eco/src`` and applies it there.
- The frozen top is built as it was for b6ff805: ``flow/pbc.mk`` synthesizes it from ``rtl/`` and runs its stages in ``build/pbc``, with ``flow/pbc/route_detail.tcl`` and ``flow/pbc/route_repair.tcl`` as they were at b6ff805 (the routed clock balance is inline again, and ``flow/pbc/route_clock.tcl`` is gone). Make checks its netlist and final DEF against the SHA-256 of b6ff805's.
- ``flow/pbc_eco.mk`` synthesizes the ECO's netlist from the patched copy and runs the ECO's stages from ``build/pbc/final.odb`` in ``build/pbc_eco``: ``flow/pbc_eco/eco_chains.tcl``, ``eco_netlist.tcl`` and ``eco.tcl`` (moved from ``flow/pbc/`` unchanged), then ``flow/pbc_eco/route_detail.tcl`` and ``route_repair.tcl``, the ECO's own copies of the base's scripts (the first opens the ``eco`` stage, the second has no clock balance, which the ECO's earlier form skipped by an empty variable), and the base's ``flow/pbc/final.tcl``.
- ``signoff/pbc.toml`` signs off the frozen top on its own layout, as at release 1.0; its file is equal to that of 5769085. ``signoff/pbc_eco.toml`` includes ``signoff/pbc_eco.limits.toml``, reads the patched copy through ``designs/pbc_eco.json``, has a ``[frozen]`` table against ``build/pbc/final.def`` (ports, pins, pin order, outline) and the ECO's own goals, and carries the 17 runs as extra benches.
- The hand-off, flat timing, the scan and MBIST simulations, the four-state reset simulation, equivalence and the floorplan and flow checks read the ECO. The floorplan and flow checks also run on the frozen top, each with pending rows of its configuration's name.

Layouts
-------

Every layout session used four threads. The slice and the SRAM views were copied from the build of release 1.1, whose inputs have not changed; the frozen top and the ECO were run anew from synthesis (``make top-eco-final top-eco-gds top-gds``): the frozen top's stages took 6 minutes, the ECO's 3.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Against
   * - ``build/synth/pbc.v``, the frozen top's netlist
     - ``5e9f8e5d0bbbfa54...``
     - equal to b6ff805's (checked by make)
   * - ``build/pbc/final.def``
     - ``e27e8cdb71ae7215...``
     - equal to b6ff805's (checked by make)
   * - ``build/pbc/final.v``
     - ``3e700ebef759f018...``
     - equal to the base's of release 1.1
   * - ``build/pbc/final.gds``
     - ``4e48004c891ecb86...``
     - not built before: release 1.1 built no GDS of its base
   * - ``build/pbc_eco/synth/pbc.v``, the ECO's netlist
     - ``11d03f3b1c866e6d...``
     - equal to release 1.1's synthesized netlist
   * - ``build/pbc_eco/final.def``
     - ``e1158d3a3e4c7897...``
     - equal to release 1.1's
   * - ``build/pbc_eco/final.v``
     - ``049f1c25be266486...``
     - equal to release 1.1's
   * - ``build/pbc_eco/final.gds``
     - ``09daafc5919f078a...``
     - equal to release 1.1's

So the move changed no layout, and the ECO report (``make top-eco-report``, ``build/pbc_eco/reports/eco_summary.rpt``) gives the figures of release 1.1: 337 cells added, 19 removed, 53 resized, 24 moved, 970 nets routed again; flat timing in ``func`` at ss +0.235 / +0.341 ns with a skew across the levels of 0.407 ns (base +0.205 / +0.340 ns, 0.403 ns), at ff +2.915 / +0.081 ns, 0.149 ns (base +2.904 / +0.080 ns, 0.146 ns).

Netlist runs of the fix
-----------------------

Sign-off's netlist simulation takes only the design file's twelve runs, and the design file of ``pbc_eco`` keeps the twelve of the frozen design, so that its coverage and mutant bars stay as they were. The 17 runs on abandoned and stretched builds run instead in the project's own netlist simulation, as MBIST does: ``make eco-netlist-runs`` compiles the ECO's testbench and model with the ECO's final netlist, the slice's final netlist, the SRAM models and the kit's functional cell models, and runs each in four states from an unknown start (``tools/netlist_bench.sh``). The runs are read from the ``[[extra_bench]]`` entries of ``pbc_tb`` in ``signoff/pbc_eco.toml``. All 17 passed, each in 1 to 3 s.

``make eco-netlist-runs-base`` runs ``abandon_results`` on the frozen top's final netlist, which lacks the fix, and passes only if the bench fails. It failed with 10 errors, the replies of ``HISTOGRAM`` reads after the abandoned build::

    ERROR cycle 13781: reply 0000000900423202, expected 0000000600423202 (known bits ffffffffffffffff)

Global route overflow from scratch
----------------------------------

The ECO's own global route is incremental, on the guides that the base's routed edits left, and its 263 edges over capacity cannot be told apart from those guides. ``make top-eco-overflow`` routes the final databases of the frozen top and of the ECO globally from scratch, without fill and with the layer adjustments of the base's global route stage (met1 0.25, met2 0.2, met3 0.1, met4 and met5 0.05), in sessions that save nothing (``flow/pbc_eco/overflow_count.tcl``)::

    global route from scratch of build/pbc/final.odb: 7 tracks over capacity on 7 gcell edges
    global route from scratch of build/pbc_eco/final.odb: 2 tracks over capacity on 2 gcell edges

The frozen top's own global route before detailed routing had 13 edges, on a database without the repair of the routed stages and the antenna diodes. The count serves the pending rows only; no layout reads its guides.

Checks on this tree
-------------------

- ``signoff run --only lock,design,bench,coverage,mutants`` passed for ``pbc_eco`` (4 min; coverage 98.5% of lines and 97.6% of branches by the design's runs, mutants 100% and 95% of control, the one survivor the extra M0 read when a map build ends, listed in run record *Mutant check: tests for the survivors*) and for ``pbc``.
- ``make bench-units2``: 50 runs pass at two units: the design runs of ``pbc`` and ``pbc_eco``, the forward bench of both, the 17 runs and the slice's 5.
- ``make equiv``: both levels equivalent, the top as the ECO's final netlist against the patched RTL (exit 0 after 9 s).
- ``make xcheck`` on the patched RTL, ``make scan-sim`` and ``scan-sim-broken`` on the ECO's netlists (24 chains of 607 to 990 flops; the broken chain 19 failed alone), ``make mbist-sim`` on the patched RTL and on the ECO's netlists (14 and 13 runs), ``make flat-timing`` on the ECO (FLAT TIMING PASS), ``make handoff`` from the ECO (complete).
- ``make floorplan-check flow-check``: the slice passes; the frozen top passes with utilization (20.7% placed) and overflow (13 edges) pending; the ECO passes with utilization (22.5%) and overflow (263 edges) pending under ``pbc_eco``.

Sign-off
--------

Whole runs of each configuration on this tree, one after the other, each with four threads where it runs the layout program (``signoff run signoff/NAME.toml --record``; the partition's by ``make slice-signoff``). The partition's run had to be made again, since its report keeps the hashes of every file in ``rtl/``, and the top's ``levels`` check failed on ``rtl/pbc_builder.sv`` until it was.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Slack, setup / hold (ns)
     - Notes
   * - ``pbc_slice``
     - SIGNOFF PASS, 28 passed
     - +0.468 / +0.111
     - record passes against the committed figures
   * - ``pbc``, the frozen top
     - SIGNOFF OPEN, 29 passed, ``goals`` open on the die-area goal
     - +0.212 / +0.084
     - 7,535 registers, 31,574 synthesized cells, 293.5 mW (19.2 mW in the clock tree), IR drop 1.064%; 15 figures recorded
   * - ``pbc_eco``, the ECO
     - SIGNOFF OPEN, 30 passed, ``goals`` open on the die-area goal
     - +0.211 / +0.087
     - ``frozen`` passes (ports, pins, pin order, outline); the ECO's goals pass: 337 cells added (at most 400), 19 removed (40), 53 resized (80), 24 moved (50), 980 nets routed again (1,200), setup +0.211 ns (at least +0.162), hold +0.087 ns (at least +0.054); 7,759 registers, 31,732 synthesized cells, 293.6 mW (19.2 mW in the clock tree), IR drop 1.064%; 15 figures recorded

Sign-off counts 980 nets routed again where the ECO report counts 970, as at release 1.1; where the two counts differ was not looked into. The ``pbc`` run took 23 min and the ``pbc_eco`` run 19 min, with the other checks and a CI run sharing the machine.

CI
--

``.ci/run`` on a clean clone of 0c0c291 with an empty HOME passed in 1,639 s (27 min 19 s), while the sign-off runs above shared the machine. It now also checks the lock, design, bench, coverage and mutants of ``pbc_eco``, runs the ECO to its final layout with its report and the overflow count, the netlist runs of the fix, and the floorplan and flow checks of all three configurations.
