Map pages
=========

Each map macro holds two pages of the enable map. A build writes the page that is not active, the swap is pending from the cycle after the build ends, and the first tile accepted with ``pix_sof`` after that makes the new page active and already uses it (Moorhen-PBC interface note, Ambient statistics and the enable map). Three faults of the page handling show at the pins on the RTL of 2d91c65, and nine runs of the top's testbench cover them. The mended RTL mends all three: commit fd0d7eb, and commit 8fc0652 after it, which lets the prefetch read go out as the build ends. The runs stand in a fourth ``[[extra_bench]]`` entry of ``signoff/pbc.toml``, so the netlist runs take them too.

Every run uses frames of eight whole subframes of 4x4 tiles (one slot per tile at 2 units as well), one tile per cycle, with ``AMBIENT_GATE`` = 15, ``FRAME_LENGTH`` = 0 and ``HOT_LIMIT`` = 40. The frame's last ambient tile is then tile 1023 of its last subframe, and its build ends while gates 16 to 31 or the cycles after them pass.

Model
-----

The model followed the old RTL in two places, and both now follow the interface note.

- A ``STATUS`` read accepted in the end cycle E returned swap pending 0. It returns the fields of cycle E+1 (Memory BIST), so it now shows the build idle, the swap pending and ``STATUS[7]`` cleared, together with the new ``HISTOGRAM`` and ``HOT_BIN``. With the old choice, 21 of the 23 extra runs fail on fd0d7eb, each at a ``STATUS`` reply around its first build's end (``abandon_reads`` and ``stretch_reads`` pass).
- A frame end started a build in every case, and noted an ambiguity while a build was active. It now starts none while a build is pending or running or a swap is pending, which is the rule of the repaired block. Inside an open end window one of these holds whichever way the build ends, so no ambiguity is needed there. The check for a build that starts while a swap is pending could no longer be reached and was removed.

The bench's own build tracking (``track_tile``) follows the same frame-end rule.

Swap pending one cycle late
---------------------------

On 2d91c65 the swap became pending one cycle after the build took its results. A ``STATUS`` read in the end cycle showed the new ``HOT_BIN`` but no swap pending. The next subframe's first tile, offered from cycle e+1 on, was accepted in e+1 with the old page's words, and the swap waited for the following ``pix_sof``, so that whole subframe went unmasked.

A beat can only be placed in e+1 if e is known in advance, and the model leaves the end open from 1,030 to 1,200 cycles after the build's start. Each ``swap_*`` run therefore first sends a calibration frame with the same traffic after its trigger as the frame under test, with ``HOT_BIN`` read in every cycle from the last tile on until the replies give its end. The frame under test repeats that traffic, and the model takes the calibrated end. The reads in cycles e-2 to e must then agree with it, and a build that ended one cycle earlier or later fails on those replies. In every run, in both frames, at 8 and 2 units and on all three RTL versions, the build ended 1,076 cycles after the acceptance of the frame's last ambient tile.

- ``swap_status`` reads ``HOT_BIN`` in e-2, and ``STATUS`` in e-1 and e. The read in e must show swap pending 1 and build busy 0.
- ``swap_sof`` offers the next subframe's first tile from e+1 on, then the rest of that subframe. Every tile must be masked by the new map, and the run fails if both pages give tile 0 the same enables.
- In these three runs pix_ready must be 0 in e+1 to e+4 and in no other cycle from e-3 to e+24, because the words fetched for the next subframe's first tile are fetched again from the new page for 4 cycles from the first cycle of the swap pending (Ambient statistics and the enable map).
- ``swap_ready`` does the same, and once the first tile is accepted every later tile must be accepted in the cycle after the one before it.
- ``swap_ready_one_left`` and ``swap_ready_two_left`` leave one or two tiles of the last subframe until e+1, so that the next tile expected at the end is not the first of a subframe.

pix_ready on the mended RTL, the same on fd0d7eb and 8fc0652 and at 8 and 2 units:

.. list-table::
   :header-rows: 1

   * - Next tile expected when the build ends
     - Tiles accepted after e
     - pix_ready 0
     - First tile of the next subframe
   * - first tile of a subframe
     - none before it
     - e+1 to e+4
     - e+5
   * - one tile before the boundary
     - tile 2047 in e+1
     - e+2 to e+4
     - e+5
   * - two tiles before the boundary
     - tiles 2046 and 2047 in e+1 and e+2
     - e+3 to e+4
     - e+5

On 2d91c65 the first case shows no cycle of pix_ready low up to e+24, because the tile is taken in e+1 with stale words, and the refetch check fails there (``pix_ready 1 in cycle e+1, expected 0 in e+1 to e+4 alone``) after the masking errors. The other two cases show pix_ready low in e+2 to e+5 and in e+3 to e+5, and the first tile in e+6. Those tiles are masked by the new page on 2d91c65 as well, so ``swap_ready_one_left`` and ``swap_ready_two_left`` pass there too.

``swap_ready`` never showed pix_ready low in the middle of the new subframe on 2d91c65, with a valid or an invalid map before the swap (the latter in a version of the testbench that resets between the two frames), nor with the tile offered one to five cycles later. It fails on 2d91c65 through the masking of the tile in e+1, as ``swap_sof`` does. Its steady-rate check was seen to fail on a copy of the mended RTL outside the repository that drops pix_ready once, four cycles after the tile that takes the swap:

.. code-block:: text

   NOTE next tile the first of a subframe: pix_ready 0 in cycles e+1 to e+4 e+9 to e+9
   ERROR cycle 33685: pix_ready 0 in cycles e+9 to e+9, 4 tiles into the subframe after the swap

A tile without pix_sof at the boundary
--------------------------------------

On 2d91c65, a tile accepted without ``pix_sof`` after a subframe's last tile, while the swap was pending, took word 0 of the new page. The count wraps to gate 0, tile 0 of the same subframe (Tiles), and the page changes only with ``pix_sof``. Each ``boundary_*`` run sends a frame, idles 1,200 cycles, reads ``STATUS`` (swap pending, no build) and sends 40 tiles without ``pix_sof``.

- ``boundary_no_sof``: the first frame after reset, with both pages of random words, so no map is valid and every pixel must be enabled.
- ``boundary_old_page``: a second frame, so the old page holds the first frame's map and the new page a different one.
- ``boundary_write``: as ``boundary_old_page``, with word 0 of the active page written in all four slices in the four cycles before the tile (slice 3 in the cycle before it). The tile must take the written words.

.. code-block:: text

   boundary_no_sof    ERROR cycle 18787: gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 3577 sat 0, expected 3583 sat 0
   boundary_old_page  ERROR cycle 35357: gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 1673 sat 0, expected 1643 sat 0
   boundary_write     ERROR cycle 35361: gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 1729 sat 0, expected 2038 sat 0

A last subframe that wraps past its ambient gate
------------------------------------------------

On 2d91c65, a frame's last subframe that ran on without ``pix_sof`` passed its ambient gate again and started a second build while the swap was pending. ``wrap_last_subframe`` writes both pages with 0x0F0F0F0F. It sends a frame with 32 hot pixels at 200 (column 0 of tiles 40 to 43) and then 1,032 more tiles without ``pix_sof``, through gate 15 again. It then sends a misplaced ``pix_sof`` tile and 3 more, reads ``STATUS`` until no build is busy, and sends a second misplaced ``pix_sof`` tile with 63 more. At the end it reads ``STATUS`` and all 256 words of the active page. The hot pixels lie outside tiles 0 to 23, because the misplaced tiles may take words fetched ahead of them, and the model leaves those tiles open where the two words differ.

The run must see no build after the wrapped frame end, and no map write from the first build's end up to the latest end of a build that the wrapped frame end could have started. The active page must hold the first build's map, with exactly the 32 hot pixels disabled. On 2d91c65, ``STATUS`` after the wrap shows the second build (0x00000F0C, where 0x00000F04 is expected). After the misplaced ``pix_sof`` it shows page 1 active while that build runs (0x00000F0B). In a copy of the testbench that runs on for 20,000 cycles after the first error, the later checks fail as well:

.. code-block:: text

   ERROR cycle 18606: STATUS 00000f0c after the wrapped frame end, expected the swap pending and no build
   ERROR cycle 20018: M0 word 0 of the active page 0 reads 0f0f0f0f, the first build's map is ffffffff
   ERROR cycle 20018: the active page disables 4096 pixels, more than HOT_LIMIT 40
   ERROR cycle 20018: 256 map writes after the first build had ended

Results
-------

Each run was built with Verilator as the project builds the top's testbench, with the corrected model, and run with ``+period_ns=9.042``.

.. list-table::
   :header-rows: 1

   * - Run
     - 2d91c65
     - fd0d7eb
     - 8fc0652
     - First error on 2d91c65
   * - ``swap_status``
     - fail
     - pass
     - pass
     - ``reply 00000f0300407e02 while the map build may be ending, expected one of 00000f0700407e02 (end 33674 to 33674)``
   * - ``swap_sof``
     - fail
     - pass
     - pass
     - ``gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 1802 sat 0, expected 1548 sat 0``
   * - ``swap_ready``
     - fail
     - pass
     - pass
     - as ``swap_sof``
   * - ``swap_ready_one_left``
     - pass
     - pass
     - pass
     -
   * - ``swap_ready_two_left``
     - pass
     - pass
     - pass
     -
   * - ``boundary_no_sof``
     - fail
     - pass
     - pass
     - ``gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 3577 sat 0, expected 3583 sat 0``
   * - ``boundary_old_page``
     - fail
     - pass
     - pass
     - ``gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 1673 sat 0, expected 1643 sat 0``
   * - ``boundary_write``
     - fail
     - pass
     - pass
     - ``gate 0 tile 0 mode 1 macropixel 0 (lane 0): value 1729 sat 0, expected 2038 sat 0``
   * - ``wrap_last_subframe``
     - fail
     - pass
     - pass
     - ``reply 00000f0c00401202, expected 00000f0400401202 (known bits ffffffffffffffff)``

The existing runs with the corrected model:

.. list-table::
   :header-rows: 1

   * - Runs
     - 2d91c65
     - fd0d7eb and 8fc0652
   * - the design file's 12 runs, 8 units
     - 12 pass
     - 12 pass
   * - the 23 extra runs of the top's testbench, 8 units
     - 23 fail, each at a ``STATUS`` reply around a build's end
     - 23 pass
   * - all 44 runs of the top's testbench at 2 units
     - not run
     - 44 pass
   * - ``pbc_forward_tb``, ``+seed=1 +gate=0`` and ``+seed=2 +gate=2``
     - not run
     - 2 pass

``make bench-top SIGNOFF_OUT=...`` on a merge of this testbench with the RTL of 8fc0652 passed design, bench, coverage and mutants, with the same figures at d3bf3b0 and at 6f1e5e1, which adds the refetch check and the reset-edge checks. The merge's own folder has no locked copies beside it, so lock had nothing to compare there, and ``signoff lock`` in this branch's working tree gives LOCK PASS.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 376 s
           note: survivor 16 (all): rtl/pbc_map_column.sv:67: the value after 'overwritten[j] <= 1'b1;' stuck at 0, in the logic of u_map_control.u_column0.overwritten

Coverage was 98.899% of lines and 98.853% of branches with the extra runs (98.4% and 97.5% by the design file's runs alone). The mutant draw caught 29 of 30 (3 proved equivalent) and 20 of 20 control mutants. None of the caught mutants was first caught by one of the nine new runs.

Word 0 behind the entry gate
----------------------------

In fd0d7eb each map column's copy of word 0 had a clock gate of its own. The top laid out from 8fc0652 put balance cells in front of those four gates, which toggle in every cycle, and its trees took 41.05 mW against the bound of 40.8 mW (run record, Clock distribution). Commit c90598f clocks the 32 registers of each column by the column's entry gate, which opens at every group start and now also for a tile 0 and for a write of word 0, so the top keeps its 85 gates. The 44 runs of the top's testbench and the forward testbench's two runs passed on c90598f at 8 units, built and run as above.

What went unchecked
-------------------

- pix_ready low in the middle of the subframe that the swap starts was not seen on 2d91c65, so ``swap_ready`` shows that fault only on the mutated copy above.
- No run offers a ``pix_sof`` tile in the build's end cycle or in the window before it, which the model leaves open.
- The model still places a build's end 1,030 to 1,200 cycles after its start, five cycles after the last ambient tile, where the interface note now counts from the tile itself. The runs here pin the end, so they do not depend on it, and 1,076 lies in both ranges.
- The calibration holds only for a build with the same traffic. No run stretches a build by memory commands or runs an ambient gate during it while a swap is placed.
- Every run uses 4x4 tiles. Throttled modes at the boundary, and a write to the new page while the swap is pending, are not covered.
- The nine runs add 16.8 s of simulation to the 50.4 s of the top's other 35 runs, measured one after another on 8fc0652. No netlist run was made.
- The survivor in ``pbc_map_column.sv`` (a write over a map word whose read is in flight) is not caught by these runs either.
