Design review
=============

Before design work the plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits and mode changes, and the timing, area and routing budgets. A second round worked further cases through the plan's packer, builder and prefetch rules, a review of the routed layout added L1, and the review of the structure for the 5.4 mm2 outline (specification, Structure for the 5.4 mm2 outline) added S1 to S9. B1 to B6 come from a review of the builder's fix for abandoned builds (specification, Map build timing), read against the interface note with the commonest cases first, then the abandon in every stage, reset, mode changes and two units per slice, then the flop, chain and timing budgets. C1 to C5 come from a review of the clock distribution plan (specification, Clock distribution), which worked the three modes, hold across branches and levels, the clock gates' enables, the SRAMs and the tracks of channel B through it. SP1 to SP6 come from a review of the spare-cell plan (specification, Spare cells), which worked the lattice and the counts at both levels, the ties and the checks that see the spares, and a fix of one new register through the metal-only ECO. Its first pass ended after SP1, and a second pass found SP2 to SP6. P1 to P11 come from a review of the power and current-density plan (specification, Power; Current density) against the requirements and the baseline of release 1.3.1, which recomputed the savings and worked the SRAM gates through a read, a write, MBIST and scan, the gates' enables, the trees' power and the check's currents. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame of 8 subframes, ambient gate 0. The map build ran during the next subframe, so gate 0 of the next frame added fresh row-0 counts before the histogram pass read them, and the clearing pass then erased the only new sample.
     - high
     - The build starts when the frame's last ambient write has landed and ends within 1,200 cycles, before the same gate comes round 1,984 cycles later.
     - ``frame_gate0``, ``frame_gate14``, ``frame_gate31``
   * - R2
     - 16-bit accumulators wrapped in frames over 2,056 subframes, so a saturated pixel read low and stayed enabled.
     - high
     - The add saturates at 65,535, a frame is 8 to 2,048 subframes, and a saturated accumulator disables the pixel.
     - ``saturation``
   * - R3
     - After BIST every macro held zeros while the map was still marked valid, so every pixel was masked for a frame. After reset the bin table was unknown, so the first tile's mode and the control outputs went unknown.
     - high
     - The end of BIST clears map valid, phase flags, build and bin-table valid as reset does; tiles take the default entry until the table is marked valid.
     - ``bist``, ``resets``, four-state simulation after reset
   * - R4
     - Last tile, a command changing gain set 0, then the next ``pix_sof`` tile in back-to-back cycles. Tiles still in normalization left with the new settings, and a bin-table write for tiles 0 to 15 missed the word already fetched.
     - medium
     - Datapath settings go through pending copies applied stage by stage with the next ``pix_sof`` tile; a memory write also patches every fetched copy of its word.
     - ``packets``
   * - R5
     - A 16-subframe frame after reset wrote, rather than added, phase 0 in both of its ambient gates, because the write rule ended only at the first clear.
     - medium
     - Each phase is written in its first ambient gate after reset or BIST and added to after that.
     - ``first_frame``
   * - R6
     - Tiles in 4x4, 8x4, 4x4, 4x4 packed into one beat tagged 4x4, so the histogram bank mapped most lanes to the wrong tile or bin.
     - medium
     - A beat closes when the next tile's mode differs.
     - ``modes``
   * - R7
     - About 540 nets had to cross macro row 1 vertically in 258 um of gaps (about 841 tracks).
     - medium
     - The bin-table word is held beside the map macros and one 8-bit entry travels with each tile; row 1 faces its read edge to the slices; the gaps are sized from a global route.
     - global routes of the top floorplans (runs, first floorplan and column floorplan): 8 tracks over the adjusted capacity on the final one, routed with no violation
   * - R8
     - 7 of the 8 or 9 port-1 address pins of each macro lie on the port-0 edge, so port-1 logic straddled every macro.
     - medium
     - Address registers and collars of both ports sit on the main edge; only the read-data flops sit at the read edge.
     - placed timing of the macro address and read-data paths at the slow corner, with the first-flop distance (runs, SRAM paths)
   * - R9
     - A 3,950 by 1,500 um die left about 33% utilization at the top against 55%.
     - medium
     - The outline is the smallest near-2.5:1 rectangle that routes, with channels sized from the synthesized cell area; utilization is measured at every floorplan.
     - floorplan check in CI
   * - C1
     - All tiles 8x8 with one idle input cycle after tile 1. Beats then hold tiles 3 to 6, 7 to 10 and so on, and one beat holds tile 63 of gate g and tiles 0 to 2 of gate g+1 under the tag of gate g.
     - high
     - A beat closes after tile 63 of every gate, so its tag's gate is true of every lane.
     - ``gaps``
   * - C2
     - A pixel reading 255 in every sample reaches only 255 per sample, never 65,535, so the ambient-saturation rule could never fire.
     - high
     - A pixel is disabled when its accumulator reaches 255 times its samples in the frame, as well as at 65,535.
     - ``saturation``
   * - C3
     - The ambient gate index lowered from 31 to 0 at the ``pix_sof`` right after a frame's last subframe. The next subframe's ambient reads met the running build, whose clears then erased the new samples.
     - high
     - A new ambient gate index takes effect only at a ``pix_sof`` with no build running or pending; otherwise the old index stays for that subframe.
     - ``map_rules``
   * - C4
     - The map word for tile 0 of the next subframe was fetched from the old page just before the build finished, so the first tiles after the swap were masked with the old map.
     - medium
     - Words fetched for the next subframe are fetched again when the swap becomes pending, and the swap happens at the first ``pix_sof`` tile after that.
     - ``map_rules``
   * - C5
     - Statistics taken after the mask: a hot pixel masked in one map sums to 0 in the next frame, is enabled again, and alternates from map to map.
     - medium
     - The statistics tap takes raw counts from the slice's input register, before the mask.
     - ``map_rules`` (a pixel hot for three frames stays masked)
   * - C6
     - Writing the entries of a few tiles and starting a subframe exposed power-up SRAM contents as bin-table entries for every other tile.
     - medium
     - ``CONTROL.BIN_TABLE_VALID`` is set by the host after all 2,048 entries are written, and cleared by reset and BIST; every tile takes the default entry until then.
     - ``map_rules``, ``packets``
   * - L1
     - ``bist_start``, 4.5 ns late at the pin, reached the map columns' prefetch enable, the ``pix_ready`` register and the BIST engine's clock gate through logic. Its 4.27 ns inside the block held only because the pin stands on the top edge over the control spine, beside that logic.
     - low
     - ``bist_start`` passes one register at the port, which feeds every one of those paths. A run starts one cycle later, and the interface note gives the start cycle with and without a run, in reset and after it.
     - testbench run ``bist``, start-cycle checks
   * - S1
     - Four 4x4 tiles of one gate: group 0 takes all eight shared values on the first and group 3 on the fourth. A relay of the shared values between neighbouring lane groups needs 84 nets towards group 0 and 28 towards group 3 at boundary 0 (56 and 56 at boundary 1), 112 in all, because a wire carries a value one way.
     - high
     - The relay was dropped and the wire plan counts the packer's 112 nets on every line of channel A.
     - wire plan; tries of the outline
   * - S2
     - Without the spine, the buses between the control in channel A and the control in channel B (about 190 nets without the 238-bit histogram) cross row 1 in 30 um gaps that the plan gave 10 to 20 commands each.
     - high
     - A spine of about 80 um stays in both rows for these buses.
     - tries of the outline
   * - S3
     - The configuration, ingress, join, lane group 0 and packer centre take about 194,000 um2 at 55%, about 2,800 um of an 80 um channel A, so they cannot stand above slice 0. At 5.4 mm2 the top's cells fill about 54% of the free area, not 46%.
     - high
     - The shared control stays in the middle. Channel A is sized from its cells as well as its wires (100 to 136 um), and the utilization figure is corrected.
     - wire plan; floorplan check of each try
   * - S4
     - Memory write to A0: the M port 0 bus carries the bin-table address and no write flag when the command targets an A macro, so a copy of that bus delayed by two edges writes nothing and reads the wrong word.
     - high
     - The copy of the command in the columns was dropped; A port 0 keeps the reply pipeline's stage 3.
     - testbench run ``packets`` (memory writes and reads of every macro)
   * - S5
     - The top has 7,534 flops for 8 chains of 1,000. The command copy (328) and a forward record pair per accumulator macro (256) would take it to 8,118.
     - medium
     - Only the records per macro are kept, about 7,790 flops; the flop count is checked at every synthesis.
     - scan chain check of the floorplan check
   * - S6
     - Turning M1 and M3 over puts their port 0 and seven of eight prefetch address pins towards the top strip: at least 81 nets cross row 2 in place of 33, and row 1 still carries 64.
     - medium
     - M1 and M3 keep their orientation.
     - wire plan
   * - S7
     - Gap A0-M0 is the only gap beside A0 and A1: the read data and tap of A0 (48), the tap of A1 (16), commands and M1's map words give 106 to 116 nets, which need about 50 um.
     - medium
     - The gaps beside M0 and M2 are planned at 50 um.
     - wire plan; tries of the outline
   * - S8
     - An 11 um top strip leaves 5.56 um above row 2's halo, where no rows are made, so row 2's read-data flops and the top-edge port buffers have no place.
     - medium
     - The top strip stays at about 20 um.
     - wire plan
   * - S9
     - Arithmetic of the first wire plan: a channel A total of 170 for 165, a row 2 gap minimum of 40 for 72, and the outline without the SRAM grid and row rounding.
     - low
     - Corrected in the wire plan, which now adds about 16 um of height for the grid and the rounding.
     - wire plan
   * - B1
     - Abandon in RESULTS. The builder's abandon stopped every stage but SUMS and RESULTS, so a build that a BIST run abandoned in RESULTS still shifted its histogram into ``HISTOGRAM`` and loaded ``HOT_BIN``, while ``build_done`` stayed low and its map was never used. A read of ``HISTOGRAM`` during RESULTS, with no abandon, returned another bin's value, since the registers shifted one bin a cycle.
     - high
     - Bins 16 to 1 collect in a staging register of 224 flops, and ``HISTOGRAM`` and ``HOT_BIN`` take them with bin 0 and the hot bin only at the edge that sets ``build_done``.
     - ``abandon_results_first``, ``abandon_results``, ``abandon_results_last``, ``abandon_reads`` (all four failed before the fix)
   * - B2
     - After a BIST run that met a build, the reference model accepted any histogram, even for a request long before the build could end, and it only noted reads of the results during a build. No run could see B1.
     - medium
     - The model keeps the range of the build's end edge and narrows it with every reply. Before that range the old values are checked exactly, inside it the old or the build's values and nothing else, and after an abandon the build's values only if it ended before the run's first cycle.
     - ``abandon_idle``, ``abandon_histogram``, ``abandon_count``, ``abandon_sums``, ``abandon_map``, ``abandon_finish``, ``abandon_end``, ``abandon_reset``
   * - B3
     - ``bist_start`` in cycle k in the last cycles of a build. The builder sees the run from cycle k+2, so a build that ends in cycle k+1 or earlier completes and keeps its results, though ``STATUS`` still showed it busy when ``bist_start`` was given. The interface note did not say where the boundary lies.
     - low
     - The interface note (Requests that meet) gives the boundary: a build that ends in cycle k+1 or earlier keeps its results, and one that would end later is abandoned, never a mix.
     - ``abandon_end`` (``bist_start`` in the end cycle), ``abandon_results_last``
   * - B4
     - The staging register's load enable was redundant, since the stream's 16 totals come in the 16 cycles right before the end with no stall. It cost an enable flop for each of the 224 bits.
     - low
     - The staging register shifts on every builder clock, as plain flops.
     - every run of the top's testbenches on the RTL with the change
   * - B5
     - Flop budget. The fix takes the top from 7,535 to 7,759 flops of the 8,000 that its eight chains hold. The accumulator units of the structure for the 5.4 mm2 outline would then need about 8,015.
     - low
     - The specification (Structure for the 5.4 mm2 outline) says so. The units are not in the RTL.
     - scan chain check of the floorplan check
   * - B6
     - No run made the builder's reads wait for a command in flight, so a build stretched by memory commands or by throttling with two units per slice was never abandoned.
     - low
     - Runs whose builds take memory commands and tiles while they run, abandoned while the reads of each pass wait, in RESULTS and in the end cycle, at 8 and at 2 units.
     - ``stretch_histogram``, ``stretch_map``, ``stretch_results``, ``stretch_end``, ``stretch_reads``
   * - C1
     - Row 2's read edge in the top strip. A1's port-1 read gate would move onto channel B's middle line, 550 um below its 32 flops, and drive its two leaves itself over about 0.77 mm: 0.9 ns and 0.7 ns of slew at ss. Six of the 24 read gates are so, and the clock pins of row 2's port 1 hang on channel B's taps with stubs of 0.65 mm through the gaps.
     - medium
     - A gate drives its leaves itself only where they lie within 150 um of it. Otherwise it drives ``clkbuf_16`` cells beside it, each over up to four leaves, and each driver's cell is then sized so that near parts come with the far ones. The strip's flops and clock pins take their leaves from channel B's taps, whose nets the balance counts like any other.
     - the tree stage's clock report and ``make clock-tree-report`` (slew and delay at every pin), ``make flat-timing`` (clock slew, ``sram_top`` setup), sign-off's ``clocks`` and ``electrical`` checks
   * - C2
     - The slice's root drives twelve taps over about 0.9 mm, 0.3 pF, so 0.45 to 0.5 ns of slew at ss against a 0.2 ns target. The top's ``clkbuf_8`` leaf with 24 flops and 260 um of wire carries 0.087 pF, 0.25 ns of slew. The estimate of the slice's insertion was about 0.3 ns low, and the 4.0 ns that it was compared with stood nowhere in the specification.
     - medium
     - The slice's tree starts from one root at the pin whose net feeds its taps on a trunk with a slew target of its own (Slice tree). Leaf cells are sized by load. The targets of the trees (insertion, skew, power) now stand in the specification, and the estimate gives the routed figures of the trials.
     - ``make clock-tree-report``, the slice's clock reports at every corner and mode (``make slice-clocks``), ``make flat-timing``
   * - C3
     - The slice feeds run from hub A to both slice pins of their side, 1.3 to 1.4 mm, 0.35 pF: 0.7 ns and 0.55 ns of slew at ss, more than the plan's 1.1 mm rule allows, and the pins' slew moves the views' insertion.
     - low
     - Kept. The slices' pins are the tree's earliest branches and take balance cells anyway, and the balance reads each pin's slew at each corner and the view's insertion at that slew. The trunk's rule is restated as about 0.2 pF or 0.8 mm of met5 for a 0.45 ns stage, with the longer sides and feeds allowed up to 0.55 ns of slew.
     - the tree report's block clock pins at ss and ff, the slice clock lines of ``make flat-timing``
   * - C4
     - Tracks. Channel B's met5 has about 34 tracks between straps, and the trunk's four nets at twice spacing take 8 of them (24%), channel A's five nets 10 of 28 (36%), not the plan's 3% of all layers.
     - medium
     - The trunk keeps met4 and met5 and twice spacing, since the spacing took 0.05 to 0.09 ns off each long stage in a trial, and the global route judges it: no more overflowing edges than the baseline's 32, and none with a clock net. The router may drop the spacing where an edge is full.
     - the route_global stage's overflow line, which counts the edges with a clock net, and the flow check of ``flow_pbc_overflow``
   * - C5
     - Clock gates' enables from afar. The builders', configuration's, join's and BIST's gates take the reset into their enable, and the column builders' enable comes from the sequencer 1.8 mm away, so a gate clocked 1.5 ns before its registers leaves those paths about 7 ns.
     - medium
     - The enable's setup is timed by sign-off in every mode, with the gate's own early clock, and the closing repair keeps 0.2 ns on it like any path. The clock tree report gives each gate's clock against its launching registers and the worst enable slack.
     - sign-off's ``slack`` check in func and mbist, ``make clock-tree-report``
   * - SP1
     - A spare flop's clock. "The nearest leaf" may be a leaf behind a clock gate: about 3,760 of the top's 7,759 registers sit behind gates, and a builder's gate is open only during a map build, so a new status bit clocked there misses every event outside a build. The leaf's wire to a cluster up to 150 um away, 200 to 250 um, is more than one pin of load.
     - high
     - The flop takes a leaf of the same clock as the register that the change adds (the ungated tree for an ungated register), the nearest of those, and the leaf's slew and the skew are judged on extracted wires.
     - the ECO's equivalence proof against the patched RTL, sign-off's ``clocks`` check and flat timing of the ECO
   * - SP2
     - After an ECO the cluster that gave a spare is no longer untouched, so a check of ties and coverage on the ECO's layout would fail, and the used flop stands on a chain that the scan check and description must count.
     - high
     - The ECO's spare check takes the list of used spares, coverage stays a figure of the base layout that the ECO keeps cell for cell, the chains are traced through the scan pins, and the floorplan check counts a spare flop once its scan input leaves the tie net.
     - ``make flow-check`` and ``make floorplan-check`` of the ECO, the scan shift simulation of its netlist
   * - SP3
     - Every input tied low. A register without reset built from ``sdfrtp_1`` needs ``RESET_B`` at 1, and an ``o21ai`` used as a NOR needs ``B1`` at 1, which the plan had no source for.
     - medium
     - The tie cell's ``HI`` output stays open until an ECO needs a 1, and a used gate's spare inputs go to a used input or to the level that does not control the gate.
     - the ECO's equivalence proof
   * - SP4
     - Chain room. The top's eight chains hold 7,759 of 8,000 flops, so 241 more fit, about 30 a chain, while the top carries several hundred spare flops, and "the nearest top chain" had no rule for a full chain.
     - medium
     - The plan gives the room of each chain, a new flop goes on the nearest chain with room, and a fix with more new flops needs a base-layer change.
     - the floorplan check's chain lengths (at most 1,000) on the ECO
   * - SP5
     - One ``conb_1`` drives the 38 input pins of its cluster and its tie net is dont_touch, so repair cannot split it if a fanout or capacitance limit binds.
     - medium
     - The plan states the load (38 pins over about 30 um), and sign-off's electrical check judges every tie net like any other net.
     - sign-off's ``electrical`` check at both levels
   * - SP6
     - Spare flops with a constant clock. A timer may count them as unclocked registers or their inputs as unconstrained endpoints, and the crossing check may see registers of no domain. A constraint on the spares fails at synthesis, which has none.
     - medium
     - The clock pins sit on the tie net, so the timer sees a constant and no register without a clock; no constraint names a spare. The plan lists how each check sees them.
     - sign-off's ``constrained``, ``crossings`` and ``structure`` checks at both levels
   * - P1
     - An SRAM port selected in one cycle and not in the next. The gate stops the macro's clock low, and the macro's control logic latches ``cs`` at the rising edge and holds the wordline and sense enable on while the clock is low, so the last row stays selected until the port's next edge. MBIST's port 1 pass reads a word on port 1 and writes it on port 0 a cycle later, and the ambient path reads on A port 1 at depth 2 and writes on A port 0 at depth 5. The testbench's SRAM models do not show it.
     - high
     - Each gated port takes one more edge after every selected cycle, with ``csb`` high, which deselects the port as the ungated clock did. A flop per port holds the select for that cycle.
     - ``bist`` and ``workload`` on RTL and final netlists, the MBIST simulation on all 12 macros, and each SRAM gate's open share in ``make power-report``
   * - P2
     - The map entry gate's enable starts at ``pix_valid`` (3.6 ns input delay) and the gate, with 84 flops behind buffers, is clocked about 1.5 ns early, which leaves 3.2 to 3.4 ns for the 3.7 ns of logic that the plan gave.
     - high
     - The gate stays, and the routed layout is timed on it: sign-off's setup check covers the enable in every mode. Should it miss, ``current_word`` goes back to the ungated clock.
     - sign-off's ``slack`` at the top, flat timing
   * - P3
     - The trees' bound of 40.8 mW. The plan's 42 mW after the gates leaves 1.2 mW to the leaf measure, but the top's leaves of more than twelve sinks are ``clkbuf_16`` for the clock-pin slew at tt, two ``clkbuf_8`` on half the load take as much as one ``clkbuf_16``, and swapping the top's 97 ungated ``clkbuf_16`` leaves would save about 1 mW.
     - high
     - Both trees build their leaves as ``clkbuf_8`` of at most 16 sinks and size them on placement estimates (``clkbuf_4`` up to 20 fF, ``clkbuf_16`` where a sink's slew passes 0.185 ns at ss), and the SRAM clock gates stand at their pins on the taps, which took most of the balance cells off the gate buffers. The top's leaves went from 408 ``clkbuf_16`` and 161 ``clkbuf_8`` to about 106, 571 and 70 ``clkbuf_4``; the slice gained 0.16 mW.
     - ``make clock-power`` (fails above 40.8 mW)
   * - P4
     - The block less the SRAMs at 162 mW. Recounted with 3 mW of leaves behind the new gates, the balance cells in front of the SRAM gates and the entry gate's fallback, the prediction is 160.6 to 162.2 mW, so the margin is not shown.
     - medium
     - The figure is measured on the routed layout, and the measures of P3 count toward it.
     - ``make power-split``
   * - P5
     - The SRAM clock pin's depth. A gate that drives one leaf puts the pin five cells below ``clk`` against six for a register, so the balance adds ``clkbuf_2`` cells in front of the gates at the full clock, which cost power and scale unlike the gate between ss and ff.
     - low
     - A gate that clocks a single SRAM pin stands at the pin, hung on the nearest tap in a leaf's place, and drives the pin, so the pin has a register's depth. Hung on a gate buffer these gates came 1 to 1.4 ns early and took 2 to 5 balance cells each.
     - ``make clock-power``, flat timing's skew at ff
   * - P6
     - The check's RMS current counted the two edges of a cycle twice: it gave CV times the square root of 8f/t, where two triangular pulses of charge CV give the square root of 8f/3t, so the 409 fF gate buffer net read 2.01 for 1.16.
     - medium
     - Each edge is a triangular pulse as wide as the routed slew. On release 1.3.1's top, 7 clock nets are over (worst 1.163) against 66 before.
     - ``make current-density`` on the baseline and on release 1.4
   * - P7
     - One ``inv_16`` signal net at 1.08, which the clock's rule would not cover.
     - medium
     - With the corrected pulse it reads 0.62.
     - ``make current-density``
   * - P8
     - The edge via's 7.17 mA is more than the edge macro's own 6.2 mA, so most of it is grid current that crosses the ring between straps, and more cuts lower that path's resistance and draw more current through it.
     - medium
     - The cuts are sized from sign-off's currents on a layout with the change, with room for the ff scaling.
     - ``make current-density`` on release 1.4's layouts
   * - P9
     - The LEF's limits hold at a junction temperature of 90 C, and the slow corner is at 100 C, where the limits would be about 0.7 of those at 90 C.
     - low
     - None. The slow corner is a timing corner, and the requirements give no junction temperature for lifetime, so the check takes the kit's limits at the temperature they state. Its report gives each ratio, so a derating can be read off.
     - ``make current-density`` (ratios reported)
   * - P10
     - Map port 1, the prefetch, is selected in 99.05% of the cycles, so its gate saves 0.08 mW and costs more in its own cell and branch.
     - low
     - Map port 1 stays on an ungated leaf.
     - ``make power-report``
   * - P11
     - The workload has no map build and no BIST, so the strong drivers of the builder's broadcasts and the BIST bus read no current, and the A ports, selected in 3.1% of its cycles, would be selected about 9.4% with one build a frame.
     - low
     - Strong-driver nets that the workload leaves below 1% of the clock are judged at one edge a cycle. The power bounds hold for the workload, as the Power section says.
     - ``make current-density``
