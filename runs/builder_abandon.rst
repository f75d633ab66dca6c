Abandoned map builds
====================

``HISTOGRAM`` and ``HOT_BIN`` change only when a map build ends, and a build that is abandoned leaves them as they were (Moorhen-PBC interface note, Ambient statistics and the enable map). A BIST run abandons a build from the cycle after its request cycle, and a reset abandons it at once (Memory BIST, Requests that meet). In ``pbc_builder`` the abandon kills every stage but SUMS and RESULTS. A build that BIST cuts short in RESULTS therefore still shifts its histogram into the result registers and loads ``HOT_BIN``, while ``build_done`` stays low and its map is never used. No run had seen this, because after a BIST run that cut a build short the model accepted any histogram, and a read of the results during a build was only reported as a window the model left open.

We made the model exact there and added twelve runs that abandon a build in each stage of the builder. These runs fail on the present RTL. The RTL was not changed.

Model
-----

The model keeps the range of the edge at which the last build takes its results, from 1,030 to 1,200 cycles after its start plus 2 for each memory command accepted while it runs. A read of ``HISTOGRAM``, ``HOT_BIN`` or ``STATUS`` gets the reply of each part of that range that is still open (before the end, in the end cycle with the swap not yet pending, after it), and every reply narrows the range for the later ones. A reply that is neither the old nor the new value fails, and so does one that contradicts an earlier reply. After a BIST run the results are the build's only if the range ends before the run's first cycle, and the old values if it starts at or after it. A reset gives the reset values.

Runs
----

The runs are extra runs of the top's testbench, listed as an extra bench in the top's sign-off configuration, because the design file's own list is full at twelve runs. Each run first lets a build run to its end as a calibration. The A0 macro model counts the builder's reads and the M models its map writes, which times both passes, and ``STATUS`` is read in every cycle around the end to find the end edge. A second frame with different ambient counts then triggers a build whose histogram and hot bin differ from the first (hot bin 9 against 6, with ``HOT_LIMIT`` = 0). ``bist_start`` is aimed from the calibration, with ``STATUS`` read in the five cycles up to the request cycle. The run checks that the build repeated the calibration up to the abandon, reports the stage and cycle that the abandon reached, and fails if that is not the intended one. It then reads ``HOT_BIN``, ``STATUS`` and ``HISTOGRAM0`` to ``HISTOGRAM16`` by packet, and lets one more build run to its end and reads its results.

The stage boundaries come from the builder's sequence: a read shows at the macro model two edges after it is issued, COUNT takes 5 cycles after the last histogram read, and RESULTS the 18 cycles that end with the edge that takes the results. We checked every aim once against a probe of the builder's state outside the repository, on the present RTL, and each run hit the stage and cycle that it reports.

.. list-table::
   :header-rows: 1

   * - Run
     - The abandon reaches the builder in
     - Expected after the run
     - Present RTL
   * - ``abandon_idle``
     - IDLE 40 cycles after a build ended, then IDLE with a build pending, triggered by the tile accepted in the request cycle
     - that build's results, then the previous ones
     - pass
   * - ``abandon_histogram``
     - HISTOGRAM, cycle 256 of 512
     - previous results
     - pass
   * - ``abandon_count``
     - COUNT, cycle 3 of 5
     - previous results
     - pass
   * - ``abandon_sums``
     - SUMS, cycle 10 of 18
     - previous results
     - pass
   * - ``abandon_map``
     - MAP, cycle 256 of 512
     - previous results
     - pass
   * - ``abandon_finish``
     - FINISH, cycle 4 of 5
     - previous results
     - pass
   * - ``abandon_results_first``
     - RESULTS, cycle 1 of 18
     - previous results
     - fail
   * - ``abandon_results``
     - RESULTS, cycle 9 of 18
     - previous results
     - fail
   * - ``abandon_results_last``
     - RESULTS, cycle 18 of 18, the cycle in which the build would end
     - previous results
     - fail
   * - ``abandon_end``
     - IDLE in the cycle after the end, then ``bist_start`` in the end cycle
     - the build's results, both times
     - pass
   * - ``abandon_reset``
     - reset in RESULTS, cycle 9 of 18
     - reset values
     - pass
   * - ``abandon_reads``
     - no abandon: reads in both passes and in every cycle around the end of two builds
     - old values before the end, new values after it
     - fail

Results on the present RTL
--------------------------

We ran every run of the top's testbench, the slice's and both extra benches on commit aafa535 with ``scripts/bench_units.sh 8`` and ``make bench-units2`` (logs in ``build/bench_units8/`` and ``build/bench_units2/``). Both gave 27 passed and 4 failed. The same four abandon runs fail at both sizes, in the same way. All twelve existing runs of the top, the slice's five and the forward bench's two pass with the new model.

An abandon in RESULTS, at any of the three cycles, leaves the abandoned build's hot bin and histogram in place of the previous ones. From ``abandon_results_last`` at 8 units (``HOT_BIN``, then ``HISTOGRAM0`` to ``HISTOGRAM2``, with the ``STATUS`` read between them passing):

.. code-block:: text

   NOTE calibration build: reads 9 to 520 and 544 to 1055, last map write 1059, end 1076 cycles after the trigger
   NOTE abandon at cycle 3522, 1076 cycles after the trigger: RESULTS, cycle 18 of 18
   NOTE after the run HISTOGRAM and HOT_BIN must hold the results of the build before the abandoned one (hot bin 6)
   ERROR cycle 13790: reply 0000000900423202, expected 0000000600423202 (known bits ffffffffffffffff)
   ERROR cycle 13792: reply 0000001c00503402, expected 0000012700503402 (known bits ffffffffffffffff)
   ERROR cycle 13793: reply 0000001a00513502, expected 000000fa00513502 (known bits ffffffffffffffff)
   ERROR cycle 13794: reply 0000004f00523602, expected 0000021100523602 (known bits ffffffffffffffff)

``abandon_reads`` shows a second effect of the same stage. While RESULTS shifts the histogram in, a read of ``HISTOGRAM`` returns another bin's value, old or new, which is neither value of the bin that was read. Here ``HISTOGRAM2``, read 14 cycles before the end of the second build, returns the old ``HISTOGRAM0``:

.. code-block:: text

   ERROR cycle 3517: reply 000001270052b402 while the map build may be ending, expected one of 000002110052b402 (end 3509 to 3652) 000000510052b402 (end 3482 to 3508)
   ERROR cycle 3519: reply 000000000053b602 while the map build may be ending, expected one of 000003fd0053b602 (end 3511 to 3652) 000000740053b602 (end 3482 to 3510)

An abandon in SUMS left no trace at the pins, neither in the results after the run nor in the build that followed it.

What these runs do not cover
----------------------------

- Sign-off's bench check and its netlist simulations run only the design file's twelve runs. The abandon runs count in its coverage and mutant checks, and in the two-unit script, but they have not been run on a netlist.
- A build cannot be triggered in the cycle in which a BIST run ends, because ``pix_ready`` is low in that cycle and a frame must start after the run. ``abandon_idle`` takes the nearest case, a trigger in the request cycle.
- The aims rest on the builder's sequence as it stands. A change to its stage lengths moves them, and the runs then report another stage and fail.
- No build in these runs has traffic or memory commands while it runs, so none is stretched by throttling or commands.

After the fix
-------------

The builder now collects bins 16 to 1 in a staging register, and ``HISTOGRAM`` and ``HOT_BIN`` take them with bin 0 and the hot bin at the edge that sets ``build_done`` (specification, Map build timing). We ran the same benches on commit 80f5aaf, which has the fix in its final form, without the staging register's load enable. The fix costs 224 flops, which take the top from 7,535 to 7,759 of the 8,000 that its chains hold. Synthesized, the top grows from 31,590 to 31,748 cells and by 4,453 um2 of cell area (``make synth-top``, ``build/synth/pbc.counts`` at 5769085 and 80f5aaf), most of it the 224 flops, since the result registers lose their shift multiplexers.

.. list-table::
   :header-rows: 1

   * - Run
     - aafa535 (before the fix)
     - 80f5aaf (fix)
   * - ``scripts/bench_units.sh 8``: every run of the top's, the slice's and both extra benches at 8 units
     - 27 passed, 4 failed
     - 31 passed, 0 failed
   * - ``make bench-units2``: the same at 2 units
     - 27 passed, 4 failed
     - 31 passed, 0 failed
   * - ``make bench-top`` checks (lock, design, bench, coverage, mutants), run with ``-j 4``
     - mutants fail on the abandon runs
     - all 5 pass
   * - ``make bench-slice``
     - not run
     - all 5 pass
   * - ``make xcheck`` (four-state reset simulation)
     - not run
     - 3 passed
   * - ``make mbist-sim-rtl`` (March C- on every macro, a stuck cell in each)
     - not run
     - 14 passed

Coverage at the top over all its benches is 98.5% of lines (1,311 of 1,331) and 97.8% of branches (496 of 507), and 98.5% and 97.6% by the design's own twelve runs alone. The abandon in SUMS now takes the branch that sends the builder back to idle at the end of the sums. Of the mutants, 30 of 30 and 19 of 20 of the control are caught. The survivor is the one listed before (``runs/mutants.rst``), and no new one appeared. In these runs the builder's reads never wait for a command in flight (``rtl/pbc_builder.sv`` lines 240 and 261, else branches), so no build is stretched by commands or throttling. The runs of the next section cover them.

Stretched builds
----------------

The runs above leave every build without traffic, so the builder's reads never waited in them and the ``if (issue)`` branches of HISTOGRAM and MAP in ``pbc_builder`` were never false. A memory command accepted while a build runs makes the reads wait one cycle in the histogram pass and up to two in the map pass, where the map writes also wait for the bin-table reads of the tiles. We added five runs, on the RTL with the fix, whose builds are stretched in this way. They stand as a second extra bench of the top's testbench in the sign-off configuration, since the first one is full at twelve runs.

The traffic of a stretched build starts at its trigger:

- tiles of gates 1 to 31 of the subframe that triggered it, which are not ambient tiles
- 40 cycles after the first read of each pass, a burst of 24 memory commands back to back
- then three memory commands and a register read in every eight beats, up to the last read of the histogram pass and for 360 cycles of the map pass
- the memory commands in turn: an accumulator read of a word that the plan holds at 0, an accumulator write of the value that a word holds, a write of 0 to a word at 0, a bin-table write and its read-back, and a write or read-back of the active page

The model reported every accumulator access during a build as a window that it leaves open. It now checks two kinds exactly, because they give one result in every slot order against the build's reads and clears: a read of a word at 0, which replies 0, and a write of the value that a word holds, which leaves the build's histogram and map as they are. A word rewritten with a value other than 0 holds 0 or that value after the build, so the model marks it unknown and the runs clear it. Any other accumulator access during a build is still reported. ``HISTOGRAM``, ``HOT_BIN`` and ``STATUS`` are checked as before, and the window of the end grows by 2 cycles for each memory command accepted while the build runs.

The traffic of each pass is keyed to the build's own reads at the A0 model, so a build with the same traffic repeats the calibration build. Each run checks that the abandoned build read at every edge as the calibration build did, up to the abandon. A cycle waits when the A0 model shows no read two edges later. The histogram and map runs aim at the middle of the first wait of 8 cycles or more in their pass, which is the burst, and fail unless the reads wait in the abandon cycle in both builds. The calibration fails unless both passes wait and the build ends later than 1,205 cycles after its trigger, the last end that a build without commands may have. We checked every aim at 8 and at 2 units against a probe of the builder's state in a copy of the testbench outside the repository. Each abandon reached the state and cycle that its run reports, with ``issue`` and ``read_free`` low in the two wait aims, and the stage boundaries matched those that the runs take from the reads.

.. list-table::
   :header-rows: 1

   * - Run
     - The abandon reaches the builder in (8 units, 2 units)
     - Expected after the run
     - Result
   * - ``stretch_histogram``
     - HISTOGRAM, cycle 60 of 814 and 66 of 616, cycle 13 of a 24-cycle wait
     - previous results
     - pass
   * - ``stretch_map``
     - MAP, cycle 59 of 759 and 63 of 625, cycle 13 of a 25-cycle wait
     - previous results
     - pass
   * - ``stretch_results``
     - RESULTS, cycle 9 of 18
     - previous results
     - pass
   * - ``stretch_end``
     - RESULTS, cycle 18 of 18, the cycle in which the build would end, then IDLE in the cycle after the end
     - previous results, then the build's results
     - pass
   * - ``stretch_reads``
     - no abandon: reads in both passes and in every cycle around the end
     - old values before the end, new values after it
     - pass

The calibration build of each run, against the build without traffic above (reads 9 to 520 and 544 to 1055, end 1076):

.. list-table::
   :header-rows: 1

   * - Units
     - Memory commands
     - Histogram pass reads
     - Map pass reads
     - Wait cycles (histogram, map)
     - End after the trigger
   * - 8
     - 440
     - 9 to 822
     - 846 to 1604
     - 302, 247
     - 1625
   * - 2
     - 174
     - 9 to 624
     - 648 to 1272
     - 104, 113
     - 1293

The runs are in commit a5f1b41, whose RTL is that of 80f5aaf. ``scripts/bench_units.sh 8`` and ``make bench-units2`` gave 36 passed and 0 failed at both sizes: the twelve runs of the design file, the slice's five, the forward bench's two, the twelve abandon runs and the five new runs. ``signoff run signoff/pbc.toml --only lock,design,bench,coverage,mutants -j 4`` passed every check it ran (``SIGNOFF PARTIAL``, the other checks not run):

.. list-table::
   :header-rows: 1

   * - Figure
     - b1b94b9, without the new runs
     - a5f1b41
   * - Lines
     - 98.497% (1,311 of 1,331)
     - 98.497% (1,311 of 1,331)
   * - Branches
     - 97.83% (496 of 507)
     - 98.225% (498 of 507)
   * - Mutants, all
     - 30 of 30
     - 30 of 30 (3 proved equivalent)
   * - Mutants, control
     - 19 of 20
     - 19 of 20

The two branches gained are the wait branches, ``pbc_builder.sv`` lines 240 and 261. The coverage of b1b94b9 comes from the coverage check alone, run on an export of that commit, and its mutant figures from After the fix. The control survivor, ``build_done && issue_next_subframe`` stuck at 0 in ``pbc_map_control.sv`` line 160, is the one that After the fix lists, so the new runs neither add nor remove it.

Each new check was seen to fail once on a bad input, at 8 units, in copies outside the repository:

- a model whose ``HISTOGRAM5`` read is one too high while a build runs fails ``stretch_reads`` and ``stretch_histogram``
- an aim two cycles before the burst's wait fails ``stretch_histogram`` and ``stretch_map``
- an accumulator write of the word's value plus one fails ``stretch_results``
- traffic of tiles alone, without memory commands, fails ``stretch_results`` and ``stretch_reads`` (no waits, end at 1076)
- one memory command more ahead of the abandoned build's traffic fails ``stretch_map``, whose reads then differ from the calibration build's

.. code-block:: text

   ERROR cycle 2844: reply 00000fdc0055c802 while the map build may be ending, expected one of 00000fdd0055c802 (end 3511 to 3841)
   ERROR cycle 3009: the reads did not wait at the abandon at cycle 3007
   ERROR cycle 744: stimulus entered a window the model leaves open: accumulator write of A3 word 11 at cycle 744 during the map build started at 698
   ERROR cycle 1788: the calibration build did not wait in both passes
   ERROR cycle 1788: the calibration build ended 1076 cycles after its trigger, inside the window of a build without commands
   ERROR cycle 3859: the build's reads at cycle 2965 differ from the calibration build's

These runs leave out:

- Ambient tiles during a build, which make the reads wait through the ambient ports. The model leaves them open, and at full rate a build without commands ends before the next ambient gate.
- Accumulator writes of another value and reads of a word other than 0 during a build, whose result depends on the slot order against the build's reads, which the pins do not show.
- Traffic in FINISH and RESULTS, and memory commands in the first 40 cycles of each pass.
- Netlist simulation, as for the runs above.
