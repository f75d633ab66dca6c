# Moorhen-PBC

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver, built in sky130hd at 110.592 MHz. It takes one tile of 8 by 16 photon counts per cycle from the array readout, masks disabled pixels, bins the tile into 2x2, 4x4, 8x4, 8x8 or 8x16 macropixels, normalizes each one by gain and ambient offset, and sends them to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates per-pixel ambient counts in eight SRAMs, builds a histogram once per frame and writes the next frame's enable map into four more, masking hot and ambient-saturated pixels. Four instances of one hardened partition (`pbc_slice`) do the per-column work under the top (`pbc`), with memory BIST and scan.

![Routed top level: the four slices at the bottom, the two macro rows above them, the shared control in the spine between the rows](doc/images/pbc.png)

## Status

Release 1.3.1 is commit 4004541 (`runs/release_1_3_1.rst`): release 1.3's layouts with `STATUS[7]`, build abandoned, added to the top by a metal-only ECO from its spare cells (`runs/status_abandoned_eco.rst`). It reconnects 41 pins of 11 spares in two clusters and changes wires on met1 to met3 alone. Its configuration `signoff/pbc_metal_eco.toml`, its make file and its stages stand at that commit. On main, `rtl/`, `tb/` and `model/` hold the change itself (the patch that the ECO applied, folded in), and the six runs of `STATUS[7]` stand in the top's sign-off configuration and in the netlist runs. The layouts of main are not yet built from this RTL, so the figures below are those of release 1.3 and 1.3.1.

Release 1.3 is commit 9564888 (`runs/release_1_3.rst`). It adds spare-cell clusters to both levels' layouts, so that a fix can be wired in the metal layers alone (specification, Spare cells): 20 clusters of 17 spares in each slice and 237 at the top, with no register more than 150 um from a complete cluster. Each slice's clock pin is driven by a `clkbuf_8` of the top's tree, as the slice's constraints assume, and flat timing reads sign-off's own extraction of both levels. The outline, pins, pin order, macro places, power grid and the partition's abstract pins are those of release 1.2 (`make compare-release`).

- `rtl/`, `tb/` and `model/` hold the design with the builder's staging register, as at release 1.2. The 17 runs that abandon or stretch builds stand in `signoff/pbc.toml` and run on the final netlists of both levels in the project's own simulation (`make top-netlist-runs`).
- Both levels' clock trees are planned from the floorplan (specification, Clock distribution) and built cell by cell by the layout scripts (`flow/common/clock_tree.tcl`, `flow/pbc/cts.tcl`, `flow/pbc_slice/cts.tcl`). The spares are placed by `flow/common/spares.tcl`, checked by `make spare-check` and mapped in the hand-off (`pbc_spare_cells.txt`, `pbc_slice_spare_cells.txt`).
- `signoff/pbc.toml` and `signoff/pbc_slice.toml` sign off the two levels.

The figures below come from the release run of 1.3, `make -k -j2 signoff SIGNOFF_FLAGS=--release` on a clean checkout of 9564888 (`runs/release_1_3.rst`), whose flat timing and clock power were run in the same checkout afterwards. Release 1.3.1's run, on a clean checkout of 4004541, repeated every layout of release 1.3 to the same SHA-256 and gave the same figures. The release runs use two jobs of four threads. Earlier releases (1.2 d5af112, 1.1.1 3615684, 1.1 d98b765, 1.0 b4b7cd8) had the same outline and pins.

**The block is not signed off, and the outline target and three targets of the clock plan are not met.** In release 1.3.1's run (`runs/release_1_3_1.rst`) the partition `pbc_slice` gives SIGNOFF PASS, and the ECO's configuration `pbc_metal_eco` passes 30 checks, `[frozen]` among them (no cell added, removed, moved or resized; met4, met5, via3 and via4 unchanged; 29 nets routed again), and fails only the listed die-area goal; equivalence of the ECO's netlist with the patched RTL, the six new runs on its netlist (and their failure on release 1.3's), its scan shift and its flat timing pass. The top `pbc` passes 29 checks in every mode at the slow, typical and fast corners, DRC, LVS, IR drop and the clock checks included, and fails `goals` on the die-area goal alone, a listed miss that the release bars count as failed. Flat timing, the scan shift and MBIST simulations, the four-state reset simulation, equivalence, the runs of the fix on the final netlists, the spare-cell checks, the hand-off build and the comparison with release 1.2 all pass. Setup now keeps the clock plan's floor of +0.20 ns at both levels and flat, but the trees miss the plan's targets for insertion, skew and power, within the bounds that this release set on their growth, and both levels' global routes leave a few overflowing edges that carry a clock net. The top's outline stays at 6.97 mm2 against the die-area goal of 5.4 mm2 (`runs/pbc_wire_budget.rst`, `runs/pbc_outline_attempts.rst`, `runs/pbc_structure_tries.rst`). The RTL was frozen at commit 41443c0 and changed twice after: to register `bist_start` at the port, and to add the builder's staging register (specification, RTL freeze; Map build timing).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clock | 110.592 MHz (9.042 ns) at ss_100C_1v60 | flat, both levels on sign-off's extraction: setup slack +0.272 ns at ss, hold +0.111 ns at ff, every mode; sign-off with partition views: top +0.395 / +0.125 ns, partition +0.273 / +0.111 ns; the plan's floor of +0.20 ns is met | `runs/release_1_3.rst` |
| clock insertion | the plan's target: latest clock pin at most 4.0 ns after `clk` at ss, flat, with the assumed driver | 4.147 ns at ss and 1.502 ns at ff (4.305 ns at release 1.2, 6.157 ns with the stock trees); a listed miss | `runs/release_1_3.rst`, `runs/clock_distribution.rst` |
| clock skew | the plan's target: at most 0.41 ns at ss and 0.15 ns at ff over every register and SRAM clock pin of both levels | 0.580 ns at ss and 0.187 ns at ff (0.601 and 0.202 ns at release 1.2), a listed miss | `runs/release_1_3.rst`, `runs/clock_distribution.rst` |
| clock power | the plan's target: the top's and four slices' trees at most 33 mW at the workload | 45.06 mW: top 17.83 mW (18.60 with the stock tree), each slice 6.81 mW (5.55), a listed miss | `make clock-power`, `runs/release_1_3.rst` |
| uncertainty | 270 ps setup, 50 ps hold | in the constraints of both levels; sign-off's `sdc` check passes at both | `runs/release_1_3.rst` |
| I/O delays | pixel 3.6 ns, macropixel out 4.1 ns, test and BIST 4.5 ns | top constraints, checked by sign-off's port budgets; partition budgets derived from them (specification, Port budgets) | `constraints/` |
| modes | func, mbist, shift, with full scan and clock gating | both levels are timed in all three at three corners by sign-off, and flat in all three at ss and ff | `runs/release_1_3.rst` |
| throughput | one tile per cycle, 2,048 cycles a subframe | 2,048 (testbench `workload`) | `make bench` |
| latency | at most 12 cycles, tile to pins | 9 at full rate, 12 at most over all runs (also with 2 units) | `make bench`, `make bench-units2` |
| MBIST | March C- on both ports of all 12 macros, result per macro by packet | passes on all 12 macros on RTL and on the final netlists in 10,248 cycles, and a stuck cell in any one macro sets exactly that macro's result bit (`make mbist-sim`) | `runs/mbist_simulation.rst`, `runs/release_1_3.rst` |
| scan | 24 chains of at most 1,000 flops, none crossing a partition | partition 4 chains of 607 to 608, top 8 chains of 969 to 970 (7,759 flops); all 24 shift in simulation of the final netlists, and a chain broken on purpose fails | `runs/scan_shift.rst`, `doc/test.rst` |
| outline | near 2.5:1, long edge at the bottom, inside 7 mm2; die-area goal 5.4 mm2 | 4,241.2 x 1,642.9 um, 6.97 mm2, 2.58:1; pins, pin places, outline, macro places, grid straps and the partition's pins as release 1.2 (`make compare-release`); the goal is not met, a listed miss | `runs/pbc_outline_attempts.rst`, `runs/pbc_structure_tries.rst` |
| cells | planned about 15,150 per partition and 90,300 in all as synthesized with `NORM_UNITS` = 8, the largest size (first estimates 20,000 and 108,000, made before the RTL); ceilings 30,000 and 56,000 | partition 15,151, top 31,333 | sign-off's `size` |
| utilization | 60% in the partitions, 55% at the top | partition sized at 60%, 67.4% placed; top 22.2% placed, a listed miss | `make floorplan-check` |
| channels | at most 25 um between partitions | 25.0 um | `make floorplan-check` |
| pins | data, clock, reset at the bottom in column and lane order; test pins on top | as required at both levels | `make floorplan-check` |
| layers | partitions met1 to met4, top met1 to met5 | as required; the last global route before detailed routing leaves 12 gcell edges over the adjusted capacity at the top, 3 of them with a clock net, and 5 in the partition, 2 with a clock net (release 1.2: 12 with none, and 13 with 3), listed misses; detailed routing has no violation at either level | `make flow-check`, `runs/spare_cells.rst` |
| IR drop | 3% per rail: 1% partition, 2% top | partition 0.015%; top 1.122% on VDD (20.2 mV) and 1.106% on VSS, fed at both ends of each met5 strap, which runs to the die's edge where the chip's ring meets the block | `runs/release_1_3.rst` |
| spare cells | (a chip team's hand-off need) | slice 340 spares in 20 clusters, top 4,029 in 237 (floors 1% and 2% of synthesized cells: 152 and 629); farthest register from a complete cluster 133.4 um and 146.0 um (limit 150 um); every input tied, no spare on a chain (`make spare-check`) | `runs/spare_cells.rst`, `runs/release_1_3.rst` |
| sign-off | flat sign-off in every mode, MBIST simulation on all 12 macros | partition SIGNOFF PASS; the top fails the die-area goal alone under the release bars; flat timing, scan shift and MBIST on the final netlists pass | `runs/release_1_3.rst` |

Closed: release 1.3.1's metal-only ECO for `STATUS[7]` with its patch, tests, sign-off configuration and checks (`runs/status_abandoned_eco.rst`); the specification and interface with the plan of both clock trees and of the spare cells, the design review table (with C1 to C5 from the review of the clock plan and SP1 to SP6 from that of the spare-cell plan), the reference model, the RTL of both levels with the builder's fix and the top's testbench (12 runs in the design file and 17 more that abandon and stretch map builds, which also pass on the final netlists), a second testbench of the top for the accumulator command forward on every macro (2 runs, on RTL only, `runs/mutants.rst`) and the slice's own testbench (5 runs, on RTL only), mutants, equivalence of each level's final netlist with its RTL, the four-state reset simulation, both levels from synthesis to GDS with planned clock trees and spare cells, flat timing on sign-off's extraction, the scan shift and MBIST simulations, the spare-cell checks, the wire budget, the outline attempts and the tries of a changed structure for the die-area goal, the hand-off views with the spare maps and the notes (`make handoff`, `doc/integration.rst`, `doc/test.rst`), and a comparison of the abstract's pins, pin places, outline, macro places, grid straps and partition pins with release 1.2 (`make compare-release`).

Open, each in `tb/pending` with its figure: the clock trees' targets that the attempts missed (`runs/clock_distribution.rst`), namely the latest clock arrival of 4.147 ns at ss against 4.0 ns, the skew of 0.580 and 0.187 ns against 0.41 and 0.15 ns and the trees' power of 45.06 mW against 33 mW; the global routes before detailed routing, which leave 12 gcell edges over capacity at the top with 3 carrying a clock net, and 5 in the slice with 2; the outline against the die-area goal and the top's utilization. On the flow's own extraction, which the hand-off's SPEF carries, flat setup inside a slice is +0.064 ns; on sign-off's it is +0.272 ns (`runs/release_1_3.rst`). The 17 runs of the fix run on the netlists in the project's own simulation, not in sign-off's netlist simulation, which takes only the design file's twelve. Mutants that no test catches yet are listed with their reasons in `runs/mutants.rst`. The scan shift simulation runs without delays and no ATPG patterns exist. The slice's equivalence proof pairs the registers and lets them take the copies of their clock gates that its tree makes, and so does not look for glitches on the slice's clocks and resets (`tools/README.rst`, Equivalence).

## Documents

- `doc/specification.rst`: structure, clocking, pipeline, floorplan and budgets.
- `doc/interface.rst`: ports, packets, registers and memory maps, enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the test or run that covers each case.
- `doc/integration.rst`: the hand-off views, outline, pins, supplies, clock, port budgets, timing models, reset and power for chip integration.
- `doc/test.rst`: scan chains and memory BIST, with the pins, chain lengths and result bits that the test team needs.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the programs behind synthesis, layout, simulation and equivalence, with their versions.

## Building

The project needs the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Magic and Netgen, the programs named in `tools/README.rst`, and the machine's `signoff` command, which is the project's sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench of the slice and the top (lock, design, bench, coverage, mutants), every testbench again with two units per slice, the four-state reset simulation, the flow of every level through detailed routing, the early sign-off of each placed layout, the floorplan and scan check and the flow-result check of both levels, the runs of the fix on the final netlists, the scan shift and MBIST simulations, and equivalence of each level's final netlist with its RTL |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` of `pbc_slice` and `pbc`, each into its own folder under `build/signoff`, and the hand-off views, the scan shift and MBIST simulations, flat timing with the clock trees' targets, the clock tree report and power split, the four-state reset simulation, equivalence and the runs of the fix, with the floorplan and flow checks; `SIGNOFF_FLAGS=--release` applies the release bars, and `make -k signoff` goes on past a configuration that fails |
| `make flat-timing`, `make scan-sim`, `make mbist-sim`, `make handoff`, `make top-netlist-runs` | the project's own checks of the layout and the hand-off views for chip integration in `build/handoff/pbc` |
| `make clock-tree-report`, `make clock-power`, `make compare-release REFERENCE_BUILD=...` | both levels' routed trees at ss and ff; the trees' power from sign-off's power runs against 33 mW; the abstract's pins, pin places, outline, macro places, grid straps and the partition's pins against a build of an earlier release |
| `make spare-check` | the spare cells of both levels' final layouts: count, ties, chains and coverage, and a copy of the slice without one cluster, which must fail |
| `make synth`, `make slice-final`, `make top-final` | single stages; each reruns only when the content of its inputs changed |

Misses that are known stand in `tb/pending` with their figures.
