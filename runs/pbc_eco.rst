Top ECO: the builder's staging register
=======================================

The builder change (a staging register of 16 by 14 bits without reset, and the logic that loads ``HISTOGRAM`` and ``HOT_BIN`` from it when a build ends) reaches the top only. It came as an ECO on the routed top of commit b6ff805, the closure layout, so that the layout keeps every cell and wire that still serves. The partition ``pbc_slice`` is not touched. Every layout session used four threads.

Base
----

The base is rebuilt from the repository, not taken from a cache. ``make top-base`` synthesizes the top from a copy of the RTL with ``eco/builder_abandon.patch`` taken back out, checks the netlist against the SHA-256 of the netlist of b6ff805 (``5e9f8e5d...``), runs the stages from ``floorplan`` to ``final`` in ``build/pbc_base`` and checks the final DEF against the SHA-256 of that of b6ff805 (``e27e8cdb...``). Both matched at commit a01006e, and again with the patch of the final RTL (commit 3994a6b). The base's layout took 4 min 48 s.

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

The RTL change first had a load enable on the staging register (commit 2b7189c). The review of the fix found it redundant (design review, B4), and the final RTL (commit 80f5aaf) shifts the register on every builder clock. The clock-leaf and chain trials above, and a first ECO and sign-off on branch ``layout-eco`` (commits a01006e to 334e96a), ran on the first form. That ECO added 436 cells, removed 69, resized 23 and moved 62, and gave setup +0.183 ns and hold +0.086 ns in sign-off's slack check, with every other check of the top passing but ``record``. The figures below are those of the final form, from the stage scripts as committed, at commit 4fccefc (``make top-final top-eco-report``, ``build/pbc/reports/eco_summary.rpt``):

.. code-block:: text

   CELLS
   base 82116, ECO 82434
   added 337, removed 19, resized 53, moved 24
   kept in place at their size: 82029

   NETS
   base 52526, ECO 52844
   new 331, gone 13, with other pins 350
   routed again: 970 (331 new, 639 of the base's with other wires)
   wires unchanged: 51874

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (b6ff805)
     - ECO (4fccefc)
   * - setup / hold, final stage, extracted (ns)
     - +0.205 / +0.075
     - +0.252 / +0.080
   * - sign-off setup / hold, every mode and corner (ns)
     - +0.212 / +0.084
     - +0.211 / +0.087
   * - flat setup / hold, func, ss (ns)
     - +0.205 / +0.340
     - +0.235 / +0.341
   * - flat setup / hold, func, ff (ns)
     - +2.904 / +0.080
     - +2.915 / +0.081
   * - skew across the levels, ss / ff (ns)
     - 0.403 / 0.146
     - 0.407 / 0.149
   * - worst clock-tree slew, flat, ss (ns)
     - 0.303
     - 0.303
   * - top chains (flops)
     - 941 to 942
     - 941, 942, 942, 981, 988, 990, 987, 988
   * - top utilization, final layout
     - 20.7% (placed)
     - 22.5%
   * - cell area (sign-off)
     - 501,326 um2
     - 508,254 um2
   * - power at the workload (sign-off)
     - 293.5 mW
     - 293.6 mW
   * - detailed-route violations, antenna violations
     - 0, 0
     - 0, 0

Added cells are the 224 scan flops, the new logic and its repair and hold buffers, 23 copies of leaf buffers of the builder's gated clock, and antenna diodes. Resized cells are seven clock trunk buffers above the copies (six ``clkbuf_8`` to ``clkbuf_16``, one ``clkbuf_4`` to ``clkbuf_8``) and repair cells. Removed cells are repair buffers and inverters that the new logic no longer needs, two gates of the old histogram load, and four of the scan output buffers of the chains that were cut again. The ECO's incremental global route leaves 263 gcell edges over the capacity after the layer adjustments (299 tracks, every one with free raw tracks), on the guides that the base's routed edits left in its database, which the router read as 595 tracks over before the ECO's own route. Detailed routing ended with no violation, which the flow check reads. The overflow row of the pending list takes these figures.

Whole sign-off run
------------------

``make -k -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` at commit 4fccefc, in a build folder whose slice layout and the base were built by the same scripts, ran both levels' sign-off, the ECO report, flat timing, the scan shift and MBIST simulations, the four-state reset simulation and the hand-off build (the top's sign-off took 23 min 18 s):

.. code-block:: text

   SIGNOFF PASS pbc_slice: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   PASS  frozen       4 of 4 items passed, 314 s
   PASS  lvs          12 of 12 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1241 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6.9678e+06 (at most 5.4e+06) [open: ...]
   figures: ... cell_area_um2=5.0825e+05 wire_length_um=4.6141e+06 power_mw=293.56 period_ns=9.042 setup_slack_ns=0.21129 hold_slack_ns=0.086559 timed_endpoints=67708 ...
   SIGNOFF OPEN pbc (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The run wrote these figures to ``runs/signoff.csv``. Flat timing passed in every mode at ss and ff (worst setup +0.235 ns at ss, to ``scan_out[10]``; worst hold +0.081 ns at ff). The scan shift simulation passed through all 24 chains, and the copy with chain 19 broken on purpose failed on that chain alone (``expected length 981, measured 980``). The MBIST simulation passed on the RTL and on the final netlists (14 and 13 runs), and the run with a wrong expectation failed as it must. The four-state reset simulation passed (3 runs). ``make flow-check floorplan-check`` passed, with the top's utilization (22.5%) and overflow (263 edges) listed as pending. ``make equiv-top`` proved the ECO's final netlist equal to the RTL under the conditions of functional mode (``scan_en`` and ``test_mode`` at 0, exit 0 after 7 s), and sign-off's own ``equiv`` and ``rtl`` checks passed too.

From the RTL without the ECO
----------------------------

For the next derivative we also ran the whole top flow from the final RTL without the ECO (``make top-gds THREADS=4`` in a worktree at commit 979c6ca, whose RTL and flow were those of 80f5aaf, with the slice's layout of b6ff805), and the whole sign-off run of the top on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO on the base
     - Flow from the RTL
   * - last global route overflow (edges, tracks)
     - 263, 299 (incremental, on the base's guides); 13, 13 in the base's own route
     - 32, 33
   * - setup / hold, final stage (ns)
     - +0.252 / +0.080
     - +0.253 / +0.117
   * - sign-off setup / hold (ns)
     - +0.211 / +0.087
     - +0.374 / +0.087
   * - cell area (sign-off)
     - 508,254 um2
     - 520,300 um2
   * - power at the workload (sign-off)
     - 293.6 mW
     - 293.3 mW
   * - sign-off verdict of the top
     - SIGNOFF OPEN (30 passed, goals open)
     - SIGNOFF FAIL (28 passed; levels and record failed; goals open)

The flow from the RTL failed ``levels`` only because the slice's own report in that folder predated the RTL change. The slice's run there then passed (SIGNOFF PASS) and ``--only levels`` passed. ``record`` failed because ``runs/signoff.csv`` held the figures of b6ff805 (cell area 5.203e+05 against 5.0133e+05, timed endpoints 67,709 against 66,364, excepted endpoints 5,061 against 5,058). Its global route left 32 edges over, against 13 for the base, so a derivative that starts from the RTL gets a placement of its own with more overflow and more cell area, though more setup slack. The ECO keeps the closure layout and its clock tree, at the cost of an incremental route whose overflow count cannot be told apart from the guides left by the base's routed edits.

What was not run
----------------

- The whole ``make signoff`` from a clean checkout of this form is the release run (run record *Release 1.1*).
- The ECO's global route overflow cannot be told apart from what the base's routed edits left in the guides, since the route is incremental.
