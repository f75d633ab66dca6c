Design review
=============

Before design work the plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits and mode changes, and the timing, area and routing budgets. A second round worked further cases through the plan's packer, builder and prefetch rules, and a review of the routed layout added L1. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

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
