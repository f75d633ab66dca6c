Moorhen-PBC interface
=====================

Moorhen-PBC takes one tile of 8 rows by 16 columns of 8-bit photon counts per cycle from the SPAD array readout and sends normalized macropixels to the histogram bank on 32 lanes of 12 bits. Configuration and status travel as packets on the same ports. This note gives what is seen at the ports, the registers and the memory maps, fully enough to verify the block from. All times are in cycles of ``clk``.

A slot is one cycle at the input. Every accepted beat (a tile or a command) and every extra cycle of a throttled tile occupies one slot, and the block processes slots in order.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. The bottom edge carries the data ports, the top edge the test ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Functional clock, 110.592 MHz (9.042 ns)
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released synchronously
   * - ``pix_valid``
     - in
     - 1
     - The readout offers a beat
   * - ``pix_ready``
     - out
     - 1
     - The block takes the beat offered in this cycle; driven by a register
   * - ``pix_data``
     - in
     - 1024
     - Tile: pixel (row r, column c) at bits ``[(8c+r)*8 +: 8]``; a command in bits ``[63:0]``
   * - ``pix_sof``
     - in
     - 1
     - The tile is the first tile of a subframe
   * - ``pix_cmd``
     - in
     - 1
     - The beat is a command packet, not a tile
   * - ``mp_valid``
     - out
     - 1
     - Output beat
   * - ``mp_status``
     - out
     - 1
     - The beat is a status reply in ``mp_count[63:0]``
   * - ``mp_count``
     - out
     - 384
     - Lane l at bits ``[12l +: 12]``
   * - ``mp_lane_valid``
     - out
     - 32
     - Lanes that carry a macropixel
   * - ``mp_sat``
     - out
     - 32
     - The lane's macropixel holds an enabled pixel with count 255
   * - ``mp_tag``
     - out
     - 16
     - First tile, gate, binning mode and subframe start of the beat
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional and MBIST use
   * - ``test_mode``
     - in
     - 1
     - Scan test mode; takes the internal reset from ``rst_n`` directly
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - Scan chains; chains 4s to 4s+3 run in slice s, chains 16 to 23 in the top
   * - ``bist_start``
     - in
     - 1
     - Requests a memory BIST run; sampled by one register at the port
   * - ``bist_done``
     - out
     - 1
     - The last BIST run has finished
   * - ``bist_fail``
     - out
     - 1
     - At least one macro failed the last BIST run

Handshake and reset
-------------------

A beat is accepted at a rising edge where ``pix_valid`` and ``pix_ready`` are both 1. ``pix_ready`` is low during reset, during BIST, while the map words of the next tile are still being fetched, and for the extra cycles of a throttled tile. A beat that is not accepted may change or be withdrawn.

``rst_n`` clears the block at once when it falls. It must stay low for at least 2 rising edges of ``clk``, with the clock running. Its release passes a two-stage synchronizer, so the block leaves reset on the second rising edge after ``rst_n`` rises. ``pix_ready`` then rises after the first map and bin-table words are fetched, at most 8 cycles later, and the first tile may be accepted in that cycle. ``bist_start`` is ignored in reset, in the cycles that Memory BIST lists. Reset does the following:

- Every register takes its reset value (see Registers). Outputs are 0.
- Tile, gate and subframe counters restart. The next tile is gate 0, tile 0, and the next ``pix_sof`` starts a frame.
- The enable map is marked invalid, so every pixel is enabled until the first map is built.
- The bin table is marked invalid (``CONTROL.BIN_TABLE_VALID`` = 0), so every tile takes the default entry.
- The phase flags are cleared, so each phase is written, not added to, until one of its ambient gates has been completed.
- A running or pending map build is abandoned.
- Tiles and commands in flight are lost. Their macropixels and replies never appear.

Reset does not clear the SRAMs, and only a word being written when ``rst_n`` falls may change.

Tiles
-----

The readout sends gates in order, 64 tiles per gate and 32 gates per subframe. Tile t of a gate covers array rows ``8*(t div 8)`` to ``8*(t div 8)+7`` and columns ``16*(t mod 8)`` to ``16*(t mod 8)+15``. Within a tile, row r and column c are local (0 to 7 and 0 to 15). Slice s takes columns ``4s`` to ``4s+3``.

The block counts tiles and gates. A tile accepted with ``pix_sof`` = 1 is gate 0, tile 0 of a new subframe. Every other tile follows the previous one, and the count wraps from gate 31, tile 63 to gate 0, tile 0. ``pix_sof`` is ignored on a command beat.

The map words and bin-table entries are fetched ahead of the tiles, assuming that a subframe has exactly 2,048 tiles and that ``pix_sof`` comes on the tile after the last one (or on the first tile after reset or BIST). If ``pix_sof`` comes anywhere else, the counters restart, but that tile takes the map word fetched for the tile that would have followed, with the page and map valid in effect before it, also when it swaps pages, and it and the next 15 tiles take the bin-table entries of the group of 16 of the tile that would have followed or of the group after it (which of the two is not specified). The map words are then fetched again, so ``pix_ready`` falls for up to 4 cycles. A subframe advances the subframe index only through ``pix_sof``. Tiles accepted before the first ``pix_sof`` after reset or BIST are counted from gate 0, tile 0, but belong to no frame and take no ambient statistics.

Bin table and binning modes
---------------------------

Each tile of each gate has an 8-bit bin-table entry (2,048 entries).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - mode
     - 0: 2x2, 1: 4x4, 2: 8x4, 3: 8x8, 4: 8x16; 5 to 7 make the whole entry the default
   * - [4:3]
     - gain set
     - Selects ``GAIN_SET0`` to ``GAIN_SET3``
   * - [6:5]
     - offset set
     - Selects ``OFFSET_SET0`` to ``OFFSET_SET3``
   * - [7]
     - reserved
     - Ignored

The default entry is 0x00 (2x2, sets 0). Every tile takes it while ``CONTROL.BIN_TABLE_VALID`` is 0. The host sets that bit after it has written all 2,048 entries.

A macropixel is a rectangle of rows by columns (8x4 is 8 rows by 4 columns). Each mode has a bin size N and k macropixels per tile, numbered by j:

.. list-table::
   :header-rows: 1

   * - Mode
     - N
     - k
     - Macropixel j covers
   * - 2x2
     - 4
     - 32
     - j = 4a + b: rows 2b, 2b+1 and columns 2a, 2a+1 (a 0 to 7, b 0 to 3)
   * - 4x4
     - 16
     - 8
     - j = 2a + b: rows 4b to 4b+3 and columns 4a to 4a+3 (a 0 to 3, b 0 to 1)
   * - 8x4
     - 32
     - 4
     - j = a: columns 4a to 4a+3
   * - 8x8
     - 64
     - 2
     - j = a: columns 8a to 8a+7
   * - 8x16
     - 128
     - 1
     - the whole tile

Each slice has ``NORM_UNITS`` normalization units (2 to 8). A tile needs u units in each slice: 8 in 2x2, 2 in 4x4, 1 in 8x4, none in 8x8 and 8x16 (those are normalized in the top). It takes ceil(u / ``NORM_UNITS``) slots, and ``pix_ready`` is low for the slots after the first. With 8 units every tile takes one slot.

Masking and normalization
-------------------------

A pixel is enabled when its bit in the active enable map is 1, or when no map is valid. A disabled pixel counts as 0 and adds nothing to the enabled count. ``mp_sat`` is set for a macropixel that holds an enabled pixel whose count is 255.

For a macropixel with sum S of its enabled counts, n enabled pixels, bin size N, gain set g and offset set o, the value is:

- 0, if n = 0 (the lane is still valid).
- Otherwise, with v = max(0, S - n * OFFSET[o]), k = ceil(32 * n / N) (1 to 32), Gc = floor(GAIN[g] * TABLE[k] / 256), the value is min(4095, floor(v * Gc / 2^SHIFT[g])).

With the reset values (GAIN 256, SHIFT 7, OFFSET 0, TABLE[k] = min(4095, floor(4096 / k))) a macropixel of enabled pixels gives its plain sum, saturated at 4,095, and one with masked pixels is scaled by 32 / k, which is N / n in 2x2, 4x4 and 8x4. In 8x8 and 8x16, k rounds n up to a multiple of N / 32.

Settings that the datapath reads (``GAIN_SET``, ``OFFSET_SET``, ``GAIN_TABLE``, ``AMBIENT_GATE``, ``FRAME_LENGTH``) are written to pending copies. They take effect with the next tile accepted with ``pix_sof``, if that tile comes at least one slot after the command. Every tile accepted before it keeps the settings that were in effect at its acceptance, however long it stays in the pipeline. Reads return the pending copy. ``AMBIENT_GATE`` and ``FRAME_LENGTH`` have further rules under Ambient statistics.

Output beats
------------

A beat with ``mp_valid`` = 1 and ``mp_status`` = 0 carries macropixels of consecutive tiles of one gate in one mode. ``mp_tag`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - first tile f of the beat
   * - [10:6]
     - gate
   * - [13:11]
     - mode (as in the bin-table entry)
   * - [14]
     - 0
   * - [15]
     - tile f was accepted with ``pix_sof``

Lane l carries macropixel ``l mod k`` of tile ``f + (l div k)``. ``mp_lane_valid`` marks the lanes that carry one. A beat holds at most 32 / k tiles, every tile has all its macropixels in one beat, and lanes beyond the last tile are invalid. A beat takes each following tile that it can hold and is sent as soon as it closes. It closes after tile 63 of a gate, when it is full, when the next slot is a command or a tile that it cannot take (another mode or gate, or not the next tile), and when its first tile's deadline comes, so that every macropixel reaches the pins at most 12 cycles after its tile was accepted (the rising edge of acceptance to the rising edge at which it is sampled with ``mp_valid``). With 8 units and no waiting, that latency is 9 cycles. Lanes that carry no macropixel, and all of ``mp_count``, ``mp_lane_valid``, ``mp_sat`` and ``mp_tag`` in cycles without ``mp_valid``, are 0.

The output has no backpressure.

Command packets and status replies
----------------------------------

A beat with ``pix_cmd`` = 1 is a command in ``pix_data[63:0]``. Bits 127 to 64 should be 0 and are ignored, as is the rest of the tile. Commands may come at any slot. The host sends them between subframes, so that settings change at a subframe boundary, but a command inside a subframe is executed in the same way and does not advance the tile count.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - opcode: 0 no operation, 1 register write, 2 register read, 3 memory write, 4 memory read
   * - [7:4]
     - memory: 0 to 3 map macros M0 to M3, 4 to 11 accumulator macros A0 to A7
   * - [15:8]
     - tag, returned in the reply
   * - [24:16]
     - register address ([23:16]) or word address ([24:16]; M macros use [23:16])
   * - [31:25]
     - reserved
   * - [63:32]
     - write data

Every command gets one reply, in command order, exactly 9 cycles after the command's acceptance. A reply is a beat with ``mp_valid`` = 1 and ``mp_status`` = 1, and never carries macropixels. ``mp_count[63:0]`` holds the reply and every other output bit of the beat is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - opcode of the command
   * - [7:4]
     - memory field of the command
   * - [15:8]
     - tag of the command
   * - [24:16]
     - address field of the command
   * - [27:25]
     - 0
   * - [28]
     - error: unknown opcode (5 to 15), or a memory command with memory 12 to 15; nothing is done
   * - [31:29]
     - 0
   * - [63:32]
     - register or word read; the write data for writes; 0 for no operation and errors

A register write takes effect in the slot after the command. A memory write reaches the macro and every copy fetched from it, so it applies to every tile accepted after the command. A memory read returns the word as it stands after every earlier slot.

Registers
---------

Registers are 32 bits wide. Unlisted addresses read as 0 and ignore writes, as do read-only registers. Bits outside a register's fields read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x50420000 + units
     - [7:0] ``NORM_UNITS``, [31:16] 0x5042
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``BIN_TABLE_VALID``; cleared at the end of BIST
   * - 0x02
     - ``AMBIENT_GATE``
     - RW, pending
     - 0
     - [4:0] gate in which ambient counts are taken
   * - 0x03
     - ``FRAME_LENGTH``
     - RW, pending
     - 0
     - [7:0] subframes per frame / 8 - 1 (8 to 2,048 subframes)
   * - 0x04
     - ``HOT_LIMIT``
     - RW
     - 82
     - [13:0] most pixels masked as hot in one map
   * - 0x08 to 0x0B
     - ``GAIN_SET0`` to ``GAIN_SET3``
     - RW, pending
     - 0x00070100
     - [11:0] GAIN (256 is 1.0), [20:16] SHIFT
   * - 0x0C to 0x0F
     - ``OFFSET_SET0`` to ``OFFSET_SET3``
     - RW, pending
     - 0
     - [7:0] OFFSET per enabled pixel
   * - 0x20 to 0x3F
     - ``GAIN_TABLE1`` to ``GAIN_TABLE32``
     - RW, pending
     - min(4095, floor(4096 / k))
     - [11:0] TABLE[k], k = address - 0x1F
   * - 0x40
     - ``STATUS``
     - RO
     - 0
     - [0] map valid, [1] active page, [2] swap pending, [3] build pending or running, [4] BIST running, [5] BIST done, [6] BIST fail, [7] build abandoned (from release 1.3.1 of the block), [12:8] ambient gate in effect, [23:16] frame length in effect
   * - 0x41
     - ``BIST_RESULT``
     - RO
     - 0
     - [11:0] fail bit per macro, numbered as the memory field
   * - 0x42
     - ``HOT_BIN``
     - RO
     - 0
     - [4:0] hot bin of the last map build
   * - 0x50 to 0x60
     - ``HISTOGRAM0`` to ``HISTOGRAM16``
     - RO
     - 0
     - [13:0] pixels in histogram bin b = address - 0x50, last map build

Memory maps
-----------

Map macros M0 to M3 are 256 words of 32 bits. Accumulator macros A0 to A7 are 512 words of 32 bits.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words
     - Contents
   * - Ms
     - 0 to 63
     - enable map page 0, word t for tile t; bit ``8cl + r`` is pixel (row r, column 4s+cl), 1 enables
   * - Ms
     - 64 to 127
     - enable map page 1, word 64 + t
   * - Ms
     - 128 to 255
     - bin table: entry i = 64 * gate + tile is in word ``128 + i div 16`` of M(``(i mod 16) div 4``), bits ``[8*(i mod 4) +: 8]``
   * - Am
     - p * 64 + t
     - accumulators of row p of tile t: column 2m in bits [15:0], column 2m+1 in bits [31:16]

Ambient statistics and the enable map
-------------------------------------

A frame is ``8 * (FRAME_LENGTH + 1)`` subframes. Subframe index q counts from 0 in each frame. The first ``pix_sof`` after reset or BIST starts a frame, and so does a ``pix_sof`` after the frame's last subframe. ``FRAME_LENGTH`` takes effect at a ``pix_sof`` that starts a frame. The phase of a subframe is p = q mod 8.

In each subframe, every tile of the ambient gate adds the raw counts (taken before the enable mask) of its row p to the accumulators of those 16 pixels: acc = min(65535, acc + count). Until an ambient gate of a phase has been completed (its tile 63 accepted) after reset or BIST, that phase's ambient tiles write the count in place of the sum, also over a command write. A new ``AMBIENT_GATE`` takes effect at a ``pix_sof`` only when no map build is running or pending; otherwise the old gate stays for that subframe and the new one is tried at the next ``pix_sof``.

The statistics assume subframes of 2,048 tiles. Where an early ``pix_sof`` cuts a subframe short, an ambient gate can come while a map build runs, or a frame can end before a phase's ambient gate. The accumulators and the next map are then undefined.

After the last ambient tile of a frame's last subframe has been written, the map build starts. A build is pending from the cycle after its frame's last ambient tile is accepted until it starts. A frame's last ambient tile starts no build while a build is pending or running or a swap is pending, as when the count of a last subframe wraps past its ambient gate without ``pix_sof``. That gate's tiles still accumulate. The build reads every accumulator twice and ends 1,030 to 1,200 cycles after its frame's last ambient tile is accepted, after the same number whenever no memory command or ambient gate comes while it runs, plus up to 2 cycles for each memory command accepted while it runs, and up to one cycle for each cycle of an ambient gate that comes while it runs (only a subframe cut short brings one). It therefore ends before the same gate of the next subframe at full rate, whatever the ambient gate. It takes ``HOT_LIMIT`` as written by commands accepted up to 4 cycles after its frame's last ambient tile, and that frame's frame length. ``HISTOGRAM`` and ``HOT_BIN`` change only when a build ends, and a build that is abandoned leaves them as they were.

1. Histogram: bin b of an accumulator value a is 0 for a = 0, and otherwise the bit length of a (b = 1 for a = 1, b = 16 for a of 32,768 or more). ``HISTOGRAM0`` to ``HISTOGRAM16`` take the counts of all 8,192 pixels.
2. Hot bin: the smallest h from 1 to 17 for which the pixels in bins h to 16 number at most ``HOT_LIMIT`` (h = 17 when none is allowed). It is kept in ``HOT_BIN``.
3. Map: a pixel is disabled when its bin is h or more, or when its value reaches 255 * (frame length / 8) (every sample saturated) or 65,535. Every other pixel is enabled. The map goes into the page that is not active, and every accumulator is cleared to 0.

When the build ends, the swap is pending from the next cycle. The words already fetched for the next subframe are fetched again from the new page, and its first tile can be accepted from the fifth cycle in which the swap is pending. If the next tile expected is the first of a subframe, ``pix_ready`` is therefore 0 for 4 cycles from the first cycle in which the swap is pending. The new page becomes active, and the map valid, at the first tile accepted with ``pix_sof`` after that. That tile already uses it when its ``pix_sof`` comes on the tile after the last one of a subframe, and takes the page in effect before it otherwise (Tiles). A tile that follows a subframe's last tile without ``pix_sof`` keeps the page in effect, and while a swap is pending the map words are then fetched again, so ``pix_ready`` falls for up to 4 cycles.

Memory BIST
-----------

``bist_start`` passes one register at the port, the BIST request, and nothing else reads the pin. Here cycle k is the clock period that ends with rising edge k, and a signal's value in cycle k is its value at that edge. The request in cycle k+1 is ``bist_start`` of cycle k when neither cycle ends in reset, and 0 otherwise.

Reset clears the request at once and holds it at 0, so ``bist_start`` is ignored in every cycle that ends in reset:

- With ``test_mode`` = 0 these are the cycles from the one in which ``rst_n`` falls up to the one that ends with the second rising edge after ``rst_n`` rises. ``bist_start`` counts from the next cycle on, the first after reset.
- With ``test_mode`` = 1 the reset comes straight from the pin, so ``bist_start`` counts in every cycle whose rising edge finds ``rst_n`` at 1, the cycle in which ``rst_n`` rises included.

A ``bist_start`` in the first cycle that counts starts a run before ``pix_ready`` has risen, so ``pix_ready`` stays 0 from the reset until after that run.

A request in a cycle outside a run starts a run. For a request in cycle k+1 outside a run, from ``bist_start`` = 1 in cycle k:

- ``pix_ready`` in cycle k+1 does not depend on the request, so a beat may still be accepted in that cycle. It is completed before the test starts, like every beat accepted earlier.
- ``pix_ready`` is 0 from cycle k+2 until the run has ended and the first map and bin-table words have been fetched again, at most 8 cycles after cycle d.
- ``bist_done`` and ``bist_fail`` are 0 from cycle k+2 until the run ends.

The run completes every tile and command already accepted, abandons a map build, and then runs March C- on all twelve macros at once: first through port 0 alone, then reading through port 1 and writing through port 0. Words beyond a macro's depth are not addressed. The run ends in the cycle d in which ``bist_done`` rises, at most 10,400 cycles after cycle k. From cycle d on, ``bist_done`` = 1 and ``bist_fail`` is the OR of the fail bits in ``BIST_RESULT``, both held until the next run starts or a reset. The end of a run clears the same state as a reset (map valid, swap pending, phase flags, map build, bin-table valid, counters and fetched words) but keeps the other registers, the active page, and the ambient gate and frame length in effect. ``BIST_RESULT`` is cleared when the run starts testing and is complete when ``bist_done`` rises.

A run lasts from cycle k+2 to cycle d-1, and a request in those cycles is ignored, so ``bist_start`` in cycles k+1 to d-2 has no effect. The request in cycle d is outside the run. Thus ``bist_start`` = 1 in cycle d-1, the last cycle of a run, starts another run at once, with ``bist_done`` at 1 in cycle d alone and ``pix_ready`` held at 0. Otherwise ``bist_start`` = 1 in cycle d or any later cycle requests a run by the same rule, so a ``bist_start`` held high starts one run after another. A reset ends a run at once.

``STATUS[7]``, build abandoned, tells software after a run that ``HISTOGRAM`` and ``HOT_BIN`` still hold an earlier frame's build, because the run abandoned the last one. With ``bist_start`` = 1 in cycle k, a build that would end in cycle k+2 or later sets the bit at rising edge k+2, or at edge a+7 if that is later, where a is the cycle in which its frame's last ambient tile was accepted. The later edge applies to a build whose tile came in cycles k-4 to k+1, which starts during the run and is abandoned at once. The bit is 1 from the cycle after that edge. This holds in every stage of the build. A build in its SUMS stage (the hot-bin sums between the two passes) or its RESULTS stage (its last 18 cycles, which collect the histogram) sets the bit at edge k+2 like the others, although the builder finishes that stage before it stops and takes no results. A build that ends in cycle k+1 is complete, so the run does not set the bit, and that build clears it like any other.

The bit is cleared by reset and by every build that ends and takes its results. A build that ends in cycle e clears it at edge e, the edge at which ``HISTOGRAM`` and ``HOT_BIN`` take the new values, so it is 0 from cycle e+1. The end of a run leaves the bit as it is, whether or not that run abandoned a build, and a run with no build running or pending neither sets nor clears it.

A ``STATUS`` read accepted in cycle c returns the bit's value in cycle c+1, as it does for every other ``STATUS`` field. A read accepted in cycle k+1 or earlier therefore returns the bit as it stood before the run, and the first read that can return a bit set by the run is accepted after the run has ended. A read accepted in cycle e, the cycle in which a build ends, already returns 0, together with the new ``HISTOGRAM`` and ``HOT_BIN``.

Requests that meet
------------------

- Two commands never overlap. Each finishes in its own slot order.
- A reply takes an output cycle of its own. A beat of macropixels that is still open when a reply arrives is sent first.
- A command write to the page that a map build is writing: both writes happen in slot order, so a word the build writes later holds the build's value.
- A command write to the active page takes effect for every tile accepted after the command.
- A bin-table write during a subframe applies to every tile accepted after the command.
- A command access to the accumulators while a map build runs happens in slot order with the build's reads and clears. A value written before the build's second read of that word takes part in the map, one written after the build clears the word survives, and one written between the two is lost.
- A command access to the accumulators while an ambient gate runs happens in slot order with the ambient updates, so an ambient tile accepted after a command write adds to the written value, or replaces it while the tile's phase has no completed ambient gate.
- ``bist_start`` during traffic or during a build: beats accepted up to cycle k+1 are completed, the run starts testing after the pipeline drains, the build is abandoned, and the map is invalid afterwards.
- ``bist_start`` in cycle k near the end of a build: a build that ends in cycle k+1 or earlier is complete and keeps its ``HISTOGRAM`` and ``HOT_BIN``. One that would end in cycle k+2 or later is abandoned and leaves them as they were. Either way the map is invalid after the run, and a read never sees a mix of two builds.
- Reset during a build: the build is abandoned and the map is invalid.

Partition ports
---------------

Each slice ``pbc_slice`` (instances ``u_slice0`` to ``u_slice3``) has these ports. The slot depth gives the rising edge, counted from the acceptance edge (depth 0), that loads the driving register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Depth
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - clock, and the top's synchronized reset, which the slice synchronizes again
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     -
     - the slice's chains
   * - ``pix_data``
     - in
     - 256
     - pin
     - columns 4s to 4s+3 of the tile, pixel (r, cl) at ``[(8cl+r)*8 +: 8]``
   * - ``tile_load``
     - in
     - 1
     - pin
     - the beat on ``pix_data`` is accepted at this edge
   * - ``tile_valid``
     - in
     - 1
     - 0
     - a tile (not a command) was accepted
   * - ``tile_mode``, ``tile_gain_set``, ``tile_offset_set``
     - in
     - 3, 2, 2
     - 0
     - decoded bin-table entry
   * - ``tile_sof``
     - in
     - 1
     - 0
     - the tile starts a subframe
   * - ``tile_phase``
     - in
     - 3
     - 0
     - row p of the statistics tap
   * - ``tile_mask``
     - in
     - 32
     - 0
     - enables of the slice's 32 pixels, bit ``8cl + r``
   * - ``cfg_write``, ``cfg_address``, ``cfg_data``
     - in
     - 1, 6, 17
     - 1
     - pending settings write: address 0 to 31 ``TABLE[address+1]`` (data [11:0]), 32 to 35 gain set (GAIN [11:0], SHIFT [16:12]), 36 to 39 offset set ([7:0])
   * - ``cmd_word``
     - out
     - 64
     - 0
     - bits [63:0] of the slice's input register
   * - ``tap_data``
     - out
     - 32
     - 1
     - raw counts of row ``tile_phase``, column cl at ``[8cl +: 8]``
   * - ``raw_sum``, ``raw_count``, ``raw_sat``
     - out
     - 13, 6, 1
     - 2
     - 8x4 sum of enabled counts, enabled count and saturation of the slice
   * - ``norm_valid``, ``norm_sat``, ``norm_value``
     - out
     - units, units, 12 * units
     - 6
     - output register of each normalization unit (unit u at ``[12u +: 12]``)
   * - ``lane_valid``, ``lane_sat``, ``lane_count``
     - in
     - 8, 8, 96
     - 7
     - lanes 8s to 8s+7 of the beat being sent, all 0 when none is sent
   * - ``mp_lane_valid``, ``mp_sat``, ``mp_count``
     - out
     - 8, 8, 96
     - 8
     - the same lanes, registered, to the pins

In a tile of g slots the slice holds the tile's sums at depth 2 and feeds the units group by group. In slot i of the tile, unit u normalizes the slice's macropixel ``i * NORM_UNITS + u`` in 2x2 (slice macropixel ``4 * (column pair within the slice) + row pair``), macropixel u in 4x4 (u below 2), and its 8x4 macropixel in 8x4 (unit 0). The output of slot i appears at depth 6 + i. A slice's active settings are loaded from its pending copies at the edge at which a tile with ``tile_sof`` reaches depth 2.
