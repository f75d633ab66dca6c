Moorhen-PBC specification
=========================

Moorhen-PBC is the SPAD pixel enable and binning controller of a 128x64 flash lidar receiver. It sits between the array readout and the histogram bank. Every cycle it can take one tile of 8 rows by 16 columns of 8-bit photon counts, mask disabled pixels, flag saturated ones, bin the tile into macropixels, normalize each macropixel and send it to the histogram bank on 32 lanes of 12 bits. Alongside, it accumulates ambient counts for every pixel, builds a histogram of them once per frame and writes the next frame's enable map, masking hot and ambient-saturated pixels.

The block is built in sky130hd at 110.592 MHz. Its ports, registers, packet formats and memory maps are given in the Moorhen-PBC interface note, which is part of this specification. This note gives the structure, the clocking, the floorplan and the budgets, and derives the main sizes and margins.

Clock and rates
---------------

A laser subframe is 32 range gates of 64 tiles, so 2,048 tiles, and 54,000 subframes per second at one tile per cycle set the clock:

    54,000 x 2,048 = 110.592 MHz, a period of 9.042 ns

There is one functional clock ``clk``, from the readout, and no asynchronous domain. MBIST runs at the same clock. Scan shift runs at 25 MHz (40 ns). Timing is closed at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 0.27 ns setup and 0.05 ns hold uncertainty, 5% on-chip variation on cells and nets, and 10% on the SRAMs, whose Liberty is typical only. Every SRAM figure therefore rests on a typical-only model and is an estimate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Held pins
     - Timed paths
   * - ``func``
     - 9.042 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_start`` = 0
     - functional paths and clock gates
   * - ``mbist``
     - 9.042 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - functional paths and the BIST engine and collars at speed
   * - ``shift``
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan chains, reset taken from the pin

Every mode has the full scan netlist and the clock gates in it.

Structure
---------

The top ``pbc`` holds four instances of one hardened partition, ``pbc_slice`` (``u_slice0`` to ``u_slice3``, slice 0 on the left), twelve SRAM macros and the top's own logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Module
     - Job
   * - ingress
     - top
     - ``pbc_ingress``
     - handshake, tile, gate, subframe and frame counters, throttling, the slot records
   * - configuration and status
     - top
     - ``pbc_config``
     - command decode, registers, settings broadcast, replies
   * - map control
     - top
     - ``pbc_map_control``, ``pbc_map_column``
     - pages and swap in the centre, the enable-map prefetch, the active page's word 0 and the bin-table words of slice s in its column
   * - memories
     - top
     - ``pbc_memories``, ``pbc_memory_column``
     - one column per slice with M(s), A(2s), A(2s+1) and their port multiplexers, under a narrow central control
   * - ambient accumulator
     - top
     - ``pbc_ambient_control``, ``pbc_ambient``
     - slot control and phase flags in the centre, read-modify-write of each accumulator macro in its column
   * - map builder
     - top
     - ``pbc_builder``, ``pbc_builder_column``
     - a central sequencer, and in each column the bit lengths, a partial histogram, the map word and the clears
   * - join
     - top
     - ``pbc_join``
     - 8x8 and 8x16 sums and two normalization pipelines of the slice's arithmetic
   * - packer
     - top
     - ``pbc_packer``, ``pbc_packer_group``
     - beat state in the centre, lanes 8s to 8s+7 in a group above slice s, replies
   * - MBIST
     - top
     - ``pbc_mbist``
     - March C- engine; the collars are in the wrappers
   * - input and mask
     - slice
     - ``pbc_slice_input``
     - input register, mask, saturation flags, 2x2 sums, statistics tap
   * - adder tree
     - slice
     - ``pbc_adder_tree``
     - 4x4 and 8x4 sums and enabled counts
   * - normalization
     - slice
     - ``pbc_norm_unit``
     - ``NORM_UNITS`` units of offset, gain and shift
   * - settings
     - slice
     - ``pbc_slice_settings``
     - pending and active settings
   * - feedthrough
     - slice
     - ``pbc_feedthrough``
     - registers lanes 8s to 8s+7 on their way to the pins

SRAMs, clock gates and the reset synchronizer sit behind the wrappers ``pbc_sram256``, ``pbc_sram512``, ``pbc_clock_gate`` and ``pbc_reset_sync``.

The sizing parameter is ``NORM_UNITS`` of ``pbc_slice``, from 2 to 8, set once as the module default through the package ``pbc_pkg``. The top reads the same constant for its throttling, so the two cannot disagree.

Pipeline and latency
--------------------

Every accepted beat and every extra cycle of a throttled tile is a slot, and every unit processes slots in order at a fixed depth. Depth d is the rising edge d cycles after the accepting edge.

.. list-table::
   :header-rows: 1

   * - Depth
     - Plain bins (slice)
     - Joined bins (top)
     - Memories and control
   * - 0
     - input register
     - input register
     - tile control, mask from the prefetch queue
   * - 1
     - mask, 2x2 sums, statistics tap
     - as plain
     - command decoded, register writes, M port 0 and A port 1 addresses
   * - 2
     - 4x4 and 8x4 sums
     - 8x4 sums
     - M and A macros sample
   * - 3
     - normalization stage A
     - join register
     - read-data flops
   * - 4
     - stage B
     - stage A
     - accumulator write or command address for A port 0
   * - 5
     - stage C
     - stage B
     - A macros sample port 0
   * - 6
     - slice output register
     - stage C
     - reply complete
   * - 7
     - packer
     - packer
     -
   * - 8
     - feedthrough register
     - feedthrough register
     -

The pins are sampled at depth 9, so a macropixel that leaves at once has a latency of 9 cycles and the packer may hold a beat for 3 more. With ``NORM_UNITS`` = 2, a 2x2 tile takes 4 slots and its last group is 3 slots late, so it reaches the pins at cycle 12 and its beat can wait no longer. A beat opened by group g therefore gets a budget of 3 - g cycles. Replies leave exactly at cycle 9.

Settings are applied per stage: each stage that reads a setting loads its active copy when the first tile of a new subframe reaches it. A tile thus keeps the settings it entered with, however long it stays in the pipeline.

Reset
-----

``rst_n`` is asserted asynchronously and released through the two-stage synchronizer ``pbc_reset_sync``. The synchronized reset goes to the top's registers and to each slice, which releases it through a synchronizer of its own, two edges later, so that no release path crosses the die in one cycle. ``pix_ready`` waits for the slices' release. The minimum reset is 2 rising edges with the clock running. Assertion clears every control register at once, so any length clears the state, and 2 edges give the synchronizers' flops a clock with the reset applied, which clears them for a clean release. The datapath registers have no reset. Their contents are never used without a valid bit, and every valid bit is reset.

The top's constraints take the hold check off the path from its synchronizer to each slice's ``rst_n`` pin, which lies inside the one clock. This is safe for the following reasons. Inside the slice, ``rst_n`` reaches only the asynchronous clear of the two flops of the slice's ``pbc_reset_sync`` (sign-off's crossing check of the partition holds the pin to that structure, and passes). A clear that arrives a cycle early or late changes nothing but the cycle in which the slice enters reset, and the slice leaves reset only through its own two flops, two edges after the pin is released, whatever the pin's timing. The ingress holds ``pix_ready`` low until that release has passed, so no transfer depends on the exact cycle.

No port accepts a transfer while the logic behind it is in reset. ``pix_ready`` is a register that is 0 in reset, and stays 0 until the first bin-table and map words are fetched after release. ``bist_start`` is ignored in reset, because it passes a port register that the synchronized reset clears. The outputs are registers that are 0 in reset. In ``shift`` mode ``test_mode`` takes the reset straight from the pin, so the tester controls it.

Memories
--------

All twelve macros are dual-port sky130_sram macros (port 0 read and write, port 1 read). M0 to M3 are sky130_sram_1kbyte_1rw1r_32x256_8 and A0 to A7 are sky130_sram_2kbyte_1rw1r_32x512_8. Their read data comes after the falling edge and goes straight into the wrapper's first flop, which loads only in the cycle after a read. The BIST collar is a multiplexer on the macro inputs after the functional input registers, so the read path has no BIST logic and the write path gains one multiplexer.

.. list-table::
   :header-rows: 1

   * - Port
     - Users, by priority
     - Depth at which the macro samples
   * - M port 1
     - map prefetch
     - ahead of the tile
   * - M port 0
     - command access and bin-table read (one slot each); builder map writes in free cycles
     - 2
   * - A port 1
     - ambient read; builder reads (never in an ambient gate)
     - 2
   * - A port 0
     - ambient write and command access (one slot each); builder clears in free cycles
     - 5

Because slot-owned accesses of one port happen at one depth, two slots never meet on a port. Each column holds its three macros with their multiplexers, accumulator adders and builder datapath, so that the wide read and write data of a macro never leaves the area above its slice; only narrow control, one 32-bit reply word per column and the partial histograms cross the die. The builder looks three cycles ahead at the slots in flight and only issues reads whose writes fall in free cycles. A command write to an accumulator is forwarded to an ambient read of the same word issued in the three following slots.

Map build timing
----------------

The build reads each of the 512 words of the eight accumulator macros twice (histogram, then map and clears). It starts once the write of the frame's last ambient tile has landed, and ends 1,030 to 1,200 cycles after that tile was accepted, plus up to 2 cycles for each memory command accepted while it runs, and up to one cycle for each cycle of an ambient gate that comes while it runs (only a subframe cut short brings one). The next ambient gate of the same index comes 2,048 - 64 = 1,984 cycles later at full rate, so in subframes of 2,048 tiles the build ends before it. A new ``AMBIENT_GATE`` is applied only when no build is running or pending, because a lower index could otherwise bring the next gate forward into the build. A frame end that comes while a build is pending or running, or while a swap is pending, starts no build, because the builder writes the page that is inactive at its start and a pending swap makes that page active.

The columns stream their partial histograms to the sequencer twice, after the histogram pass for the hot bin and after the map pass for the result registers. The second stream fills a staging register with bins 16 to 1, and ``HISTOGRAM`` and ``HOT_BIN`` take the staged bins, bin 0 and the hot bin together in the cycle that the build ends, the edge at which the swap becomes pending and the next subframe's prefetched words are dropped. A build that a BIST run or a reset abandons in any stage, RESULTS included, therefore leaves them as they were, and a read during a build never sees a mix of two builds. The staging register holds 224 flops without reset, which takes the top from 7,535 to 7,759 of the 8,000 flops that its eight chains hold. The staging register stands in ``rtl/`` from release 1.2; releases 1.1 and 1.1.1 added it by an ECO on the routed layout (RTL freeze).

The frame length sets how many samples each pixel gets, from 1 (8 subframes) to 256 (2,048 subframes). A pixel whose every sample is 255 reaches 255 x samples, at most 65,280, so the 16-bit accumulator cannot saturate in a legal frame. The builder therefore disables a pixel at 255 x samples (every sample saturated), and also at 65,535, which only a command can preload.

MBIST
-----

``bist_start`` is sampled by one register at the port, the BIST request, which alone feeds the ingress, the BIST engine and its clock gate, and the hold on the map prefetch. A run therefore starts a cycle after ``bist_start``, and a beat may still be accepted in that cycle.

March C- has 10 operations per word. Two passes over 512 words take 2 x 10 x 512 = 10,240 cycles, and the run waits for the pipeline to drain first (at most 12 cycles). All twelve macros run in parallel, and the 256-word macros idle for the upper half of each element. With the port register a run ends at most 10,400 cycles after ``bist_start``.

Scan
----

Scan uses 24 chains of at most 1,000 flops. Each partition has 4 chains (at most 4,000 flops) and the top has 8 (at most 8,000 flops). No chain crosses a partition boundary. The scan ports stand in the RTL of both levels with their outputs tied low, and the flops are replaced and stitched by location in the layout. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is ``scan_en``.

Port budgets
------------

The top's port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 9.042 ns
   * - ``pix_*`` in
     - 3.6 ns
     - 9.042 - 3.6 - 0.27 = 5.17 ns less setup
   * - ``pix_ready``
     - 3.6 ns
     - 5.17 ns
   * - ``mp_*``
     - 4.1 ns
     - 9.042 - 4.1 - 0.27 = 4.67 ns
   * - ``scan_*``, ``test_*``, ``bist_*``
     - 4.5 ns
     - 4.27 ns (35.23 ns in shift)

``bist_start`` drives only its port register, so its 4.27 ns covers the wire from the pin to that register and no logic.

The partition's budgets follow from the top's. A pin path gives up about 0.4 ns to the top's port buffer and the wire to the slice edge, which lies right above the pin band.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice
     - Reason
   * - ``pix_data``
     - 4.0 ns in
     - 3.6 ns at the pin plus 0.4 ns of buffer and wire
   * - ``tile_load``
     - 4.2 ns in
     - ``pix_valid`` pin, the AND with ``pix_ready``, buffers
   * - tile control, ``cfg_*``
     - 2.5 ns in
     - top register, wire of up to 600 um
   * - ``lane_*``
     - 3.5 ns in
     - packer register and its emit gating
   * - ``mp_*``
     - 4.5 ns out
     - 4.1 ns at the pin plus 0.4 ns of buffer and wire
   * - ``norm_*``, ``raw_*``, ``tap_data``
     - 4.5 ns out
     - join adders and packer multiplexers at the top
   * - ``cmd_word``
     - 5.5 ns out
     - command decode at the top
   * - test pins
     - 4.5 ns
     - as at the top

Floorplan
---------

Every wide pin sits on the bottom edge under the four slices, and the macros fill the area above them. The outline is banded, bottom up:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - pin band
     - the top's port buffers
   * - partitions
     - four slices side by side, channels of at most 25 um
   * - channel A
     - ingress, join, packer, feedthrough feeds, the read edge of row 1 and the accumulator adders
   * - macro row 1
     - A0 M0 A2 A4 M2 A6, mirrored so that the read edge faces the slices
   * - channel B
     - the main edges of both rows (address registers, collars, write data), map control
   * - macro row 2
     - A1 M1 A3 A5 M3 A7, unmirrored, so that the main edge faces down
   * - top strip
     - the read edge of row 2, the MBIST engine, scan and BIST pins

Slice s lies under M(s), A(2s) and A(2s+1), which hold its map words and its accumulators. The macro rows alone are 4 x 683.1 + 2 x 479.78 = 3,692 um wide, which sets the die's width near 3.8 mm. The height follows from the partitions at 60% utilization, the channel heights that the top's cells need at 55%, and the two macro rows of 416.54 um. The first outline sized this way (4.0 by 1.33 mm) did not route, because wide buses of the shared logic crossed the die in thin channels. The routed outline is 4,241.2 by 1,642.9 um (6.97 mm2, 2.58:1). The middle gap of both macro rows widens to a spine of 340 um that holds the shared control (configuration, ingress, join, builder sequencer), each column's logic is guided into the width of its own macros, and channel A is 190 um, channel B 235 um and the top strip 20 um, all sized from global routes. The test pins stand on the top edge over the spine, and each slice's scan pins above that slice. The area is then set by the wiring, not the cells, so the top's utilization is about 21%, far below its 55% target. A wire budget of every cut and three attempts at the 5.4 mm2 goal (floorplan sized from the budget, wider strap pitch with met5 free, units held in their columns) found the channels about twice short of tracks at that area, and three tries of a changed structure (below) missed by more, so the outline stays as routed. The floorplan scripts derive these sizes, and the utilization is measured at every floorplan.

Vertical wires cross a macro row only in the gaps between macros, on met2 and met4, because the macros block met1 to met4 and met5 runs horizontally. The nets that cross each row are counted and the gaps sized from a global route. The packed output climbs down through the slices as their feedthrough.

The partitions route on met1 to met4 with power straps and pins on met4. The top routes on met1 to met5 with power on met4 and met5, and its met5 straps cross the partitions and join their met4 straps. The block's highest layer is met5, so the chip's grid cannot reach it from above. The chip's supply ring meets the block at its left and right edges, and every met5 strap that spans the die is fed at its two ends. The IR-drop figures of the top use exactly these feed points.

Clock distribution
------------------

One clock, ``clk``, enters on the bottom edge between slices 1 and 2. At the top it clocks 7,909 registers, 85 clock gates (of which 20 clock one SRAM pin each), the map macros' four prefetch clock pins and the clock pins of the four slices, behind each of which the slice's own tree clocks 2,429 registers and 53 gates. The top's sinks lie in the floorplan's bands: about 1,500 in channel A, 4,000 in channel B, 1,900 in the spine's two rows, and 350 in the gaps and the top strip. Both trees are built by the layout scripts from this plan, cell by cell, and the tree builder's own synthesis is not used.

The top's trunk, taps and gate drivers are ``sky130_fd_sc_hd__clkbuf_16``, its leaves mostly ``clkbuf_8`` and the cells that balance it ``clkbuf_2``, beside the clock gates of the RTL. One cell type to a level gives every level one delay for one load, and the levels scale alike between corners, so that a tree balanced at ss stays close to balanced at ff. A ``clkbuf_16`` that drives more than about 0.2 pF at ss gives more than 0.45 ns and a slew over 0.35 ns, and extraction gives the trunk's met5 wire about 0.25 fF/um, which is 0.8 mm of met5. The sides, gate buffers and slice feeds run up to 1.1 to 1.4 mm, where they must reach, and take up to 0.55 ns of slew. A leaf drives up to 16 sinks within 200 um. It is built as a ``clkbuf_8``, which switches half the internal power of a ``clkbuf_16``, and is then sized on placement estimates at ss: a ``clkbuf_4`` where its net carries at most 20 fF, whose delay there is that of a ``clkbuf_8`` with 30 to 40 fF, and a ``clkbuf_16`` where the slew at a sink passes 0.185 ns, so that sign-off's clock-pin slew of 0.15 ns at tt keeps its margin. Two ``clkbuf_8`` on half the load each take as much internal power as one ``clkbuf_16``, so a heavy leaf is not split.

Top tree
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed
     - Drives
   * - root
     - 1
     - in the pin band above ``clk``
     - hub A, hub B and the slice feeds, up the channel between slices 1 and 2
   * - hubs
     - 2
     - at the spine's centre, hub A at the foot of channel A and hub B beside it, whose net climbs the spine to channel B
     - the side buffers of channel A and row 1 (hub A), of channel B and row 2 (hub B), and the gate buffers
   * - slice feeds
     - 4
     - at hub A
     - each the clock pin of one slice, along the foot of channel A; one feed for two slices took 362 fF, which its output stub could not carry (Current density)
   * - sides
     - 4 channel sides, 2 rows
     - at the hubs
     - a channel side drives the segment buffers of its inner and outer half, a row side its row's segment
   * - gate buffers
     - 16
     - at the hubs
     - the clock gates of the three taps of one half of a segment, moved onto the channel's middle line; one for the whole segment took up to 394 fF
   * - segments
     - 8 in the channels, 2 in the rows
     - on the channel's middle line, the inner one in the middle of its half and the outer one where the halves meet, or at the foot of the row
     - six taps along the segment, every 177 um, or four taps up the spine's centre, every 105 um
   * - taps
     - up to 56
     - on the segment
     - the leaf buffers of the sinks nearest to the tap, the top strip's through the gaps of row 2
   * - leaves
     - about 750
     - in the middle of their sinks
     - up to 16 register or SRAM clock pins within 200 um (x plus y)
   * - balance cells
     - about 150
     - in series at the input of an early branch, or of a part of the tree that is early as a whole
     - the next cell

Every register of the top is so six cells below ``clk`` (root, hub, side, segment, tap, leaf), and a gated one as many (root, hub, gate buffer, gate, driver, leaf), or one fewer where its gate drives its leaves itself. The trunk's nets (root, hubs, feeds, sides, gate buffers, segments) are routed on met4 and met5 only, with met5 along the channels, at twice the layers' spacing. The local nets (taps, leaves, gates) take the clock's layer range of the placement, met3 to met5.

The slew target is about 0.2 ns at ss at every register and SRAM clock pin and at every leaf's input, and up to 0.3 ns where a leaf carries 24 flops. The trunk's long nets reach 0.5 to 0.8 ns at ss, below the constraints' limit of 1.0 ns, which every pin of the tree must meet at every corner and mode.

Clock gates
~~~~~~~~~~~

The top's 85 gates are the 24 SRAM read gates (32 flops each), the 20 SRAM clock gates (one macro pin each, every pin but the map macros' prefetch port), the four column builders' (281 each), the builder sequencer's (600), two configuration gates (484 each), the configuration's command gate (382), two join units' (119 each), the join register's (83), the configuration register gate (28), the BIST engine's (37), and in each map column five slot-word gates (32 each) and an entry gate (116, the bin-table entries and the active page's word 0), and in each memory column the ambient tap delay's (64). The gates added for power are planned in the Power section. A gate stands one level below a side buffer, in place of a segment buffer, so that its sinks keep the depth of the taps' sinks. A gate with up to two leaves within 150 um drives them itself. Another drives buffers beside it, so that the weak gate cell drives no wire, each of which drives up to four leaves of one part of the gate's sinks. A driver's cell follows the way to the farthest leaf of its part, ``clkbuf_4`` within 150 um, ``clkbuf_8`` within 350 um and ``clkbuf_16`` beyond, so that near parts are not clocked before far ones. A gate that clocks a single SRAM pin stands instead at the pin, on the tap nearest to it in a leaf's place, and drives the pin itself, which gives the pin a register's depth. Hung on a gate buffer, these gates came 1 to 1.4 ns early and took up to five balance cells each, whose load slowed the gate buffers' long nets. The six read gates of row 2's port 1, whose flops lie in the top strip, so drive their leaves through the gaps of row 2 from channel B. The gates of a channel move onto the channel's middle line, and those of the spine's rows onto the spine's centre line, so that the gate buffers' nets have no long stubs.

A gate's clock pin is clocked about 1.5 ns before its registers at ss, since three levels of the tree and the gate's own balance cells lie behind it. That time is taken from the setup of the gate's enable, which a register of the same tree launches. The read gates' enables come from registers beside the gate, but the builders', configuration's, join's and BIST engine's gates take the reset into their enable, and the column builders' enable comes from the sequencer up to 1.8 mm away, so these paths keep about 7 ns. Sign-off's setup check covers them in every mode.

SRAMs
~~~~~

Each clock pin of the SRAMs but the map macros' prefetch port is driven by its own clock gate, which opens in the cycles in which the port is selected and the one after (Power, SRAM clock gates): ``clk0`` on the main edge in channel B, ``clk1`` on the read edge in channel A (row 1) or the top strip (row 2). The gate stands in the tree like any other gate, and the prefetch pins are sinks of the nearest tap's leaves like any register. The SRAMs read on the falling edge, so their clock arrives with the registers around them, and the read paths keep their half cycle.

Slices
~~~~~~

A slice's pin is three cells below ``clk`` (root, slice feed and a ``clkbuf_8`` just above the pin that drives the pin alone). The slice's constraints take a ``clkbuf_8`` as the pin's driver, so the pin sees the edge that the slice was closed with, and the balance's cells go in front of that buffer, never between it and the pin. Its registers are clocked at the pin's arrival plus the insertion delay that the slice's view gives at the pin's slew, which the balance below counts at each corner. The slices' own trees are built from the same kinds of clock buffers as the top's, so the two levels scale alike between corners.

Balance
~~~~~~~

The plan puts every sink at one depth, but the levels' nets differ in length, so the branches (taps, gates and slice pins) still differ by up to 1.2 ns at ss. Each branch therefore gets ``clkbuf_2`` cells in series at its input, placed as high in the tree as the counts of the branches below allow, so that an early part of the tree shares them. A clock gate's own cells stand behind it, between its output and its loads, where they toggle only while the gate is open. In front of the gates they took 0.61 mW of the top's tree at the workload, and behind them 0.08 mW (run record, Clock distribution). The count of each branch is chosen for both corners at once: it makes the largest gap to the latest branch, as a share of the skew that the corner allows (0.41 ns at ss, 0.15 ns at ff), smallest. No branch is taken more than a quarter of a corner's limit past the latest branch, so the balance does not add latency. The tree stage balances on placement estimates, twice. The repair on extracted wires balances again in routed edits, up to three rounds, because extraction slows the long trunk nets by about 0.4 ns at ss against the estimate, and routing the edited nets again moves arrivals by up to 0.3 ns. A round may also take off a branch's own cells where it has come out late. Between the stages the tree's cells and nets are dont_touch, so that no repair buffers, resizes or moves them, and the tree builder's own balancing is not run on it.

Estimate
~~~~~~~~

The stage delays below are the kit's Liberty at ss and ff on the placement's wire estimates, from a trial of this plan on the placed baseline. The route adds about 0.4 ns at ss, mostly on the trunk's long nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - ss (ns)
     - ff (ns)
   * - assumed driver and port net
     - 0.10
     - 0.04
   * - root
     - 0.30
     - 0.12
   * - hub B (its net climbs the spine), hub A
     - 0.38, 0.27
     - 0.16, 0.10
   * - channel side
     - 0.47 to 0.53
     - 0.20 to 0.22
   * - segment
     - 0.52 to 0.54
     - 0.20 to 0.21
   * - tap
     - 0.36
     - 0.14
   * - leaf
     - 0.39
     - 0.15
   * - channel B register, sum
     - 2.60
     - 1.04
   * - slice pin (root, slice feed)
     - 0.91
     - 0.36

A slice's registers come 1.8 to 2.1 ns at ss and 0.67 to 0.75 ns at ff behind its pin (Slice tree below), so about 2.8 ns and 1.1 ns after ``clk``. The balance brings the early branches up to the latest, which puts the latest register near 3.2 ns at ss on the estimate and, from the trials, near 3.6 to 3.9 ns once routed, against the target of 4.0 ns (Targets below), and about 1.3 to 1.4 ns at ff.

Tracks
~~~~~~

The trunk adds at most four nets to any cut of channel B (a side, a segment and up to two gate buffers, on met5), two to the spine's gap in each row (hub B's climb and the row's side on met4, with the row's segment), and two to the channel between slices 1 and 2 (the port's net and the root's, on met4). The local nets of taps, leaves and gates cross a cut where their sinks do. The wire budget leaves about 740 adjusted tracks at each cut of channel B and 880 in the spine's gaps, and the baseline's tree already crossed them with up to 18 and 19 clock nets, so the plan takes under 3% of any cut. Channel B is close to full along its length, so the trunk takes met5, which the signal routes there use least, and the global route of every attempt is held to the baseline's overflow with no clock net on an overflowing edge.

Slice tree
~~~~~~~~~~

The slice's pin is on its top edge, 389 um from its west side. Of its 2,429 registers 2,305 sit behind its 53 gates: 32 settings-table entries of 12 registers, eight settings set gates of 8 or 17, eight normalization units of about 80, and the input (256), pair (152), adder (175), output (104) and settings active-set (484) gates. So the slice's tree is planned around its gates, five cells deep from the pin:

- seven root buffers stand side by side just inside the pin, each driving two neighbouring taps of twelve on a met3/met4 spine along the slice's middle (the two outermost taps a root each, since their trunks are the longest), and each tap feeds the gates of one twelfth of the slice from west to east
- each gate drives one branch buffer, which drives leaf buffers of at most 20 registers of that gate within 200 um, none more than 150 um from its leaf, since a register 240 um off its leaf passed sign-off's 0.15 ns clock-pin slew at tt; the leaves are built as ``clkbuf_8`` and sized so that the slew at their registers stays within 0.185 ns at ss
- a gate whose branch would drive more than eight leaves or span more than 150 um is copied, each copy with the same enable, test enable and clock, and stands halfway between its leaves and the spine, so that no gate drives a long wire
- the 124 ungated registers get a small buffer in the place of a gate, so that every register is five cells below the pin (root, tap, gate, branch, leaf)
- early gates get ``clkbuf_1`` cells in series at their input, and each gate's path is sized on the slow extraction rules so that its leaves come with the latest, except the ungated registers that face the ports, which aim halfway between the mean and the latest so that the feedthrough's inputs keep their hold

The seven roots put about 52 fF on the pin, which the top's slice feed drives. The slew target is 0.2 ns at ss at every pin of the tree below the roots. The slice's registers then come about 1.8 to 2.1 ns after its pin at ss (2.25 to 2.49 ns with the stock tree) and 0.67 to 0.75 ns at ff. The settings table's gates are clocked about 1 ns before their registers at ss, against 1.7 ns with the stock tree, which the enable's setup pays.

The view of each corner carries the insertion behind the pin, written in a session of its own, so that the top's balance and flat timing see each corner's own delays.

Targets
~~~~~~~

Flat, over both levels, with the assumed driver at ``clk``: the latest clock arrival at a register or SRAM clock pin at most 4.0 ns at ss, the skew over every register and SRAM clock pin at most 0.41 ns at ss and 0.15 ns at ff, and at least +0.20 ns of setup and +0.05 ns of hold slack in every mode, at each level in sign-off and flat. The clock trees of the top and the four slices together take at most 33 mW at the workload, counted as their cells' internal power and their nets' switching. The global route before detailed routing overflows no more gcell edges than the stock tree's 32, and no clock net crosses an overflowing edge. ``make flat-timing`` checks the timing figures, ``make clock-power`` the power, and the global route stage counts the edges.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fix found after the base layers are made can be wired in the metal layers alone. A cluster holds what a fix in this design is made of: a register with the design's asynchronous reset and scan input, the gates of the control's decodes and muxes, drivers for a few hundred um of wire, and diodes for the nets that an ECO routes again.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Number
     - Serves
   * - ``flop0``, ``flop1``
     - ``sdfrtp_1``
     - 2
     - a new control or status bit, reset like its neighbours and stitched into a chain
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``nand2_1``, ``nor2_1``
     - 4
     - decodes, set and clear terms
   * - ``nand2``
     - ``nand3_1``
     - 1
     - a three-input decode
   * - ``aoi0``, ``oai0``
     - ``a21oi_1``, ``o21ai_1``
     - 2
     - a hold term (q and not clear, or set) in one cell
   * - ``mux0``
     - ``mux2_1``
     - 1
     - a read-data or next-state select
   * - ``xnor0``
     - ``xnor2_1``
     - 1
     - a compare or a polarity fix
   * - ``inv0``, ``inv1``, ``inv2``
     - ``inv_2``, ``inv_2``, ``inv_4``
     - 3
     - polarity, and a driver for a long net
   * - ``buf0``
     - ``buf_4``
     - 1
     - a repeater on up to about 400 um of met2 or met3
   * - ``diode0``, ``diode1``
     - ``diode_2``
     - 2
     - antenna protection of a gate on a rerouted net
   * - ``tie``
     - ``conb_1``
     - 1
     - holds every input of the cluster (not counted as a spare)

A cluster therefore has 17 spares and takes about 143 um2. Its instances are named ``spare_cNNN_ROLE``, with NNN the cluster's number in its level, and its tie net ``spare_cNNN_low``.

Where and how many
~~~~~~~~~~~~~~~~~~

No register of a level may lie more than 150 um (Manhattan) from a complete cluster, measured from the register's origin to the farthest cell of the cluster. A lattice of points whose rows are r apart, with points 2r apart in a row and alternate rows shifted by r, leaves no point of the plane more than r from a lattice point, and rows closer than r keep that bound. With r = 120 um a cluster spread of up to 30 um still meets 150 um. Each level takes the lattice over its core, with the points beyond the core's edge moved onto it.

- In the slice the registers fill the whole area, so every point is kept. Its rows stand at 0, 100, 220 and 320 um, off the band of the clock spine along the slice's middle (y of about 130 to 190 um), where the global route is fullest. That gives 20 clusters and 340 spares a slice, 2.2% of its 15,151 synthesized cells against the 1% floor (152).
- At the top a point inside a macro or slice moves to the nearest edge of the macro's halo plus 20 um, so that no cluster fills a channel between two slices (at most 25 um), and is dropped if that is blocked too. No cluster stands in the pin band. A point is kept only where a top register of the first placement lies within 150 um. The registers fill channels A and B, the spine, the top strip and the gaps, so 228 points are kept, and the coverage pass below adds 9 clusters: 237 clusters and 4,029 spares, 12.8% of the top's 31,333 synthesized cells against the 2% floor (629).
- The clusters are placed as fixed cells after the scan chains are stitched and before the cells are spread for the last time (the slice's timing-driven placement, the top's second placement). Each cell goes on a free site of its row with a free site on either side, so a cluster stays within about 30 um and its tie cell keeps the padding that every ``conb_1`` gets. The cells placed afterwards flow around them.
- After legalization the flow measures the coverage again, and a register still beyond 150 um gets a cluster at its own place, legalized with every other cell locked.

Clusters and tie nets are marked dont_touch, so that no repair, resize, buffer removal or the clock tree builder changes them.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

Every input of a spare, the flops' ``CLK``, ``RESET_B``, ``SCE`` and ``SCD`` included, is tied low by its cluster's tie cell, and every output is open. The tie cell's ``HI`` output is open too, until an ECO needs a 1. A spare flop is therefore held in reset with a constant clock, takes no clock power, stands on no chain and toggles nothing. One ``conb_1`` drives the 38 input pins of its cluster over about 30 um. How the checks see the spares:

- equivalence: the spares drive nothing, so they are outside every compared cone, and a spare flop is an unmatched register with no fanout
- LVS and DRC: the spares are ordinary cells of the netlist and the GDS
- timing: the tie net is a constant, so the spare flops' clock pins are constant and their inputs are not timed; sign-off's constrained check finds no unclocked register, and its electrical check judges the tie nets' fanout, capacitance and slew like any other
- crossings: a spare flop has no clock domain and feeds nothing
- power: no switching, only leakage, a few uW a level
- scan: the chains and their description are traced through the scan pins, so the spares are not on them, and the floorplan check counts a spare flop only once its scan input leaves the tie net

``make handoff`` gives a spare-cell map for each level (instance, cell, x and y), and ``make flow-check`` checks the counts, the ties, the chains and the coverage at each level from the final layout and netlist.

Metal-only ECO
~~~~~~~~~~~~~~

An ECO that uses the spares changes no base layer: no cell is added, removed, moved or resized, and the fill stays. It may reconnect only the input pins of spares, the tie cells' outputs and the input pins of existing cells on the nets that the fix changes, and it lists every pin it reconnects.

- A spare flop takes its clock from a leaf of the same clock as the register that the change adds: a leaf of the ungated tree for an ungated register, or a leaf behind the same clock gate. Of those, the nearest leaf is taken. Its wire can reach 200 to 250 um, which is more than one more pin, so the ECO's timing on extracted wires and sign-off's clocks check judge the leaf's slew and the skew.
- The reset comes from the net of a neighbouring register of the same reset, and ``SCE`` from the net of the scan neighbour's ``SCE``. A register without reset takes ``RESET_B`` from the tie cell's ``HI``.
- A used gate's spare inputs move to a used input or to the level that does not control the gate (``HI`` for a NAND or the ``B1`` of an ``o21ai`` used as a NOR).
- The new flop joins the top chain of its scan neighbour. The earlier flop's ``Q`` net gains the spare's ``SCD``, and the later flop's ``SCD`` moves to the spare's ``Q``. The top's eight chains hold 7,759 flops of their 8,000, so they take about 30 more flops each and 241 in all. A flop goes on the nearest chain with room, and a fix with more new flops than that needs a base-layer change.
- The changed nets are routed on met1 to met3 with every other net's wiring held. met4, met5, via3 and via4 carry the power grid and the clock trunk and stay unchanged. A net that would break the antenna rule takes a spare diode of its cluster on the gate's input, or the router's own layer change near the gate, since no cell may be added.
- A changed net keeps its wire, and the router joins the new pins to it on met1 to met3 (a range set for those nets alone), so no net with a wire on met4 or met5 is tapped; a buffered copy of a signal serves where the net itself reaches those layers. The router otherwise routes anew, on any call, nets of a layout that it takes as unsound, so the top's final stage routes the finished layout once more, which leaves a fixpoint of the router. The ECO then merges its nets with every other net's wire from the base and checks the merged layout.
- A new term that would lengthen a critical path joins the register after it instead, when the interface allows: STATUS[7] is sampled with the read by a second spare register and joins the reply at depth 2, because a mux ahead of depth 1, 110 um from its driver on a path with 0.6 ns of slack, took 1.17 ns.
- The spare check of the ECO's layout takes the list of used spares, whose pins may leave the tie net. Coverage is a figure of the base layout, which the ECO keeps cell for cell.

Structure for the 5.4 mm2 outline
---------------------------------

The column floorplan routes at 6.97 mm2 because the top's buses, not its cells, fill channels A and B. This section is the plan of the top's structure for the die-area goal of 5.4 mm2. The function, the ports, the pipeline depths and the memory maps stay as above and as the interface note gives them.

Where the nets come from
~~~~~~~~~~~~~~~~~~~~~~~~

We counted the nets that cross each cut of the routed top of commit b6ff805 by the register or unit that drives them (the wire budget script with ``WIRE_BUDGET_BUSES``, grouped by ``scripts/bus_groups.py``). The worst lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Nets
     - Largest groups
   * - channel A, spine left
     - 416
     - packer inputs 112, lane groups 104, join 69, commands 58, settings 23
   * - channel A, slice 1 centre
     - 344
     - packer inputs 115, join 68, commands 55, lane groups 41, settings 23
   * - channel B, slice 2 centre
     - 579
     - memory column 301, map control 86, commands 70, builder sequencer 62, BIST 15, ambient control 16
   * - channel B, slice 1 centre
     - 505
     - memory column 213, map control 97, commands 73, builder sequencer 60
   * - row 1, gap M0-A2
     - 131
     - map control 57, memory column 52, commands 11

Of the 301 memory-column nets at slice 2's centre, 62 are the port 1 read data of A4 and A5 and 113 are the column's own logic, most of it the write data and operands of both macros, because one unit per column forms the read-modify-write and the builder's bit lengths of both macros' words. The packer's inputs are one 112-bit bus that reaches all four lane groups. The lane groups' 104 nets at the spine's left side are lane group 1's lanes on their way to slice 1, whose group was placed in the spine. The commands are the reply pipeline's stage 3 (address and data to A port 0 of every column, 41 to 47 nets) and the command word from slice 0 to the configuration in the spine.

Changes
~~~~~~~

- Accumulator units. Each accumulator macro gets a unit of its own (``pbc_accumulator``) with the macro's wrapper, its port 0 multiplexer, the read-modify-write of its two pixels, the command forward with its own two records, and the builder's bit lengths and enables of its two values. The unit's port 1 read data, operands and write data stay at the macro's own pins. Only the two bit lengths (10 bits), two enables and the command read word leave it. The memory column keeps M(s), the partial histogram, the map word and the choice of the reply word. The records per macro add 256 flops. That took the top from 7,534 to about 7,790 of the 8,000 that its eight chains hold, but with the staging register of the builder's results (Map build timing) it would come to about 8,015, over the chains' limit, so a later try of these units must first find flops to spare.
- Narrow spine. The middle gap of both rows narrows from 340 um to about 80 um. The configuration, the ingress and the join stay in the middle of channel A, and the builder sequencer, the ambient control, the MBIST engine and the map control's centre in the middle of channel B. The spine then carries only the buses between the two halves of the control across row 1 (about 190 nets without the histogram, which the configuration reads combinationally) and the control's buses to the top strip across row 2. Removing it altogether would put these nets into 30 um gaps.
- Lane group g and map column s stand over their own slice, as before.

We kept the packer's broadcast and the A port 0 command bus. A relay of the packer's shared values between neighbouring lane groups saves no nets, because a wire carries a value in one direction only: each boundary would need the values of the far slices towards group 0 and those of the near slices towards group 3, 112 nets in all, the same as the broadcast. A copy of the command's data in the columns would save 32 nets of channel B but needs the M port 0 bus's write flag and address driven for every memory command, and its 328 flops would take the top past 8,000 together with the accumulator units.

Macro arrangement
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, left to right
     - Orientation
     - Edge towards channel B
   * - 1
     - A0 M0 A2 A4 M2 A6
     - mirrored
     - main edge (port 0)
   * - 2
     - A1 M1 A3 A5 M3 A7
     - unmirrored
     - main edge (port 0)

The arrangement is that of the column floorplan. Row 1's read edges face the slices, so the map words of M0 and M2 and the ambient reads of the row-1 macros meet the slices' taps in channel A. M1 and M3 keep their read edge towards the top strip. Turned over, their port 0 (write data, read data for commands and bin-table reads, address and controls) and seven of their eight prefetch address pins would face the top strip, so at least 81 nets would cross row 2 in place of 33, and row 1 would still carry 64. Each A(2s) and A(2s+1) stand one above the other, so that their accumulator units face each other across channel B and the column's histogram stands between them.

Outline
~~~~~~~

Two rows of six macros are 3,692 um wide. We keep two rows rather than three, since a third row needs a third channel that every column's buses cross and gives an outline near 1.5:1. The bands from the bottom take 5.44 um of margin, a pin band of 21.76 um, the slices (320.96 um), channel A, row 1 (416.54 um), channel B, row 2 (416.54 um), a top strip and 5.44 um of margin. The top strip stays at about 20 um, because rows under 14 um beside a halo are dropped and the strip holds row 2's read-data flops and the test pins' buffers. The SRAM grid of 6.9 um and the row rounding add up to about 16 um of height. At 5.4 mm2 and a width of 3,851 um (five 30 um gaps) the die is about 1,402 um tall, which leaves about 180 um for channels A and B together. At that area the top's placed cells (about 501,000 um2 at the present outline) fill about 54% of the area left by macros, partitions and halos.

Wire plan
~~~~~~~~~

Tracks are the adjusted tracks of the wire budget (about 3.17 per um of channel height and 2.6 per um of gap width). We plan at most 80% of them in the channels and 90% in the gaps, the highest use that routes today. The planned nets start from the counts above and take out what each change removes. They are estimates, and the tries at placement and global route are the measurement.

.. list-table::
   :header-rows: 1

   * - Cut
     - Planned nets, by group
     - Planned total
     - Height or width at 80% or 90%
   * - channel A, slice 1 centre or the middle
     - packer inputs 112, commands 58, join 40, settings 23, lane groups 15, clock and test 15, taps 15, ingress 13, map control 10
     - 301
     - 119 um
   * - channel A, slice 0 or slice 3 centre
     - packer inputs 105, commands 10 to 67, settings 23, join 20, and the rest about 50
     - 208 to 265
     - 104 um
   * - channel B, slice 1 or 2 centre
     - memory column 120, commands 70, builder sequencer 65, map control 40, ambient control 16, BIST 15, ingress 13, clock and test 13
     - 352
     - 139 um
   * - channel B, slice 0 or slice 3 centre
     - memory column 60, commands 40, builder sequencer 30, map control 25, BIST 12, clock and test 13
     - 180
     - 71 um
   * - row 1 gaps beside M0 and M2
     - read data and tap of a row 1 accumulator macro 48, taps of a row 2 one 16, map words 32, commands 10 to 20
     - 106 to 116
     - 50 um
   * - other row 1 and row 2 gaps
     - read-modify-write or taps of one macro 16 to 48, map words of M1 or M3 32, commands up to 20
     - 48 to 100
     - 30 to 43 um
   * - spine, row 1 and row 2
     - the control's buses between channels A and B, and to the top strip
     - about 190
     - 80 um

Channel A is also sized by its cells: the configuration, the join, the ingress, the lane groups and the map columns take about 179,000 um2 as synthesized and grow to about 1.5 times that after repair, which at 55% needs 100 to 136 um of channel. Taken together (channel A of about 119 um, channel B of 139 um, a 20 um top strip, a spine of 80 um and two gaps of 50 um), the plan predicts an outline of about 3,950 by 1,475 um, 5.8 mm2 (2.7:1). It does not close at 5.4 mm2. What keeps channel B wide is the broadcast from the shared control to the four columns: the reply pipeline's stage 3 to A port 0 (41 to 47 nets), the builder sequencer's bus (read and clear addresses, tile, row, hot bin and saturation limit, 60 to 70) and the MBIST collar bus (12 to 15). What keeps channel A wide is the packer's broadcast (112), the command word from slice 0 to the configuration (58) and the cells of the shared control. Narrowing any of these changes when a unit sees a command, a build step or a result, and is not part of this plan.

Tries
~~~~~

We built the accumulator units and made three tries on outlines of 5.37 to 5.40 mm2, with the shared control in an 80 um spine widened into the channels, in a 190 um spine, and in a middle stripe without a spine. All three left 109,000 to 170,000 gcell edges short of tracks at global route. On the plan's own outline of 5.8 mm2 the units left more edges short than the column RTL (27,210 against 24,643), and on the present outline they ended the global route with more overflow (35 edges against 13). The units took only 15 to 30% off the memory columns' nets in channel B, where the plan counted on 60%. They were therefore reverted, and the Structure section above describes the RTL as built. The runs are recorded in the tries of the structure for the 5.4 mm2 outline (runs).

Power
-----

The block takes 297.2 mW at the workload in release 1.3.1, counted by sign-off's power check of the top at tt_025C_1v80 in ``func`` with each slice's own run (run record, Power baseline). The twelve SRAMs take 126.5 mW of it, 66.5 mW from their Liberty and 60 mW from the 5 mW per macro that the budgets add. The four slices take 25.15 mW each and the top's own cells 70.1 mW. Release 1.4 holds the block to at most 245 mW, the block less the SRAMs' share to at most 162 mW, and the clock trees of the top and the four slices to at most 40.8 mW, the stock trees' figure. The plan's 33 mW for the trees (Clock distribution) stays the target.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

- The SRAM Liberty gives one energy for each clock edge whatever ``csb`` and ``web`` are (13.8 pJ for a 512x32 and 9.6 pJ for a 256x32), and both clock pins of every macro ran on ungated leaves. So each accumulator macro took 6.16 mW and each map macro 4.30 mW, although the accumulator ports are selected in 3.09% of the workload's cycles and map port 0 in 6.20%. Only map port 1, the prefetch, is selected in nearly every cycle (99.05%).
- A register whose clock runs takes about 5 uW at the workload whether its data changes or not, and one behind a closed gate about 0.01 uW. The top clocked 3,998 registers in every cycle (23.6 mW): the memory columns' 4 x 365, the map columns' 4 x 283, the packer groups' 4 x 113, 388 in the configuration and 198 in the ingress. Its 3,763 gated registers took 1.45 mW.
- The slice's gates are open in 99% of the workload's cycles, except those of the settings table, so the slice's registers take 9.35 mW and there is little to gate.
- The trees took 45.06 mW: 17.83 mW at the top and 6.81 mW in each slice.

Measures
~~~~~~~~

The savings below are predicted from the baseline's figures, 5 uW for each register that a gate stops and the macros' energy per edge for each macro pin, with the open shares of a simulation of the workload on the new RTL.

.. list-table::
   :header-rows: 1

   * - Measure
     - What it touches
     - Predicted saving
     - Cost
   * - a gate on each accumulator clock pin and on map port 0, open in the cycles in which the port is selected and the one after
     - 20 ``sdlclkp_4`` and 20 flops in the memory wrappers; the top tree's SRAM leaves
     - about 46 mW on the eight accumulator macros (open about 6%), 7.6 mW on map port 0 (about 12%)
     - 470 um2; the SRAM pin moves from a leaf to a gate branch; the gate's enable has about 5 ns
   * - gates on top registers that hold between packets, outside ambient gates and between map words
     - 30 ``sdlclkp_4``: 20 map slot words (32 flops each, open 19.8%), 4 map entry groups (84, 12.4%), 4 ambient tap delays (64, 3.1%), the configuration's reply stages (382, 0.6%) and the join register (83, 0%)
     - 7.6 mW of registers, and the leaves behind the gates, about 4 mW
     - 680 um2 and 30 more gate branches in the top's tree; the map entry gate's enable comes from ``pix_valid`` through 3.7 ns of logic
   * - extraction of the flow equal to sign-off's
     - repair after routing, the slice's views, the hand-off's SPEF
     - none measurable in the slice (25.18 against 25.15 mW); repair no longer sizes against 10% more wire capacitance
     - none
   * - power recovery in the repair after routing, with the cells on paths under 0.45 ns of setup slack held
     - both levels' ``route_repair``
     - 0.06 mW in the slice (1,279 cells downsized)
     - 0.043 ns of the slice's setup slack
   * - leaves sized and grouped for sign-off's clock-pin slew at tt with the least power, and a wider rule for the stubs at the tree's strong drivers
     - both trees' leaves
     - the difference between ``clkbuf_16`` and ``clkbuf_8`` leaves, about half a leaf's internal power
     - more leaves; the stubs take more met1 and met2

Every new gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind the ``pbc_clock_gate`` wrapper, with ``scan_en`` as test enable, so that scan shift opens it in every mode, and MBIST opens the SRAM gates through the collar's own selects. A gate's registers hang on leaves of that gate alone (Clock distribution), so a closed gate stops its whole branch.

These measures are left out:

- The packer groups load in every cycle of 2x2 binning, and the SRAM wrappers' input registers, the collar's address and data and the builder's record stages (about 1,000 flops) load without a condition, so a gate would not close.
- The slice's gates are open in 99% of the workload's cycles.

The routed layout of release 1.4 takes 225.5 mW, and 154.1 mW less the SRAMs, with the trees at 40.42 mW (run record, Release 1.4). The prediction was 297.2 - 53.6 - 7.6 - 3 + 1 = about 234 mW for the block, where the 50 gate cells take about 1 mW, and about 161 mW for the block less the SRAMs, against the bound of 162, so the margin is small and is measured on the routed layout. The trees are predicted at about 43 mW with the gates' branches and the balance cells in front of the SRAM gates, so the bound of 40.8 mW needs the leaf measure as well. Map port 1, the prefetch, is selected in 99% of the cycles and stays ungated.

SRAM clock gates
~~~~~~~~~~~~~~~~

A macro samples its inputs at the rising edge and drives ``dout`` after the falling edge of the same cycle. The gate is a latch that is open while the clock is low, so in a selected cycle it passes the whole pulse and the read completes in its half cycle. The read-data flops load in the cycle after a read, as before, and the deselecting edge of that cycle leaves ``dout`` unchanged. The enable is the port's select at the collar's multiplexer (``csb`` inverted), which comes from the wrapper's registers through two or three gates, or the same select one cycle late from a flop. The macro latches ``cs`` at the rising edge and keeps the wordline and sense enable of the last row on while the clock is low, so a port that stopped after a selected cycle would hold its row open until its next edge, and a write on the other port to that word would meet it. The port therefore takes one more edge after every selected cycle, with ``csb`` high, which deselects it as the ungated clock did.

Each macro gate stands in the top's tree as any other gate, one level below a side buffer, and drives its pin through one leaf. That puts the pin one cell above the registers around it, and the balance brings it level with them, so the collar's hold does not change.

Power checks
~~~~~~~~~~~~

The bounds hold for the workload, whose 2,048-cycle subframes contain no map build and no BIST run. With one build a frame the accumulator ports would be selected in about 9% of the cycles. Sign-off's power check gives the block's figure, and its goal holds it to 245 mW. ``make power-split`` subtracts the SRAMs' instances in the top's power report and the 60 mW of the budgets, and fails above 162 mW. ``make power-report`` gives both levels by unit and class, with each register's gate and its open share and each SRAM port's selected share. ``make clock-power`` fails above 40.8 mW whatever ``tb/pending`` lists.

Current density
---------------

The technology LEF gives each layer's limits at a junction temperature of 90 C:

.. list-table::
   :header-rows: 1

   * - Layer
     - DC average
     - AC RMS
   * - met1, met2
     - 2.8 mA/um
     - 6.1 mA/um
   * - met3, met4
     - 6.8 mA/um
     - 14.9 mA/um
   * - met5
     - 10.17 mA/um
     - 22.34 mA/um
   * - mcon, via, via2, via3, via4
     - 0.36, 0.29, 0.48, 0.48, 2.49 mA per cut
     - none

``make current-density`` judges both levels after sign-off and fails on any ratio above 1:

- Supply wires and vias carry sign-off's static currents at the workload, from its IR check. They are judged against the DC limit at those currents and again scaled by the standard cells' power at ff over tt (1.12 at the top, 1.13 in the slice), because the higher current decides. A wire's limit follows its drawn width, and a via's its cuts.
- Clock nets are judged at two edges a cycle with every gate open, since BIST and map builds clock branches that the workload leaves idle. Each wire carries the charge of the load below it on the routed net, C times V for each edge, and each edge is a triangular pulse as wide as the routed slew t, so the RMS current is the average times the square root of 2/(3 f t), about 4.5 for a 0.3 ns edge. The higher of tt and ff decides. Wires are judged against the AC limit, vias by their average against the DC limit.
- Signal nets whose driver is x4 or larger are judged the same way at the workload's toggle rate, or at one edge a cycle where the workload leaves them below 1% of the clock (the builder's broadcasts and the BIST bus, which the workload does not run).

In release 1.3.1 the slice passes (0.05 on its supply and 0.95 on its nets), and the top fails in two places (run record, Power baseline):

- The met5 straps meet the met4 supply rings of the SRAMs (1.74 um wide) in single-cut vias, and sign-off's solver takes a macro's current in at the middle of each ring side, so the two straps beside the middle carry most of it. The vias at the edge macros carry up to 7.17 mA on VSS and 4.39 mA on VDD against 2.49 mA, 8.03 mA scaled, and 22 vias exceed the limit, 28 scaled.
- The stubs where the trunk's nets leave a ``clkbuf_16`` are 0.14 um met1 or met2, and they carry the whole net's charge: up to 0.99 mA RMS against 0.854 mA on a 409 fF gate buffer net, with 7 clock nets over (side, gate buffer, tap and slice feed nets of 310 to 409 fF).

The grid therefore changes where the met5 straps cross the macros' met4 supply bars. Where a strap crosses a bar of its own net within 30 um of the bar's middle, its single-cut via is replaced by one column of cuts along the bar at the same point, four on an SRAM ring side and three on a slice strap. Eleven cuts on a ring side took the met5 tracks over the macros' middle rows and left 219 gcell edges over capacity in the channels, and three left two entries at 1.04 of the limit at ff. The SRAM's own met4 stands 0.3 um from either side of its ring, so the column cannot be wider. Where such a ring side is the first met4 under the strap from the die's edge (A0, A1, A6 and A7 on VSS), a met5 piece as tall as the column runs from it to the edge, so that the feed reaches the column directly. The solver takes one via as one connection, so the cuts must stand in one via, not beside it. The straps, their other vias and the feed points are unchanged, and the release comparison admits the replaced vias and the added pieces by name, with this reason. A routing rule with wider met1 and met2 for the clock's strong drivers does not serve, because the router tapers such a net to the default width at every pin, so the stub at the driver stays 0.14 um. A trunk net whose wire carries more than about 320 fF (a gate buffer or slice feed that runs 1.4 to 1.65 mm from its hub) therefore stays over the limit at its driver's stub, since a second driver at the hub carries as much wire again and a repeater along the net would add a stage that the balance adds to every branch. Release 1.4 leaves five such nets, at up to 1.19 of the limit, a listed miss.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - cells
     - about 15,150 per partition with ``NORM_UNITS`` = 8, about 29,700 at the top, about 90,300 in all as synthesized (first estimates 20,000, 28,000 and 108,000, made before the RTL)
   * - flops
     - at most 4,000 per partition and 8,000 at the top (the scan chains)
   * - utilization
     - 60% in the partitions, 55% at the top over the area left by macros and halos
   * - IR drop
     - 3% per rail, shared as 2% at the top and 1% in a partition, since their drops add; 5 mW per macro at full access on top of its Liberty power
   * - throughput
     - one tile per cycle in 2x2 with 8 units, 2,048 cycles per subframe
   * - latency
     - 12 cycles from acceptance to the pins, 9 without waiting

RTL freeze
----------

The RTL was frozen at commit 41443c0. Both levels have been routed to GDS from it and taken through sign-off, and the testbench, coverage and mutant checks pass on it. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit message, and reruns the flow of every level it touches.

Changes after the freeze:

- ``bist_start`` passes a port register. A review of the landed layout found that the pin reached the map columns' prefetch enable through logic, as well as ``pix_ready`` and the BIST engine's clock gate, so its 4.27 ns budget held only because the pin stands over the control spine. The register makes a run start one cycle later (Moorhen-PBC interface note, Memory BIST). The change touches only the top, so the partition's layout and sign-off stand.
- The builder's results pass a staging register (Map build timing), so that an abandoned build leaves ``HISTOGRAM`` and ``HOT_BIN`` as they were. Releases 1.1 and 1.1.1 made this change as an ECO on the routed layout of the frozen design (commit b6ff805). From release 1.2 it stands in ``rtl/``, the testbench and the reference model, and the top is laid out anew from them with the same floorplan, pins, grid and macro places. The partition is not touched by it.
- ``STATUS[7]``, build abandoned, was added by release 1.3.1's metal-only ECO from the spare cells. From release 1.4 it stands in ``rtl/``, the testbench and the reference model, and both flops are ordinary registers of the top.
- Release 1.4 adds the clock gates of the Power section: one on each SRAM clock pin but the map macros' prefetch port, and 30 on top registers that hold in most cycles of the workload, for the power bound that the baseline of release 1.3.1 showed to be missed. The function at every port and register is unchanged, and the locked testbench and model pass on it. The partition's RTL is not touched.
- Release 1.5 mends three faults of the map pages that runs of the top's testbench showed against the interface note. The swap becomes pending at the edge at which ``HISTOGRAM`` and ``HOT_BIN`` load, and the next subframe's prefetched words are dropped there. Each map column keeps word 0 of the active page behind its entry gate, taken by every tile 0 and by command writes, for a tile that passes a subframe's end without ``pix_sof`` while a swap is pending, since the words fetched for that tile come from the new page. A frame end starts no build while a build is pending or running or a swap is pending. The partition's RTL is not touched.
