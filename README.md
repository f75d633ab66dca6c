# Moorhen-PBC

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver, built in sky130hd at 110.592 MHz. It takes one tile of 8 by 16 photon counts per cycle from the array readout, masks disabled pixels, bins the tile into 2x2, 4x4, 8x4, 8x8 or 8x16 macropixels, normalizes each one by gain and ambient offset, and sends them to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates per-pixel ambient counts in eight SRAMs, builds a histogram once per frame and writes the next frame's enable map into four more, masking hot and ambient-saturated pixels. Four instances of one hardened partition (`pbc_slice`) do the per-column work under the top (`pbc`), with memory BIST and scan.

![Routed top level: the four slices at the bottom, the two macro rows above them, the shared control in the spine between the rows](doc/images/pbc.png)

## Status

Figures come from the layouts of commit a68163e, which later commits rebuild unchanged, and from the runs named in `runs/table.rst`; the sign-off verdicts are those of commit 69e4300's sources. A second build from an empty folder gave the same DEF, netlist, SPEF and GDS at both levels.

**Sign-off passes at both levels.** The partition `pbc_slice` and the top `pbc`, with the four partitions merged into its GDS, each gave SIGNOFF PASS in a whole `signoff run` in every mode at the slow, typical and fast corners, DRC and LVS included (`runs/pbc_slice_signoff.rst`, `runs/pbc_signoff.rst`). Flat timing of both levels with their own extracted wires passes in every mode at ss and ff (`runs/flat_timing.rst`), and a scan shift simulation of the final netlists passes through all 24 chains (`runs/scan_shift.rst`). The RTL is frozen at commit 41443c0 (specification, RTL freeze). The project's own floorplan and flow checks still report the misses listed under Open below, above all the top's utilization, so not every target of the requirements is met.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clock | 110.592 MHz (9.042 ns) at ss_100C_1v60 | flat, both levels: setup slack +0.179 ns at ss, hold +0.102 ns at ff, every mode; sign-off with partition views: top +0.152 / +0.131 ns, partition +0.468 / +0.111 ns | `runs/flat_timing.rst`, `runs/pbc_signoff.rst`, `runs/pbc_slice_signoff.rst` |
| uncertainty | 270 ps setup, 50 ps hold | in the constraints of both levels; sign-off's `sdc` check passes at both | `runs/pbc_signoff.rst` |
| I/O delays | pixel 3.6 ns, macropixel out 4.1 ns, test and BIST 4.5 ns | top constraints, checked by sign-off's port budgets; partition budgets derived from them (specification, Port budgets) | `constraints/` |
| modes | func, mbist, shift, with full scan and clock gating | both levels pass sign-off in all three at three corners; flat timing passes in all three | `runs/pbc_signoff.rst`, `runs/flat_timing.rst` |
| throughput | one tile per cycle, 2,048 cycles a subframe | 2,048 (testbench `workload`) | `make bench` |
| latency | at most 12 cycles, tile to pins | 9 at full rate, 12 at most over all runs (also with 2 units) | `make bench`, `make bench-units2` |
| MBIST | March C- on both ports of all 12 macros, result per macro by packet | testbench `bist` passes on RTL, and on the final netlists of both levels in sign-off's gate-level runs; a stuck bit fails exactly its macro's bit | `make bench`, `runs/pbc_signoff.rst` |
| scan | 24 chains of at most 1,000 flops, none crossing a partition | partition 4 chains of 607 to 608, top 8 chains of 941 to 942; all 24 shift in simulation of the final netlists, and a chain broken on purpose fails | `runs/scan_shift.rst` |
| outline | near 2.5:1, long edge at the bottom, inside 7 mm2 (near 5.5 mm2 planned) | 4,241.2 x 1,642.9 um, 6.97 mm2, 2.58:1 | `runs/pbc_column_floorplan.rst` |
| cells | planned about 15,150 per partition and 90,300 in all as synthesized with `NORM_UNITS` = 8, the largest size (first estimates 20,000 and 108,000, made before the RTL); ceilings 30,000 and 56,000 | partition 15,151, top 30,925 | sign-off's `size` |
| utilization | 60% in the partitions, 55% at the top | partition sized at 60%, 72.6% after repair; top 20.8% placed, a listed miss (the channels it needs to route) | `make floorplan-check` |
| channels | at most 25 um between partitions | 25.0 um | `make floorplan-check` |
| pins | data, clock, reset at the bottom in column and lane order; test pins on top | as required at both levels | `make floorplan-check` |
| layers | partitions met1 to met4, top met1 to met5 | as required; the top's global route leaves 8 edges one track over the adjusted capacity (none over the raw track count), a listed miss; detailed routing has no violation | `runs/pbc_back_end.rst` |
| IR drop | 3% per rail: 1% partition, 2% top | partition 0.011%; top 1.015% (18.3 mV), fed at both ends of each met5 strap where the chip's ring meets the block | `runs/pbc_slice_signoff.rst`, `runs/pbc_signoff.rst` |
| sign-off | flat sign-off in every mode, MBIST simulation on all 12 macros | SIGNOFF PASS at both levels; flat timing, scan shift and MBIST on the netlists pass | `runs/pbc_signoff.rst` |

Closed: the specification and interface, the design review table, the reference model, the RTL of both levels with the top's testbench (12 runs; coverage at the top 98.5% of lines and 97.4% of branches) and the slice's own testbench (5 runs, on RTL only), mutants at both levels, equivalence of each level's last netlist with its RTL, the four-state reset simulation, both levels from synthesis to a signed-off GDS, flat timing, the scan shift simulation, the hand-off views (`make handoff`).

Open, each in `signoff/pending` with its figure: the top's utilization (20.8% against 55%), the global route's one-track overflows at the top, and the outline (6.97 mm2) against the die-area goal of 5.4 mm2. Mutants that no test catches yet are listed with their reasons in `runs/mutants.rst`. The scan shift simulation runs without delays and no ATPG patterns exist.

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
| `make ci` | the test command: testbench at both levels (lock, design, bench, coverage, mutants), the testbench again with two units per slice, the four-state reset simulation, the flow of every level through detailed routing, the early sign-off of each placed layout, the floorplan and scan check, the flow-result check, the scan shift simulation, and equivalence of each level's last netlist with its RTL |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` of each level, flat timing, the scan shift simulation and the hand-off views |
| `make flat-timing`, `make scan-sim`, `make handoff` | the project's own checks and the hand-off views for chip integration in `build/handoff/pbc` |
| `make synth`, `make slice-final`, `make top-place` | single stages; each reruns only when the content of its inputs changed |

Misses that are known stand in `signoff/pending` with their figures.
