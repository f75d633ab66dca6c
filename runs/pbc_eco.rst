Top ECO: the builder's staging register
=======================================

The builder change (a staging register of 16 by 14 bits without reset, and the logic that loads ``HISTOGRAM`` and ``HOT_BIN`` from it when a build ends) reaches the top only. It came as an ECO on the routed top of commit b6ff805, the closure layout, so that the layout keeps every cell and wire that still serves. The partition ``pbc_slice`` is not touched. This draft gives the figures of the runs made on branch ``layout-eco``. Every layout session used four threads.

Base
----

The base is rebuilt from the repository, not taken from a cache. ``make top-base`` synthesizes the top from a copy of the RTL with ``eco/builder_abandon.patch`` taken back out, checks the netlist against the SHA-256 of the netlist of b6ff805 (``5e9f8e5d...``), runs the stages from ``floorplan`` to ``final`` in ``build/pbc_base`` and checks the final DEF against the SHA-256 of that of b6ff805 (``e27e8cdb...``). Both matched at commit a01006e, and the base's layout took 4 min 48 s.

How the ECO is made
-------------------

The routed base has scan flops, stitched chains, a clock tree and repair buffers that the synthesized netlist lacks. Given the synthesized netlist as it is, the layout program's update swapped every scan flop back to a plain flop and took out the chains. So the stage first gives the new netlist what the base's layout added to its own:

- every flop is swapped for its scan twin at the size that it has in the base (1,117 flops had been resized by repair);
- the chains follow the base's order, with each of the 224 new flops just ahead of the base flop that it feeds (all of them ahead of ``HISTOGRAM`` flops on the base's chain 23);
- chains 16 to 18 keep their ends, and the rest are cut again into nearly equal lengths, each ending on a lightly loaded flop near its output pin.

Clock buffers, repair buffers and inverter pairs need no counterpart, since the update proves the signals through them. It kept 81,973 of 82,116 cells in place and 51,764 of 52,325 nets with their wires.

The update hung the new flops on leaf nets of the builder's gated clock. That doubled the load of 16 leaves and took their slew past the tree's limit. We tried these ways of giving the new flops leaves of their own, each judged by flat timing of its final layout (``scripts/flat_timing.tcl``, func mode), with the base's figures first. The trials ran the stage's scripts by hand into a scratch folder as they stood during the work, before a01006e, which holds only the kept form:

.. list-table::
   :header-rows: 1

   * - Clock leaves of the new flops
     - skew across the levels, ss / ff (ns)
   * - base layout of b6ff805
     - 0.403 / 0.146
   * - a copy of each loaded leaf's buffer at the middle of the pins that the leaf gained
     - 0.752 / 0.249
   * - one buffer for each 60 um square of new flops, on the nearest loaded leaf's parent net
     - 0.602 / 0.224
   * - each new pin on the nearest leaf of its tree, one copy of that leaf's buffer beside it for them
     - 0.741 / 0.266
   * - as the last, with one copy for each 50 um square of those pins
     - 0.678 / 0.222
   * - each new pin on the nearest leaf, and each loaded leaf split in two or more, with copies of its buffer
     - 0.533 / 0.181
   * - as the last, and the routed clock balance of the base's ``route_repair`` run on the whole tree
     - 0.428 / 0.153
   * - as the last but one, with the trunk buffers above the copies sized against the base (kept)
     - 0.413 / 0.161

Copies that drive only new flops reached them over wires of up to 300 um, or loaded the tree's trunk with long wires, and clocked the new or the builder's old flops up to 0.39 ns late. Splitting the nearest leaf keeps each leaf short, but the copies doubled the fanout of the builder tree's trunk, and its old flops came 0.15 ns later than in the base. Sizing the trunk buffers above the copies against the base's arrivals on placement estimates brought them back: seven of eleven buffers went one size up (``clkbuf_8`` to ``clkbuf_16``, one ``clkbuf_4`` to ``clkbuf_8``). The routed clock balance of the base's flow came close too, but it changed 94 clock cells across the whole tree and took the worst clock slew at ss from 0.303 to 0.438 ns, where the base passed sign-off's clock slew check with 122 ps of 150 at typical. So the ECO's ``route_repair`` runs without it.

The chains were first cut again into equal lengths. That ended chain 16 on flops far from its output pin, or on heavily loaded ones, and the path to ``scan_out[16]`` missed setup in flat timing by up to 0.14 ns, or passed by as little as 0.009 ns, while the stage's own timing passed it with more than 0.2 ns. Flat timing counts the port budgets from the mean arrival at the registers of both levels, where the stage counts from the slices' views. Keeping the ends of the chains that still fit (16 to 18) and ending each chain that is cut again on a lightly loaded flop near its pin took that path off the list of worst paths.

Results
-------

The ECO stage, at commit a01006e (``make top-final top-eco-report``, ``build/pbc/reports/eco_summary.rpt``):

.. code-block:: text

   CELLS
   base 82116, ECO 82483
   added 436, removed 69, resized 23, moved 62
   kept in place at their size: 81970

   NETS
   base 52526, ECO 52892
   new 416, gone 50, with other pins 591
   routed again: 1075 (416 new, 659 of the base's with other wires)
   wires unchanged: 51817

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (b6ff805)
     - ECO
   * - setup / hold, final stage, extracted (ns)
     - +0.205 / +0.075
     - +0.205 / +0.081
   * - flat setup / hold, func, ss (ns)
     - +0.205 / +0.340
     - +0.205 / +0.342
   * - flat setup / hold, func, ff (ns)
     - +2.904 / +0.080
     - +2.937 / +0.082
   * - skew across the levels, ss / ff (ns)
     - 0.403 / 0.146
     - 0.413 / 0.161
   * - worst clock-tree slew, flat, ss (ns)
     - 0.303
     - 0.303
   * - top chains (flops)
     - 941 to 942
     - 941, 942, 942, 981, 988, 990, 987, 988
   * - detailed-route violations, antenna violations
     - 0, 0
     - 0, 0

Added cells are the 224 scan flops, the new logic and its repair buffers, 23 copies of leaf buffers, and the antenna diodes of the ECO's routes (33 nets needed them after its detailed route). Resized cells are seven clock trunk buffers and repair cells. The ECO's incremental global route leaves 288 gcell edges over the capacity after the layer adjustments (330 tracks), on the guides that the base's routed edits left in its database, which the router read as 595 tracks over before the ECO's own route. Detailed routing ended with no violation, which the flow check reads. The overflow row of the pending list takes these figures.

Checks on the ECO layout of commit a01006e (run at commit 6263e66, whose flow files are the same):

- ``make equiv-top``: the final netlist equals today's RTL (eqcheck exit 0, EQUIVALENT). The same proof of the base's final netlist against today's RTL ended with no answer (exit 2), which fails the target, so the check does not pass a netlist without the change. It found no counterexample either.
- ``make flow-check-top floorplan-check-top``: pass, with the utilization (22.7%) and overflow listed as pending.
- ``make scan-sim scan-sim-broken``: all 24 chains shift with their listed lengths, and chain 19 broken on purpose fails alone.
- ``make mbist-sim-netlist``: 13 runs passed.
- ``make flat-timing``: every mode at ss and ff passes.
- ``make handoff``: complete, with the chain listing of the ECO layout.
- ``signoff run signoff/pbc.toml --only slack,electrical --out build/signoff/eco_quick``: PASS on both (69 and 28 items), setup +0.183 ns and hold +0.086 ns, against +0.212 / +0.084 ns for the base in the closure sign-off.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 101 s
   PASS  slack        69 of 69 items passed, 102 s
   figures: period_ns=9.042 setup_slack_ns=0.18288 hold_slack_ns=0.085799

- ``signoff run`` with the ``[frozen]`` table of commit 6c48bfb, ``--only frozen``: PASS (ports, pin shapes, pin order and outline as in the base), counting 435 cells added, 69 removed, 23 resized, 62 moved and 1,124 nets routed again. Its counts of added cells and of nets differ from the stage report's by its own definitions (the stage counts 50 nets that are gone apart).

CI from a clean clone of commit 6030549 (``CI=true bash .ci/run``, with the build folder inside the clone) passed in 16 min 24 s, against about 14 min before the ECO. It rebuilt the base with both SHA-256 checks passing and an ECO final DEF identical to the one above. From the stamps' times, the base's layout took 4 min 39 s and the ECO's stages 108 s (update 8 s, detailed route 5 s, ``route_repair`` 70 s, ``final`` 10 s, report 15 s).

Whole sign-off run
------------------

``make top-signoff`` (the whole run of ``signoff/pbc.toml``, without ``--record``) at commit 6c48bfb took 24 min 38 s. 28 checks passed, DRC, antenna, IR drop, clocks, routing, rtl, equiv, gatesim, crossings and frozen among them, and goals stays open on the die area alone, as before. Three failed:

.. code-block:: text

   ERROR lvs          12 of 13 items passed, 792 s
           error inside/pbc_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 199.03, recorded as 293.5 (within 5.87)
           fail timed_endpoints: 68380, recorded as 66364 (within 1.33e+03)

The slice's own run had not been made in this build folder, whose slice layout was copied from the closure build, so lvs and levels had no verdict on it, and the top's power lacked the slices' share: the top's cells and SRAMs gave 72.55 and 66.48 mW, against 72.48 and 66.48 mW in the closure run. ``make slice-signoff`` then gave SIGNOFF PASS in 4 min 38 s, on a slice GDS with the same SHA-256 as that of b6ff805, and the top's run of the checks that had lacked it passed:

.. code-block:: text

   signoff run signoff/pbc.toml --only lvs,levels,power,record --out build/signoff/eco_levels
   PASS  power        3 of 3 items passed, 182 s
   PASS  lvs          12 of 12 items passed, 576 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=293.56

So the ECO layout fails no check of the top but ``record``, on the timed endpoints, which grew by the new flops and their scan and clock pins, and ``goals`` stays open on the die area. The figures must be recorded again once the whole ``make signoff`` has run.

What was not run
----------------

- ``make signoff`` as one run from a clean checkout. The CI run above covers the flow to the final layout, and the sign-off runs above were made one level at a time in the working build folder.
- The figures were not recorded with ``--record``, and ``runs/table.rst`` has no row for the ECO.
- The layout picture in the README and its figures are those of b6ff805.
- The ECO's global route overflow cannot be told apart from what the base's routed edits left in the guides, since the route is incremental.
