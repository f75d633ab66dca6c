# Moorhen-PBC

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver, built in sky130hd at 110.592 MHz. It takes one tile of 8 by 16 photon counts per cycle from the array readout, masks disabled pixels, bins the tile into 2x2, 4x4, 8x4, 8x8 or 8x16 macropixels, normalizes each one by gain and ambient offset, and sends them to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates per-pixel ambient counts in eight SRAMs, builds a histogram once per frame and writes the next frame's enable map into four more, masking hot and ambient-saturated pixels. Four instances of one hardened partition (`pbc_slice`) do the per-column work under the top (`pbc`), with memory BIST and scan.

![Routed top level: the four slices at the bottom, the two macro rows above them, the shared control in the spine between the rows](doc/images/pbc.png)

## Status

Release 1.1.1 is commit 3615684 (`runs/release_1_1_1.rst`). It puts the fix of release 1.1 for abandoned map builds into the form that the requirements set for an ECO, with the same layouts: the SHA-256 of both top layouts' final DEF, netlist and GDS are those of release 1.1 (`runs/release_1_1_1.rst`, `runs/pbc_eco_configuration.rst`).

- `rtl/`, `tb/` and `model/` hold the frozen design, whose layout is that of commit b6ff805, the closure layout. `make` builds it in `build/pbc` with the flow that built b6ff805, and holds its netlist and final DEF to their SHA-256. `signoff/pbc.toml` signs it off on its own layout.
- `eco/builder_abandon.patch` holds every change of the fix: the builder's staging register, after which `HISTOGRAM` and `HOT_BIN` change only when a map build ends, so that a build that a BIST run or a reset abandons in any stage leaves them as they were; the reference model's exact checks around a build's end; and 17 runs of the top's testbench that abandon or stretch builds (`runs/builder_abandon.rst`). `make` applies it to a copy of `rtl/`, `tb/` and `model/` in `build/pbc_eco/src` (`make eco-sources`), synthesizes the ECO's netlist from that copy, and runs the ECO's stages from the frozen top's routed database in `build/pbc_eco` (`flow/pbc_eco.mk`, `flow/pbc_eco/`), keeping every cell and wire that still serves (`runs/pbc_eco.rst`).
- `signoff/pbc_eco.toml` signs off the ECO: the top's limits, the patched copy's RTL, testbench and model, a `[frozen]` table against the frozen top's final layout (ports, pins, pin order, outline), and goals of its own on the cells and nets that it changes and on its slack against the frozen top's. The ECO's layout is the one that is handed off, and the project's own checks read it.
- `signoff/pbc_slice.toml` signs off the partition, whose layout is that of b6ff805 too.

The figures below come from the release run, `make -k signoff SIGNOFF_FLAGS=--release` on a clean checkout of 3615684 (`runs/release_1_1_1.rst`), and from the runs named in `runs/table.rst`. Release 1.1 (commit d98b765, `runs/release_1_1.rst`) had the same layouts with the fix in `rtl/`, and release 1.0 (commit b4b7cd8, `runs/release_1_0.rst`) had the same outline and is built from its own commit; its clock skew and route overflow are given below beside the ECO's.

**The block is not signed off, and the outline target is not met.** The partition `pbc_slice` gives SIGNOFF PASS. The frozen top `pbc` passes 29 checks and the ECO `pbc_eco` 30, in every mode at the slow, typical and fast corners, DRC, LVS and IR drop included, the ECO's `frozen` check and its own goals too, and each leaves `goals` open on the die-area goal alone (SIGNOFF OPEN in the working tree; the release bars count it as failed, so both end SIGNOFF FAIL in the release run). Flat timing, the scan shift and MBIST simulations, the four-state reset simulation, equivalence, the runs of the fix on the netlists and the hand-off build all pass on the ECO. The top's outline stays at 6.97 mm2 against the die-area goal of 5.4 mm2, and its utilization at 22.5% against 55%: a wire budget of every cut and three attempts at 5.38 mm2 found the channels about twice short of tracks there (`runs/pbc_wire_budget.rst`, `runs/pbc_outline_attempts.rst`), and three tries of a structure with one accumulator unit per macro missed by more and were reverted (`runs/pbc_structure_tries.rst`). The RTL was frozen at commit 41443c0 and changed once after, to register `bist_start` at the port; the builder's staging register came after as the ECO (specification, RTL freeze; Map build timing).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clock | 110.592 MHz (9.042 ns) at ss_100C_1v60 | flat, both levels of the ECO's layout: setup slack +0.235 ns at ss, hold +0.081 ns at ff, every mode; sign-off with partition views: ECO +0.211 / +0.087 ns, frozen top +0.212 / +0.084 ns, partition +0.468 / +0.111 ns | `runs/release_1_1_1.rst` |
| clock skew | not set by the requirements | across both levels 0.407 ns at ss and 0.149 ns at ff (0.403 and 0.146 ns before the ECO, 0.695 and 0.229 ns at release 1.0); each slice's mean within 0.118 ns before and 0.043 ns after the top's registers at ss | `runs/pbc_eco.rst`, `runs/clock_balance.rst` |
| uncertainty | 270 ps setup, 50 ps hold | in the constraints of both levels; sign-off's `sdc` check passes at both | `runs/release_1_1_1.rst` |
| I/O delays | pixel 3.6 ns, macropixel out 4.1 ns, test and BIST 4.5 ns | top constraints, checked by sign-off's port budgets; partition budgets derived from them (specification, Port budgets) | `constraints/` |
| modes | func, mbist, shift, with full scan and clock gating | both levels are timed in all three at three corners by sign-off, and flat in all three at ss and ff | `runs/release_1_1_1.rst` |
| throughput | one tile per cycle, 2,048 cycles a subframe | 2,048 (testbench `workload`) | `make bench` |
| latency | at most 12 cycles, tile to pins | 9 at full rate, 12 at most over all runs (also with 2 units) | `make bench`, `make bench-units2` |
| MBIST | March C- on both ports of all 12 macros, result per macro by packet | passes on all 12 macros on RTL and on the final netlists in 10,248 cycles, and a stuck cell in any one macro sets exactly that macro's result bit (`make mbist-sim`); the testbench's `bist` run checks the start cycle exactly | `runs/mbist_simulation.rst`, `runs/release_1_1_1.rst` |
| scan | 24 chains of at most 1,000 flops, none crossing a partition | partition 4 chains of 607 to 608, top 8 chains of 941 to 990 (7,759 flops); all 24 shift in simulation of the final netlists, and a chain broken on purpose fails | `runs/scan_shift.rst`, `runs/release_1_1_1.rst` |
| outline | near 2.5:1, long edge at the bottom, inside 7 mm2; die-area goal 5.4 mm2 | 4,241.2 x 1,642.9 um, 6.97 mm2, 2.58:1; the goal is not met, a listed miss | `runs/pbc_outline_attempts.rst`, `runs/pbc_structure_tries.rst` |
| cells | planned about 15,150 per partition and 90,300 in all as synthesized with `NORM_UNITS` = 8, the largest size (first estimates 20,000 and 108,000, made before the RTL); ceilings 30,000 and 56,000 | partition 15,151, ECO 31,732 (frozen top 31,574) | sign-off's `size` |
| utilization | 60% in the partitions, 55% at the top | partition sized at 60%, 66.2% placed and 71.0% of its core in cells at the end; top 22.5% in the ECO's final layout (20.7% placed in the frozen top), a listed miss for each | `make floorplan-check` |
| channels | at most 25 um between partitions | 25.0 um | `make floorplan-check` |
| pins | data, clock, reset at the bottom in column and lane order; test pins on top | as required at both levels | `make floorplan-check` |
| layers | partitions met1 to met4, top met1 to met5 | as required; the partition's last global route has no overflow; the frozen top's leaves 13 edges one track over the adjusted capacity (30 at release 1.0), and the ECO's incremental route 263 edges on the guides that the frozen top's routed edits left, none over the raw track count, a listed miss for each; global routes from scratch of the final databases, which only count, leave 7 edges (frozen top) and 2 (ECO); detailed routing has no violation | `make flow-check`, `make top-eco-overflow`, `runs/pbc_route_overflow.rst`, `runs/pbc_eco_configuration.rst` |
| IR drop | 3% per rail: 1% partition, 2% top | partition 0.011%; top 1.064% (19.2 mV), fed at both ends of each met5 strap, which runs to the die's edge where the chip's ring meets the block | `runs/release_1_1_1.rst` |
| sign-off | flat sign-off in every mode, MBIST simulation on all 12 macros | partition SIGNOFF PASS; the frozen top and the ECO each fail the die-area goal alone under the release bars, and the ECO's own goals pass; flat timing, scan shift and MBIST on the ECO's netlists pass | `runs/release_1_1_1.rst` |

Closed: the specification and interface, the design review table (with B1 to B6 from the review of the builder's fix), the reference model, the RTL of both levels with the top's testbench (12 runs; coverage at the top 98.5% of lines and 97.6% of branches by these alone), the builder's fix as an ECO in a patch of its own with 17 runs that abandon map builds in every stage of the builder, also with builds stretched by commands and tiles, which pass on the patched RTL at 8 and 2 units and on the ECO's final netlists (`make eco-netlist-runs`), and of which one fails on the frozen top's netlist as it should (`runs/builder_abandon.rst`, `runs/pbc_eco_configuration.rst`), a second testbench of the top for the accumulator command forward on every macro (2 runs, on RTL only, `runs/mutants.rst`) and the slice's own testbench (5 runs, on RTL only), mutants in every configuration, equivalence of each level's last netlist with its RTL (at the top the ECO's final netlist with the patched RTL), the four-state reset simulation, both levels from synthesis to GDS, the top's ECO on the routed frozen top with its report (`make top-eco-report`) and the same RTL through the whole flow without it for comparison (`runs/pbc_eco.rst`), flat timing, the scan shift and MBIST simulations, the wire budget, the outline attempts and the tries of a changed structure for the die-area goal (specification, Structure for the 5.4 mm2 outline, with its review), the clock balance between the levels (balanced on the routed tree, `runs/clock_balance.rst`), the hand-off views and notes (`make handoff`, `doc/integration.rst`, `doc/test.rst`).

Open, each in `signoff/pending` with its figure, for the frozen top (`pbc`) and for the ECO (`pbc_eco`): the outline against the die-area goal, the top's utilization, and the top's last global route, which leaves 13 gcell edges one track over capacity in the frozen top and 263 in the ECO's incremental route (`runs/pbc_route_overflow.rst`, `runs/pbc_eco_configuration.rst`); no overflow should remain before detailed routing. The 17 runs of the fix run on the netlists in the project's own simulation, not in sign-off's netlist simulation, which takes only the design file's twelve. Mutants that no test catches yet are listed with their reasons in `runs/mutants.rst`. The scan shift simulation runs without delays and no ATPG patterns exist.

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
| `make ci` | the test command: testbench of the slice, the frozen top and the ECO (lock, design, bench, coverage, mutants), every testbench again with two units per slice, the four-state reset simulation, the flow of every level through detailed routing and the ECO to its final layout with its report and the overflow count, the early sign-off of each placed layout, the floorplan and scan check and the flow-result check of the slice, the frozen top and the ECO, the runs of the fix on the ECO's netlists and the frozen top's, the scan shift and MBIST simulations, and equivalence of each level's last netlist with its RTL |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` of `pbc_slice`, `pbc` (the frozen top) and `pbc_eco` (the ECO), each into its own folder under `build/signoff`, and on the ECO the hand-off views, the scan shift and MBIST simulations, flat timing, the four-state reset simulation, equivalence and the runs of the fix, with the floorplan and flow checks of every configuration; `SIGNOFF_FLAGS=--release` applies the release bars, and `make -k signoff` goes on past a configuration that fails |
| `make flat-timing`, `make scan-sim`, `make mbist-sim`, `make handoff`, `make eco-netlist-runs` | the project's own checks of the ECO and the hand-off views for chip integration in `build/handoff/pbc` |
| `make top-final`, `make eco-sources`, `make top-eco-final`, `make top-eco-report`, `make top-eco-overflow` | the frozen top's layout in `build/pbc` (netlist and final DEF held to the SHA-256 of b6ff805's); the patched copy of the sources in `build/pbc_eco/src`; the ECO's layout in `build/pbc_eco`; the ECO's report of changed cells and nets, slack and clock skew against the frozen top; and the overflow of global routes from scratch of both final databases |
| `make synth`, `make slice-final`, `make top-place` | single stages; each reruns only when the content of its inputs changed |

Misses that are known stand in `signoff/pending` with their figures.
