Mutant check: tests for the survivors
======================================

The mutant check passed at both levels but left survivors: eight in the slice and five at the top. We worked out from the specification what each one changes at the top's pins, added stimulus and checks to the testbench for those that show there, and ran the check again at both levels with the same draw::

    signoff run signoff/pbc_slice.toml --only bench,mutants --out build/signoff/mut_slice
    signoff run signoff/pbc.toml --only bench,mutants --out build/signoff/mut_top

The runs after the changes went to ``mut_slice_after`` and ``mut_top_after``. The model was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
     - Bar
   * - slice, all modules
     - 27 of 30
     - 28 of 30
     - 26
   * - slice, control logic
     - 15 of 20
     - 15 of 20
     - 14
   * - top, all modules
     - 28 of 30
     - 30 of 30
     - 26
   * - top, control logic
     - 17 of 20
     - 19 of 20
     - 14

Mutants proved equivalent (two and two in the slice, three and one at the top), and those set aside by rule in the slice's draw, are replaced by the check and not counted. All twelve runs took 21.8 s together in the slice's check and 16.9 s in the top's, against 18.2 and 19.1 s before and a bar of 40 s. The machine's load differed between these runs, so the figures move by a few seconds either way. Every run also passes with ``NORM_UNITS`` at 2, built and run the same way as the project's two-unit bench script.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes at the pins
     - Test
   * - slice: ``TABLE[1]`` bit 0 stuck at 0 in the pending copy
     - an 8x4 macropixel with one enabled pixel takes 4094 for 4095 from the first ``pix_sof`` on, so counts of 65 to 128 come out one low
     - ``modes``, two subframes of sparse maps in which slice s of tile t has (t + 11s) mod 33 enabled pixels, first under the reset settings, then with random table entries and shifts of 8 to 11, so that every count of enabled pixels occurs in each mode, and with it every table entry that the mode can select
   * - top: bit 4 of a gain set's ``SHIFT`` lost in the top's pending copy
     - a later read of ``GAIN_SET`` returns ``SHIFT`` without bit 4, and joined bins take the wrong shift
     - ``packets`` reads every writable register again after all of them are written, where it used to read each one only in the slot after its write (which the broadcast register answers)
   * - top: reset synchronizer never bypassed
     - with ``test_mode`` = 1 the block should leave reset as ``rst_n`` rises, and a ``bist_start`` at the first edge after the rise starts a run
     - ``resets`` applies a reset in test mode with ``bist_start`` held to that edge, checks that the run starts (``pix_ready`` stays low), and ends it with a reset in functional mode
   * - top: prefetch queue, the next tile's word not seen as ready when it is held in a slot, or when it arrives (two mutants)
     - ``pix_ready`` falls for single cycles in back-to-back traffic: 2,049 and 2,457 cycles for a subframe of 2x2 tiles
     - ``workload`` requires a subframe of back-to-back 2x2 tiles to span exactly ceil(8 / ``NORM_UNITS``) x 2,047 + 1 cycles from its first tile to its last
   * - top: a command write to the current bin-table word not applied to the fetched copy
     - the tiles after the write that take their entry from that word keep the old mode and sets
     - ``packets`` rewrites the bin-table word of every four tiles after its first tile, for two gates, so that the next two tiles take the new entries from the fetched word

We also added a reset in functional mode with ``bist_start`` held to the first edge after the rise of ``rst_n``. The block is still in reset there and must ignore it. This catches the opposite fault, a synchronizer that is always bypassed, as a build of our own with the top's bypass tied on confirmed. The current draws hold that fault only in the slice, in the reset of one normalization unit, where it changes nothing at the pins (see below).

The last test in the table answers a mutant that the old ``packets`` run had caught by chance and lost once the new register reads moved its random stream.

Survivors left
--------------

Seven survivors of the slice change nothing at the top's pins. The proofs show a difference at the slice's own ports, from free inputs that the top never drives that way. The top's testbench cannot observe those ports, and it may not reach inside the design.

- ``u_reset_sync.test_mode`` stuck at 1, in the reset of normalization unit 0 only. The unit leaves reset two edges before the rest of the slice, but its input valid is ``issuing & used``, and the slice's own reset still holds ``issuing`` at 0. Its registers stay 0.
- Clock gate of unit 3 always enabled, and ``out_valid`` stuck at 1 in the gate enable of unit 2. The idle unit's data registers load in every cycle, and the slice's output register passes that value in the lanes of units that are not valid. The packer takes a unit's value only for a slot that its own slot record placed there, so no such value reaches a lane.
- ``used`` stuck at 1 for unit 0. Unit 0 becomes valid for 8x8 and 8x16 tiles, whose lanes the packer fills from the join.
- ``a_valid`` of unit 0 stuck at 1. ``norm_valid[0]`` is always high, and again the packer reads it only for slots that it placed.
- ``pair_valid`` never reset. It differs only if ``tile_valid`` is high while the slice is in reset. The top clears ``tile_valid`` with the same reset and holds ``pix_ready`` low until the slices are released, so that never happens.
- ``out_valid`` of unit 3 never reset. Its gate is enabled by ``out_valid`` itself, so the first edge in reset loads ``b_valid``, which is 0. The slice's ``rst_n`` comes from the top's synchronizer and always spans at least two edges.

A testbench of the slice alone, which checks ``norm_valid`` at depth 6 against the interface note (Partition ports), would catch the two faults of unit 0's valid (``used`` and ``a_valid``). The values of units that are not valid are not specified, since datapath registers are never used without a valid bit, so the always-enabled gates show in no specified output. The other three need slice inputs that the top never produces, such as a ``tile_valid`` while the slice is in reset or a reset with no clock edge, which the specification does not allow.

One survivor of the top is left:

- ``build_done && issue_next_subframe`` stuck at 0 in the read enable of M0 alone. M0 port 1 then makes one extra read in the cycle in which a map build ends. The centre does not issue that read, so no slot takes its word, and the next real read reloads the wrapper's read-data flop before any slot uses it. Only the macro's pins change. Sign-off sets aside reads that no output uses, but it did not set this one aside on the top.

Readings of the specification
------------------------------

- The interface note says that the block leaves reset on the second rising edge after ``rst_n`` rises, and that ``bist_start`` is ignored in reset. We take the first edge as still in reset. The second edge is left untested, since the note does not say whether a ``bist_start`` sampled there counts.
- In test mode with ``scan_en`` at 0 we expect normal operation, with the reset taken from the pin, so the block leaves reset as ``rst_n`` rises.
- The throughput budget is stated for 8 units. We apply it to every size as ceil(8 / ``NORM_UNITS``) slots per 2x2 tile, with no other cycle of ``pix_ready`` low in back-to-back traffic.

Not checked
-----------

The testbench now drives ``test_mode``, which it used to tie to 0. We ran it on RTL only. The gate-level runs were not repeated with the test-mode reset.

Slice testbench at the partition ports
--------------------------------------

The seven slice survivors above change nothing at the top's pins, so we wrote a second testbench, ``pbc_slice_tb``, that drives ``pbc_slice`` alone at its ports with the depths of the interface note (Partition ports). Tiles come with ``tile_load`` at the pin edge and the decoded controls at depth 0, settings writes at depth 1 and lanes at depth 7. A reference stepped at every rising edge checks every output in every cycle after the first reset:

- ``norm_valid`` of each unit, set for exactly the units that a slot uses at depth 6 + i and 0 otherwise, and ``norm_value`` and ``norm_sat`` of each valid unit, from the model's binning and normalization with the slice's active settings
- ``raw_sum``, ``raw_count`` and ``raw_sat`` at depth 2 and ``tap_data`` at depth 1, for every tile
- ``cmd_word`` as the last beat loaded, and ``mp_*`` as the lanes one cycle later, 0 while the slice is in reset

It has three tests. ``traffic`` sends every mode back to back, with gaps and in runs of one mode, so that unit 3, or every unit, is idle while the adder tree works. ``settings`` writes gain, offset and table entries right before a ``tile_sof`` tile, a few cycles before it, after it in the same subframe and between two ``tile_sof`` tiles. ``resets`` asserts ``rst_n`` in mid-traffic for 2 to 6 edges, with ``test_mode`` at 0 and at 1, cuts throttled tiles part way, offers tiles while the slice is still in reset, and sends a tile in the first cycle after each release. The five runs take about 0.1 s together in Verilator. They pass there and in the project's simulator, with ``NORM_UNITS`` at 8 and at 2 (and at 3, which we also tried).

The bench is an ``[[extra_bench]]`` of the slice's sign-off configuration. We ran the same checks as before with the same draw::

    signoff run signoff/pbc_slice.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/sb_slice

.. list-table::
   :header-rows: 1

   * - Slice draw
     - Top's bench alone
     - With the slice bench
     - Bar
   * - all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - control logic
     - 15 of 20
     - 18 of 20
     - 14

Coverage stays at 100% of lines and branches, and design, bench and coverage pass. The slice bench catches four of the seven:

- ``used`` stuck at 1 for unit 0 (``settings``): ``norm_valid[0]`` rises for 8x8 and 8x16 tiles.
- ``a_valid`` of unit 0 stuck at 1 (``settings``): ``norm_valid[0]`` is high in idle cycles.
- ``pair_valid`` never reset (``resets``): a tile offered in the last reset cycle is taken, and its macropixels appear at the units.
- ``test_mode`` stuck at 1 in the reset synchronizer (``resets``): the mutant turns the whole slice's reset to the pin, so the lanes pass in the two cycles after the rise of ``rst_n`` in functional mode, where ``mp_*`` must still be 0.

To show that the bench fails on a bad input, we ran a scratch copy with the normalization depth set to 7 instead of 6. Every test failed at the first tile (``norm_valid 00000011, expected 00000000``) in both simulators. The copy was not kept.

Survivors left
~~~~~~~~~~~~~~

- Clock gate of unit 3 always enabled, and ``out_valid`` stuck at 1 in the gate enable of unit 2. Only the data registers of an idle unit change, and they reach ``norm_value`` only in lanes whose ``norm_valid`` is 0. The interface note does not specify those values, so the bench does not check them.
- ``out_valid`` of unit 3 never reset. It clears at the first clock edge in reset, since it enables its own gate, and the slice's reset always spans at least two edges. In a four-state run the unit's gate enable is unknown at power-up, so this mutant shows there as an unknown ``norm_valid[3]``. In sign-off's two-state runs it starts with a value, and the first edge in reset clears it.

Readings of the interface note
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No port takes a transfer while the logic behind it is in reset. We apply that to ``tile_valid`` and ``cfg_write`` of the slice: a tile or settings write that the slice samples while its own reset is low is dropped and leaves no output. The top never sends one, because it holds ``pix_ready`` low until the slices are released.
- ``cmd_word`` follows the input register, which has no reset and loads at every ``tile_load``, also in reset.
- ``raw_*`` and ``tap_data`` are checked at their depth only. Between tiles they hold, which the note leaves open.

Not checked
~~~~~~~~~~~

The slice bench ran on RTL only, and not on the slice's netlists.

Start cycle of a BIST run
-------------------------

``bist_start`` now passes one register at the port, so a run starts one cycle later (interface note, Memory BIST). We brought the top's testbench to that timing at commit 591d7a5. The monitor takes the request in the cycle after ``bist_start``, counts ``bist_start`` only outside reset as the note defines it, and starts a run only outside a run, the cycle in which ``bist_done`` rises included. From the second cycle after ``bist_start`` until the run ends, ``pix_ready``, ``bist_done`` and ``bist_fail`` must be 0, and in the cycle between, ``bist_done`` and ``bist_fail`` must still hold. A ``bist_fail`` that rises before ``bist_done``, which the bench used to note and accept, is now an error. The 10,400-cycle limit counts from ``bist_start``.

The ``bist`` run now has these start cases:

- a command accepted in the cycle of ``bist_start``, and a tile offered in the next cycle, which must be accepted and reach the pins (a tile offered after that is never taken)
- ``bist_start`` held across the rise of ``bist_done``, where the next run must start at once, with ``bist_done`` high for that one cycle
- a single ``bist_start`` inside a run, which has no effect
- a request during a map build, with a stuck cell, as before
- a request with the pipeline empty and no build running, where ``pix_ready`` must still be high in the cycle after ``bist_start``
- ``bist_start`` on the edge that releases the block from reset, which is ignored, and on the next edge, which starts a run before ``pix_ready`` has risen

The run had two BIST runs and now has three full ones and two that a reset ends. It takes 40,738 cycles instead of 30,194, and all twelve runs take 265,608 instead of 255,064. The second edge after the rise of ``rst_n``, which we left untested before, is now tested, since the note places it in reset.

To see each check fail, we ran the bench on the RTL before the port register and on copies of the new RTL with one fault each. The copies were not kept.

.. list-table::
   :header-rows: 1

   * - RTL
     - First error of the ``bist`` run
   * - before the port register
     - the tile offered in the cycle after ``bist_start`` is not accepted (the same bench without the two checks of that cycle fails at the request during the build: ``bist_done`` 0 in the cycle after ``bist_start``)
   * - ``pix_ready`` held low by the running engine only
     - ``pix_ready`` high 2 cycles after ``bist_start``
   * - ``bist_done`` cleared one cycle late
     - ``bist_done`` still high two cycles after ``bist_start``, at the held request
   * - ``bist_fail`` not cleared at the request
     - ``bist_fail`` high 2 cycles after ``bist_start``, at the request after the failing run
   * - request ignored in the cycle in which ``bist_done`` rises
     - ``bist_done`` still high two cycles after the held request
   * - request kept while a run is going
     - a run starts where the bench expects none, after the held request
   * - port register without reset
     - ``pix_ready`` does not rise after the release at which ``bist_start`` was high
   * - port register released one cycle after the block
     - ``pix_ready`` high 4 cycles after the ``bist_start`` of the first cycle after reset

We then ran::

    signoff run signoff/pbc.toml -j 2 --only bench,coverage,mutants --out build/signoff/mut
    scripts/bench_units.sh 2

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, 19.9 s of simulation together (bar 40 s)
   * - coverage
     - 98.5% of lines (1,312 of 1,332), 97.6% of branches (498 of 510)
   * - mutants, all modules
     - 30 of 30 (bar 26), as before
   * - mutants, control logic
     - 19 of 20 (bar 14), as before
   * - two units per slice
     - 12 runs and the slice's 5 pass

The draw holds no mutant of the new register, and its survivor is the one listed above, the extra M0 read when a map build ends. The faulty copies above include the register's lost reset. Two more copies with the register stuck fail as well: at 0, ``pix_ready`` is high 2 cycles after the first ``bist_start``, and at 1, ``pix_ready`` never rises after the first reset.

The bench ran on RTL only. The gate-level runs of sign-off were not repeated, since the netlists in the build folder still come from the RTL before the port register, and the new bench expects the later start there.

Accumulator forward on every macro
----------------------------------

A command write to an accumulator word is forwarded to an ambient read of the same word in the three slots that follow it (specification, Memories). Each memory column does this for its two macros with three operands, ``take4``, ``take5`` and ``take6``, one for each distance. The top's testbench forwards four times in all, to A2 and A6, and never to an odd macro (A1, A3, A5, A7). In the draw of the accumulator units, bit 7 of A1's ``take5`` operand survived for that reason (run record *Top level: tries of the structure for the 5.4 mm2 outline*). The column RTL has the same gap, although its draw holds no mutant there. The top's testbench is locked, so we wrote a second testbench of the top, ``pbc_forward_tb``, and listed it as an ``[[extra_bench]]`` of the top's sign-off configuration.

The bench drives the top's ports alone. ``FRAME_LENGTH`` is 255, so no map build starts, and each subframe ends with its ambient gate (gate 0 in one run and gate 2 in the other). Every reply is compared with the reference model and must arrive exactly 9 cycles after its command, and every beat is checked for values, tags and a latency of at most 12 cycles. The expected accumulator words come from the model, which adds the pixel counts that the bench sends. The bench computes no sums of its own. The cases are:

- in the first gate of each phase, which writes the count in place of the sum, a write to every macro 1, 2 and 3 slots before the tile that reads the word
- in the eight adding gates that follow, one in each phase, four writes to every macro at each distance, two of them with 0x5A5AA5A5 and 0xA5A55A5A (every bit once at 1 and once at 0, with no half that can saturate), one random and one with a half near saturation
- between a write and its tile, idle cycles, the tiles in between, or other commands (reads of the same word, writes of the same word in another macro or of a word one address bit away, register accesses)
- both macros of a column written in consecutive slots, in either order, three macros of three columns at distances 3, 2 and 1, and two or three writes of one word, of which the newest must win
- a write one address bit away from the tile's word, for each of the nine bits, which must not be forwarded
- the first case of each gate before its tile 0, which with gate 0 is the ``pix_sof`` tile
- reads of the word in the slot after some tiles, and of all 4,096 accumulator words at the end

The bench counts, for each macro and distance, the ambient tiles whose word was written by command that many slots earlier, and fails where a count is 0, in replacing gates and in adding gates alike. With 8 units the counts are 1 to 4 in replacing gates and 4 to 9 in adding ones. A throttled tile lengthens a tile gap past the forward, so every distance also has cases with idle or command gaps, and the counts hold with ``NORM_UNITS`` at 2. The two runs take 0.2 to 0.4 s each in Verilator (about 5,600 and 7,600 cycles). They also pass in the project's simulator from the unknown start. ``scripts/bench_units.sh`` now builds every ``[[extra_bench]]`` of both sign-off configurations, and with 2 units all 19 runs pass.

To see the bench fail, we built scratch copies of the RTL with the forward broken and ran both testbenches on each. The copies were not kept.

.. list-table::
   :header-rows: 1

   * - RTL copy
     - ``pbc_forward_tb``, 2 runs
     - Top's testbench, 12 runs
   * - ``take5`` operand 0 for the odd macro of every column
     - both fail
     - all pass
   * - ``take6`` never set
     - both fail
     - all pass
   * - bit 13 of the ``take5`` operand stuck at 0 for the odd macro of every column
     - both fail
     - all pass
   * - bit 7 of the ``take5`` operand stuck at 0 for A1 alone
     - both fail
     - all pass

The first error of the first copy is a read of A3 word 326 (phase 5, tile 6), which returns the pixel counts alone::

    ERROR cycle 1202: reply 00cd00b80146df74, expected dfc235150146df74 (known bits ffffffffffffffff)

The last copy first fails at the read of all words at the end, at A1 word 129 in one run and 344 in the other, where bit 7 of a half is missing (``dac18ed1`` for ``dac18f51``). We then ran the bench checks with the same draw as before::

    signoff run signoff/pbc.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/pbc.bench

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - 3 of 3
   * - design
     - 14 of 14
   * - bench
     - 15 of 15, the top's 12 runs (the extra bench is not part of this check)
   * - coverage
     - 98.5% of lines (1,312 of 1,332), 97.6% of branches (498 of 510), as before
   * - mutants, all modules
     - 30 of 30 (bar 26), three proved equivalent, as before
   * - mutants, control logic
     - 19 of 20 (bar 14), one proved equivalent, as before

The survivor is still the extra M0 read when a map build ends (see above). This draw holds no mutant of ``pbc_ambient``, and the top's testbench catches every drawn mutant first, so the new bench moves none of the figures. We did not try other draws, and the bench ran on RTL only.

Release 1.4's clock gates
-------------------------

The clock gates of release 1.4 rewrote the map column's slot words as one load condition, so the top's draw changed with the RTL. The top's check then gave 29 of 30 mutants of all modules and 19 of 20 of the control logic, with the bench's 12 runs (``signoff run signoff/pbc.toml --only design,bench,coverage,mutants`` on the RTL of commit a92f5d2, lines 98.9% and branches 98.3%, against 98.51% and 98.25% on the RTL before the gates, commit c99360e). The control logic's survivor is the one named above, renumbered. The new survivor of all modules is ``overwritten[j] <= 1'b1`` held at 0 in map column 0: a command write that hits a slot while the slot's map read is still in flight must keep the written word, and no run writes the map word of column 0's slot in that window. The same fault planted by hand in the RTL before the gates (commit c99360e) also passed all 42 runs of both benches at 8 and 2 units, so the gap is in the bench, not in the gates. The testbench is locked, so no run was added, and the survivor stays listed here.

A mutant of ``accessed1`` held at 0 in A6, which takes away port 1's deselecting edge (design review P1), was set aside by the check without a proof. The SRAM models of the bench have no wordline, so no run can see it; the reason for the edge is the macro's own control logic.
