# Moorhen-PBC

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver, built in sky130hd at 110.592 MHz. It takes one tile of 8 by 16 photon counts per cycle from the array readout, masks disabled pixels, bins the tile into 2x2, 4x4, 8x4, 8x8 or 8x16 macropixels, normalizes each one by gain and ambient offset, and sends them to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates per-pixel ambient counts in eight SRAMs, builds a histogram once per frame and writes the next frame's enable map into four more, masking hot and ambient-saturated pixels. Four instances of one hardened partition (`pbc_slice`) do the per-column work under the top (`pbc`), with memory BIST and scan.

![Routed top level: the four slices at the bottom, the two macro rows above them, the shared control in the spine between the rows](doc/images/pbc.png)

## Status

Release 1.2 is commit d5af112 (`runs/release_1_2.rst`). It builds the top from `rtl/` again, now with the builder's fix for abandoned map builds in the RTL, and replaces both levels' stock clock trees by trees planned from the floorplan (specification, Clock distribution; `runs/clock_distribution.rst`).

- `rtl/`, `tb/` and `model/` hold the design with the builder's staging register, after which `HISTOGRAM` and `HOT_BIN` change only when a map build ends. The 17 runs that abandon or stretch builds stand in `signoff/pbc.toml` and run on the final netlists of both levels in the project's own simulation (`make top-netlist-runs`).
- The top's tree runs from the `clk` pin up the channel between slices 1 and 2 to hubs in channels A and B, then along the channels by side and segment buffers to taps and leaves, with the clock gates one level below the sides and the slices' pins two cells below `clk`. It clocks the latest register 4.3 ns after `clk` at ss, against 6.55 ns at release 1.1.1, but its skew and power are over the plan's targets. The slice's tree runs from seven roots at its pin along a spine of taps through its clock gates, copied where their registers spread. Both are built cell by cell by the layout scripts (`flow/common/clock_tree.tcl`, `flow/pbc/cts.tcl`, `flow/pbc_slice/cts.tcl`) and balanced for ss and ff at once, the top's again on its extracted wires.
- `signoff/pbc.toml` and `signoff/pbc_slice.toml` sign off the two levels. Release 1.1.1 (commit 3615684, `runs/release_1_1_1.rst`) kept the frozen design in `rtl/` and the fix as an ECO with its own configuration `pbc_eco`, its patch `eco/builder_abandon.patch` and its flow `flow/pbc_eco.mk`; those stand in that commit only.

The figures below come from the release run, `make -k signoff SIGNOFF_FLAGS=--release` on a clean checkout of d5af112 (`runs/release_1_2.rst`); the flat, clock and power figures come from the same layouts, and from the runs named in `runs/table.rst`. Release 1.1.1 (3615684), release 1.1 (d98b765, `runs/release_1_1.rst`) and release 1.0 (b4b7cd8, `runs/release_1_0.rst`) had the same outline and pins.

**The block is not signed off, and the outline target and four targets of the clock plan are not met.** The partition `pbc_slice` gives SIGNOFF PASS. The top `pbc` passes 29 checks in every mode at the slow, typical and fast corners, DRC, LVS, IR drop and the clock checks included, and fails `goals` on the die-area goal alone, a listed miss that the release bars count as failed, so that it ends SIGNOFF FAIL in the release run. Flat timing, the scan shift and MBIST simulations, the four-state reset simulation, equivalence, the runs of the fix on the final netlists, the hand-off build and the comparison with release 1.1.1 all pass. The planned trees clock the latest register 2.25 ns earlier at ss than release 1.1.1's, but miss the plan's targets for insertion, skew, the setup floor and power, each after six attempts (`runs/clock_distribution.rst`). The top's outline stays at 6.97 mm2 against the die-area goal of 5.4 mm2, and its utilization at 20.8% against 55%: a wire budget of every cut and three attempts at 5.38 mm2 found the channels about twice short of tracks there (`runs/pbc_wire_budget.rst`, `runs/pbc_outline_attempts.rst`), and three tries of a structure with one accumulator unit per macro missed by more and were reverted (`runs/pbc_structure_tries.rst`). The RTL was frozen at commit 41443c0 and changed twice after: to register `bist_start` at the port, and to add the builder's staging register, which release 1.1.1 carried as an ECO (specification, RTL freeze; Map build timing).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clock | 110.592 MHz (9.042 ns) at ss_100C_1v60 | flat, both levels: setup slack +0.123 ns at ss, hold +0.108 ns at ff, every mode; sign-off with partition views: top +0.190 / +0.095 ns, partition +0.375 / +0.105 ns; the plan's floor of +0.20 ns of setup is a listed miss | `runs/release_1_2.rst`, `runs/clock_distribution.rst` |
| clock insertion | the plan's target: latest clock pin at most 4.0 ns after `clk` at ss, flat, with the assumed driver | 4.305 ns at ss and 1.501 ns at ff, against 6.554 and 2.374 ns at release 1.1.1 and 6.157 and 2.248 ns with the stock trees on this RTL; a listed miss | `runs/clock_distribution.rst` |
| clock skew | the plan's target: at most 0.41 ns at ss and 0.15 ns at ff over every register and SRAM clock pin of both levels | 0.601 ns at ss and 0.202 ns at ff (0.407 and 0.149 ns at release 1.1.1), a listed miss | `runs/clock_distribution.rst` |
| clock power | the plan's target: the top's and four slices' trees at most 33 mW at the workload | 44.48 mW: top 18.07 mW (18.60 with the stock tree), each slice 6.60 mW (5.55), a listed miss | `make clock-power`, `runs/clock_distribution.rst` |
| uncertainty | 270 ps setup, 50 ps hold | in the constraints of both levels; sign-off's `sdc` check passes at both | `runs/release_1_2.rst` |
| I/O delays | pixel 3.6 ns, macropixel out 4.1 ns, test and BIST 4.5 ns | top constraints, checked by sign-off's port budgets; partition budgets derived from them (specification, Port budgets) | `constraints/` |
| modes | func, mbist, shift, with full scan and clock gating | both levels are timed in all three at three corners by sign-off, and flat in all three at ss and ff | `runs/release_1_2.rst` |
| throughput | one tile per cycle, 2,048 cycles a subframe | 2,048 (testbench `workload`) | `make bench` |
| latency | at most 12 cycles, tile to pins | 9 at full rate, 12 at most over all runs (also with 2 units) | `make bench`, `make bench-units2` |
| MBIST | March C- on both ports of all 12 macros, result per macro by packet | passes on all 12 macros on RTL and on the final netlists in 10,248 cycles, and a stuck cell in any one macro sets exactly that macro's result bit (`make mbist-sim`) | `runs/mbist_simulation.rst`, `runs/release_1_2.rst` |
| scan | 24 chains of at most 1,000 flops, none crossing a partition | partition 4 chains of 607 to 608, top 8 chains of 969 to 970 (7,759 flops); all 24 shift in simulation of the final netlists, and a chain broken on purpose fails | `runs/scan_shift.rst`, `doc/test.rst` |
| outline | near 2.5:1, long edge at the bottom, inside 7 mm2; die-area goal 5.4 mm2 | 4,241.2 x 1,642.9 um, 6.97 mm2, 2.58:1, pins, outline and macro places as release 1.1.1 (`make compare-release`); the goal is not met, a listed miss | `runs/pbc_outline_attempts.rst`, `runs/pbc_structure_tries.rst` |
| cells | planned about 15,150 per partition and 90,300 in all as synthesized with `NORM_UNITS` = 8, the largest size (first estimates 20,000 and 108,000, made before the RTL); ceilings 30,000 and 56,000 | partition 15,151, top 31,417 | sign-off's `size` |
| utilization | 60% in the partitions, 55% at the top | partition sized at 60%, 66.2% placed; top 20.8% placed, a listed miss | `make floorplan-check` |
| channels | at most 25 um between partitions | 25.0 um | `make floorplan-check` |
| pins | data, clock, reset at the bottom in column and lane order; test pins on top | as required at both levels | `make floorplan-check` |
| layers | partitions met1 to met4, top met1 to met5 | as required; the top's last global route leaves 12 gcell edges over the adjusted capacity (29 tracks), none with a clock net (32 edges, 12 with a clock net, with the stock tree), and the partition's 13 with its planned tree, listed misses; detailed routing has no violation at either level | `make flow-check`, `runs/clock_distribution.rst` |
| IR drop | 3% per rail: 1% partition, 2% top | partition 0.012%; top 1.116% on VDD (20.1 mV) and 1.101% on VSS, fed at both ends of each met5 strap, which runs to the die's edge where the chip's ring meets the block | `runs/release_1_2.rst` |
| sign-off | flat sign-off in every mode, MBIST simulation on all 12 macros | partition SIGNOFF PASS; the top fails the die-area goal alone under the release bars; flat timing, scan shift and MBIST on the final netlists pass | `runs/release_1_2.rst` |

Closed: the specification and interface with the plan of both clock trees, the design review table (with C1 to C5 from the review of that plan), the reference model, the RTL of both levels with the builder's fix and the top's testbench (12 runs in the design file and 17 more that abandon and stretch map builds, which also pass on the final netlists), a second testbench of the top for the accumulator command forward on every macro (2 runs, on RTL only, `runs/mutants.rst`) and the slice's own testbench (5 runs, on RTL only), mutants, equivalence of each level's final netlist with its RTL, the four-state reset simulation, both levels from synthesis to GDS with planned clock trees, the measurement of the stock trees that they replace (`runs/clock_baseline.rst`), flat timing, the scan shift and MBIST simulations, the wire budget, the outline attempts and the tries of a changed structure for the die-area goal, the hand-off views and notes (`make handoff`, `doc/integration.rst`, `doc/test.rst`), and a comparison of the abstract's pins, the outline and the macros' places with release 1.1.1 (`make compare-release`).

Open, each in `tb/pending` with its figure: the clock trees' targets that the attempts missed (`runs/clock_distribution.rst`), namely the latest clock arrival of 4.305 ns at ss against 4.0 ns, the skew of 0.601 and 0.202 ns against 0.41 and 0.15 ns, the setup floor of +0.20 ns (flat +0.123 ns and the top's sign-off +0.190 ns; every path meets timing) and the trees' power of 44.48 mW against 33 mW; the top's global route, which leaves 12 gcell edges over capacity, none with a clock net (32 with the stock tree), and the slice's, which leaves 13 with its planned tree; the outline against the die-area goal and the top's utilization. The 17 runs of the fix run on the netlists in the project's own simulation, not in sign-off's netlist simulation, which takes only the design file's twelve. Mutants that no test catches yet are listed with their reasons in `runs/mutants.rst`. The scan shift simulation runs without delays and no ATPG patterns exist. The slice's equivalence proof pairs the registers and lets them take the copies of their clock gates that its tree makes, and so does not look for glitches on the slice's clocks and resets (`tools/README.rst`, Equivalence).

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
| `make clock-tree-report`, `make clock-power`, `make compare-release REFERENCE_BUILD=...` | both levels' routed trees at ss and ff; the trees' power from sign-off's power runs against 33 mW; the abstract, outline and macro places against a build of release 1.1.1 |
| `make synth`, `make slice-final`, `make top-final` | single stages; each reruns only when the content of its inputs changed |

Misses that are known stand in `tb/pending` with their figures.
