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
