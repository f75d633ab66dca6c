# Moorhen-PBC

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver, built in sky130hd at 110.592 MHz. It takes one tile of 8 by 16 photon counts per cycle from the array readout, masks disabled pixels, bins the tile into 2x2, 4x4, 8x4, 8x8 or 8x16 macropixels, normalizes each one by gain and ambient offset, and sends them to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates per-pixel ambient counts in eight SRAMs, builds a histogram once per frame and writes the next frame's enable map into four more, masking hot and ambient-saturated pixels. Four instances of one hardened partition (`pbc_slice`) do the per-column work under the top (`pbc`), with memory BIST and scan.

![Routed top level: the four slices at the bottom, the two macro rows above them, the shared control in the spine between the rows](doc/images/pbc.png)

## Status

Release 1.5 (commit f6ab5f6, `runs/release_1_5.rst`) mends three faults of the map pages (`runs/map_pages.rst`). The swap becomes pending at the edge at which `HISTOGRAM` and `HOT_BIN` load, so a `STATUS` read in the build's end cycle shows it, and the next subframe's words are fetched again from the new page from that edge. Each map column keeps word 0 of the active page, so that a tile that passes a subframe's end without `pix_sof` while a swap is pending keeps the active page. A frame end starts no build while a build is pending or running or a swap is pending, so no build writes the page that a swap makes active. The top is laid out anew from that RTL, with each clock gate's balance cells behind the gate (`runs/clock_distribution.rst`). The top's testbench judges the outputs from the first edge of every reset after the run's first (`runs/reset_checks.rst`). The interface note states the normalization scale, the rules for a misplaced `pix_sof`, the build's timing and the first ambient gates exactly. Release 1.4 is commit aec2f09 (`runs/release_1_4.rst`), release 1.3.1 commit 4004541 with its metal-only ECO (`runs/release_1_3_1.rst`), and release 1.3 commit 9564888.

- `rtl/`, `tb/` and `model/` hold the design with the builder's staging register, `STATUS[7]`, the clock gates for power and the mended map pages. The 17 runs that abandon or stretch builds, the six runs of `STATUS[7]` and the nine runs of the map pages stand in `signoff/pbc.toml` and run on the final netlists of both levels in the project's own simulation (`make top-netlist-runs`).
- Both levels' clock trees are planned from the floorplan (specification, Clock distribution) and built cell by cell by the layout scripts (`flow/common/clock_tree.tcl`, `flow/pbc/cts.tcl`, `flow/pbc_slice/cts.tcl`). The spares are placed by `flow/common/spares.tcl`, checked by `make spare-check` and mapped in the hand-off.
- `signoff/pbc.toml` and `signoff/pbc_slice.toml` sign off the two levels.

Release 1.5 is commit f6ab5f6. The figures below come from its release run, `make -k -j3 signoff SIGNOFF_FLAGS=--release` on a clean checkout of f6ab5f6 in 48 min 46 s, whose layouts equal those of the same sources built in the working tree (`runs/release_1_5.rst`). CI passed on a clean clone of f6ab5f6 with an empty HOME in 37 min 19 s, beside the release run. The release runs use jobs of four threads. Earlier releases (1.4 aec2f09, 1.3.1 4004541, 1.3 9564888, 1.2 d5af112, 1.1.1 3615684, 1.1 d98b765, 1.0 b4b7cd8) had the same outline and pins.

**The block is not signed off. The outline target, the clock plan's own targets, the slice's overflow bound, the top's overflow and the current density of eight trunk nets are not met.** The partition `pbc_slice` gives SIGNOFF PASS. The top `pbc` passes 29 checks in every mode at the slow, typical and fast corners, DRC, LVS, IR drop, the antenna and clock checks and the power goal of 245 mW included, and fails `goals` on the die-area goal alone, a listed miss that the release bars count as failed. Flat timing, the power split, the trees' power bound, the scan shift and MBIST simulations, the four-state reset simulation, equivalence, the runs of the fixes on the final netlists, the spare-cell checks, the extraction agreement, the hand-off build and the comparison with release 1.4 pass. `make current-density` fails on eight of the top's clock trunk nets, whose long wires put more charge through their drivers' output stubs than the 0.14 um wire allows (runs, clock distribution), and passes everywhere else. The top's outline stays at 6.97 mm2 against the die-area goal of 5.4 mm2 (`runs/pbc_wire_budget.rst`, `runs/pbc_outline_attempts.rst`, `runs/pbc_structure_tries.rst`). The RTL was frozen at commit 41443c0 and changed five times after (specification, RTL freeze).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clock | 110.592 MHz (9.042 ns) at ss_100C_1v60 | flat, both levels on sign-off's extraction: setup slack +0.346 ns at ss, hold +0.107 ns at ff, every mode; sign-off with partition views: top +0.355 / +0.099 ns, partition +0.378 / +0.110 ns; the plan's floors of +0.20 and +0.05 ns are met | `runs/release_1_5.rst` |
| power | release 1.4: at most 245 mW at the workload, and at most 162 mW less the SRAMs' share | 226.9 mW (225.5 at release 1.4, 297.2 at release 1.3.1), 155.5 mW less the SRAMs (154.1, 170.7); sign-off's goal and `make power-split` | `runs/power_baseline.rst`, `runs/release_1_5.rst` |
| clock trees | release 1.4: at most 40.8 mW; the plan's target 33 mW | 40.35 mW: top 13.75 mW, each slice 6.65 mW (40.42 mW at release 1.4, 45.06 mW at release 1.3.1); the plan's target is a listed miss | `make clock-power` |
| clock insertion | the plan's target: latest clock pin at most 4.0 ns after `clk` at ss, flat; release bound 4.4 ns | 4.128 ns at ss (4.028 ns at release 1.4); a listed miss of the plan's target, within the bound | `make flat-timing` |
| clock skew | the plan's target: at most 0.41 ns at ss and 0.15 ns at ff; release bounds 0.65 and 0.22 ns | 0.597 ns at ss and 0.217 ns at ff (0.499 and 0.171 ns at release 1.4), since the gates' balance cells now stand behind the gates; a listed miss of the plan's target, within the bounds | `make flat-timing`, `runs/clock_distribution.rst` |
| current density | every wire and via at most the technology LEF's limit: supply at the workload and at ff, clock nets with every gate open | supply: worst 0.86 (a four-cut via4 at an SRAM ring, scaled to ff; 2.88 and 22 vias over at release 1.3.1); slice nets 0.95; eight top trunk nets at 1.02 to 1.19 (five at release 1.4), a listed miss | `make current-density` |
| uncertainty | 270 ps setup, 50 ps hold | in the constraints of both levels; sign-off's `sdc` check passes at both | `runs/release_1_5.rst` |
| I/O delays | pixel 3.6 ns, macropixel out 4.1 ns, test and BIST 4.5 ns | top constraints, checked by sign-off's port budgets; partition budgets derived from them (specification, Port budgets) | `constraints/` |
| modes | func, mbist, shift, with full scan and clock gating | both levels are timed in all three at three corners by sign-off, and flat in all three at ss and ff | `runs/release_1_5.rst` |
| throughput | one tile per cycle, 2,048 cycles a subframe | 2,048 (testbench `workload`) | `make bench` |
| latency | at most 12 cycles, tile to pins | 9 at full rate, 12 at most over all runs (also with 2 units) | `make bench`, `make bench-units2` |
| MBIST | March C- on both ports of all 12 macros, result per macro by packet | passes on all 12 macros on RTL and on the final netlists in 10,248 cycles, and a stuck cell in any one macro sets exactly that macro's result bit (`make mbist-sim`); BIST's accesses open the SRAM clock gates | `runs/mbist_simulation.rst`, `runs/release_1_5.rst` |
| scan | 24 chains of at most 1,000 flops, none crossing a partition | partition 4 chains of 607 to 608, top 8 chains of 988 to 989 (7,909 flops); all 24 shift in simulation of the final netlists with every clock gate opened by `scan_en`, and a chain broken on purpose fails | `runs/scan_shift.rst`, `doc/test.rst` |
| outline | near 2.5:1, long edge at the bottom, inside 7 mm2; die-area goal 5.4 mm2 | 4,241.2 x 1,642.9 um, 6.97 mm2, 2.58:1; pins, pin places, outline, macro places, the grid and the partition's pins as release 1.4 (`make compare-release`); the goal is not met, a listed miss | `runs/pbc_outline_attempts.rst`, `runs/pbc_structure_tries.rst` |
| cells | planned about 15,150 per partition and 90,300 in all as synthesized with `NORM_UNITS` = 8; ceilings 30,000 and 56,000 | partition 15,151, top 32,059 | sign-off's `size` |
| utilization | 60% in the partitions, 55% at the top | partition sized at 60%; top 22.4% placed, a listed miss | `make floorplan-check` |
| channels | at most 25 um between partitions | 25.0 um | `make floorplan-check` |
| pins | data, clock, reset at the bottom in column and lane order; test pins on top | as required at both levels | `make floorplan-check` |
| layers | partitions met1 to met4, top met1 to met5; release 1.4: at most 12 and 5 overflowing edges before detailed routing | the last global route before detailed routing leaves 65 gcell edges over the adjusted capacity at the top, 33 with a clock net (8 at release 1.4), and 11 in the partition, 5 with a clock net, against release 1.4's bounds of 12 and 5, both listed misses; detailed routing has no violation at either level | `make flow-check`, `runs/clock_distribution.rst` |
| IR drop | 3% per rail: 1% partition, 2% top; release 1.4: no worse than release 1.3 | partition 0.011%; top 1.068% (19.2 mV; 1.065% at release 1.4), fed at both ends of each met5 strap, which runs to the die's edge where the chip's ring meets the block | `runs/release_1_5.rst` |
| spare cells | (a chip team's hand-off need) | slice 340 spares in 20 clusters, top 4,046 in 238; farthest register from a complete cluster 133.4 um and 148.7 um (limit 150 um); every input tied, no spare on a chain (`make spare-check`) | `runs/spare_cells.rst`, `runs/release_1_5.rst` |
| sign-off | flat sign-off in every mode, MBIST simulation on all 12 macros | partition SIGNOFF PASS; the top OPEN on the die-area goal alone; flat timing, scan shift and MBIST on the final netlists pass | `runs/release_1_5.rst` |

Closed: release 1.5's mended map pages with their nine runs of the top's testbench and the corrected reference model (`runs/map_pages.rst`), the reset checks from the first edge of every later reset (`runs/reset_checks.rst`), the interface note's exact rules for normalization, a misplaced `pix_sof`, the build's timing and the first ambient gates, the gates' balance cells behind the gates, release 1.4's power measures with their plan, review and baseline (specification, Power; design review P1 to P11; `runs/power_baseline.rst`), the current-density check and the grid's entry vias, the flow's extraction equal to sign-off's with its agreement check (`runs/extraction_agreement.rst`), the release bounds on power, the trees and flat timing with their negative tests, and everything that release 1.3.1 closed: the specification and interface with the plans of both clock trees and of the spare cells, the reference model, the RTL of both levels and the top's testbench (12 runs in the design file and 32 more that abandon and stretch map builds, read `STATUS[7]` and test the map pages, which also pass on the final netlists), a second testbench of the top for the accumulator command forward and the slice's own testbench, mutants, equivalence of each level's final netlist with its RTL, the four-state reset simulation, both levels from synthesis to GDS, flat timing, the scan shift and MBIST simulations, the spare-cell checks, the wire budget, the outline attempts and the tries of a changed structure, the hand-off views with the spare maps and the notes (`make handoff`, `doc/integration.rst`, `doc/test.rst`), and the comparison with an earlier release (`make compare-release`).

Open, each in `tb/pending` with its figure: the current density of eight top trunk nets (`runs/clock_distribution.rst`); the clock plan's targets of 4.0 ns, 0.41 and 0.15 ns and 33 mW, with the skew at ff 3 ps under its release bound; the global routes before detailed routing, which leave 65 gcell edges over capacity at the top (8 at release 1.4; three layouts of release 1.5 gave 40 to 67) and 11 in the slice against release 1.4's bound of 5; the outline against the die-area goal and the top's utilization. A mutant of the map column survives the testbench, the map-page runs included (`runs/mutants.rst`), and the testbench's SRAM models cannot show the hazard that the SRAM gates' deselecting edge removes (design review P1). The 32 runs of the fixes and the map pages run on the netlists in the project's own simulation, not in sign-off's netlist simulation, which takes only the design file's twelve. The swap's steady rate after a build's end was seen to fail only on a mutated copy of the RTL, and the reset checks catch a late-clearing output register in two runs at 8 units and in none at 2 (`runs/map_pages.rst`, `runs/reset_checks.rst`). The scan shift simulation runs without delays and no ATPG patterns exist. The slice's equivalence proof pairs the registers and lets them take the copies of their clock gates that its tree makes (`tools/README.rst`, Equivalence).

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
| `make clock-tree-report`, `make clock-power`, `make compare-release REFERENCE_BUILD=...` | both levels' routed trees at ss and ff; the trees' power from sign-off's power runs against 33 mW and the release bound of 40.8 mW; the abstract's pins, pin places, outline, macro places, grid straps and the partition's pins against a build of an earlier release |
| `make power-report`, `make power-split`, `make current-density`, `make extraction-agreement` | both levels' power by unit and class with each gate's open share; the block's power and its share without the SRAMs against release 1.4's bounds; current density of both levels' supply wires and vias and strong nets against the technology LEF; the slice's worst paths on the flow's and sign-off's extraction; each with a negative target (`power-split-bad`, `current-density-bad`, `extraction-agreement-bad`, `clock-power-bound-bad`, `flat-bound-bad`) that must fail |
| `make spare-check` | the spare cells of both levels' final layouts: count, ties, chains and coverage, and a copy of the slice without one cluster, which must fail |
| `make synth`, `make slice-final`, `make top-final` | single stages; each reruns only when the content of its inputs changed |

Misses that are known stand in `tb/pending` with their figures.
