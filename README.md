# Moorhen-PBC

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver, built in sky130hd at 110.592 MHz. It takes one tile of 8 by 16 photon counts per cycle from the array readout, masks disabled pixels, bins the tile into 2x2, 4x4, 8x4, 8x8 or 8x16 macropixels, normalizes each one by gain and ambient offset, and sends them to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates per-pixel ambient counts in eight SRAMs, builds a histogram once per frame and writes the next frame's enable map into four more, masking hot and ambient-saturated pixels. Four instances of one hardened partition (`pbc_slice`) do the per-column work under the top (`pbc`), with memory BIST and scan.

![Routed top level: the four slices at the bottom, the two macro rows above them, the shared control in the spine between the rows](doc/images/pbc.png)

## Status

Figures come from commits cb393f8 (top layout) and e7bc41c (partition sign-off) and the runs named in `runs/table.rst`. The partition `pbc_slice` is signed off: its whole `signoff run` gave SIGNOFF PASS in every mode at the slow and fast corners. The top `pbc` is routed to GDS with the four partitions merged. Its first whole `signoff run` passed timing in every mode, gate-level simulation, power and IR drop, but failed on two antenna nets and on the SRAM positions in the GDS (`runs/pbc_signoff.rst`). Both were fixed in the flow (commit 0e222eb), and on the final layout sign-off's slack, electrical and antenna checks pass (`runs/pbc_back_end.rst`), but no whole run has been repeated, so **the block as a whole is not signed off**. The fix changed the partition's abstract view and reran its back end; its whole sign-off has not been repeated on that rerun either. Flat timing across the levels has not been run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clock | 110.592 MHz (9.042 ns) at ss_100C_1v60 | partition (sign-off): setup slack +0.468 ns, hold +0.111 ns at ff_n40C_1v95, every mode; top (sign-off on the final layout, partitions by their views): setup +0.152 ns, hold +0.131 ns, every mode | `runs/pbc_slice_signoff.rst`, `runs/pbc_back_end.rst` |
| uncertainty | 270 ps setup, 50 ps hold | in the constraints of both levels; sign-off's `sdc` check passes at both (top: early run) | `make early` |
| I/O delays | pixel 3.6 ns, macropixel out 4.1 ns, test and BIST 4.5 ns | top constraints; partition budgets derived from them (specification, Port budgets) | `constraints/` |
| modes | func, mbist, shift, with full scan and clock gating | partition timed in all three at three corners, PASS | `runs/pbc_slice_signoff.rst` |
| throughput | one tile per cycle, 2,048 cycles a subframe | 2,048 (testbench `workload`) | `make bench` |
| latency | at most 12 cycles, tile to pins | 9 at full rate, 12 at most over all runs (also with 2 units) | `make bench`, `make bench-units2` |
| MBIST | March C- on both ports of all 12 macros, result per macro by packet | testbench `bist`: passes, and a stuck bit fails exactly its macro's bit | `make bench` |
| scan | 24 chains of at most 1,000 flops, none crossing a partition | partition 4 chains of 607 to 608, top 8 chains of 941 to 942, each slice's 4 chains through that slice only | `make floorplan-check` |
| outline | near 2.5:1, long edge at the bottom, inside 7 mm2 | 4,241.2 x 1,642.9 um, 6.97 mm2, 2.58:1 | `runs/pbc_column_floorplan.rst` |
| cells | about 20,000 per partition, 28,000 at the top | partition 15,151 with `NORM_UNITS` = 8 (the largest size), top 29,670 | `runs/synthesis.rst` |
| utilization | 60% in the partitions, 55% at the top | partition sized at 60%, 72.6% after repair; top 20.8% placed, a listed miss (the channels it needs to route) | `make floorplan-check` |
| channels | at most 25 um between partitions | 25.0 um | `make floorplan-check` |
| pins | data, clock, reset at the bottom in column and lane order; test pins on top | as required at both levels | `make floorplan-check` |
| layers | partitions met1 to met4, top met1 to met5 | as required in the flow settings | `make floorplan-check` |
| IR drop | 3% per rail: 1% partition, 2% top | partition 0.011% (0.2 mV at 23.6 mW); top passes its 2% with the supplies fed over all its met5 pins, not yet at real bumps | `runs/pbc_slice_signoff.rst`, `runs/pbc_signoff.rst` |
| sign-off | flat sign-off in every mode, MBIST simulation on all 12 macros | partition SIGNOFF PASS; top: whole run not repeated after the antenna and GDS fixes, flat timing not run; MBIST passes in the testbench on RTL and in sign-off's gate-level runs | this table |

Closed: the specification and interface, the design review table, the reference model, the RTL of both levels with its testbench (12 runs, coverage 100% of lines and 97% of branches in the partition, mutants in CI), equivalence of each level's last netlist with its RTL, the four-state reset simulation, the partition from synthesis to a signed-off GDS, the top from synthesis to a routed GDS with no router violation.

Open: the top's whole sign-off, flat timing across the levels, the scan shift simulation and the MBIST simulation on the netlists have not been run to a pass, and the top's utilization misses its target. Every known miss stands in `signoff/pending` with its figure.

## Documents

- `doc/specification.rst`: structure, clocking, pipeline, floorplan and budgets.
- `doc/interface.rst`: ports, packets, registers and memory maps, enough to verify from.
- `doc/design_review.rst`: the review of the plan, with the test or run that covers each case.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the programs behind synthesis, layout, simulation and equivalence, with their versions.

## Building

The project needs the sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout, Magic and Netgen, the programs named in `tools/README.rst`, and the machine's `signoff` command, which is the project's sign-off. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench at both levels (lock, design, bench), the testbench again with two units per slice, the four-state reset simulation, the flow of every level as far as it goes, the early sign-off of each placed layout, the floorplan and scan check, and equivalence of each level's last netlist with its RTL |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` of each level and the project's own checks |
| `make synth`, `make slice-final`, `make top-place` | single stages; each reruns only when the content of its inputs changed |

Misses that are known stand in `signoff/pending` with their figures.
