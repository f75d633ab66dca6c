Moorhen-PBC test notes
======================

Moorhen-PBC carries two test structures. Every flop of the top and of the four slices is a scan flop on one of 24 chains, and a memory BIST engine runs March C- on both ports of all twelve SRAMs, with one pass/fail bit per macro that is read by packet. This note gives the test team what it needs to drive both from the block's pins. Port behaviour and the packet formats are defined in the Moorhen-PBC interface note, which takes precedence where the two differ.

Test pins
---------

All test pins are on the top edge, on met2, with their inner edge at y = 1,640.88 um in the block's own coordinates (hand-off abstract ``pbc.lef``). The BIST pins, ``scan_en``, ``test_mode`` and the top's own chains stand over the spine in the middle of the die, and each slice's chains above that slice. Their input and output budget is 4.5 ns outside the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - x (um)
     - Use
   * - ``scan_en``
     - in
     - 2,025.15
     - 1 shifts every chain; 0 in functional, capture and MBIST use
   * - ``test_mode``
     - in
     - 2,034.81
     - 1 takes the internal reset straight from ``rst_n``, bypassing the reset synchronizers
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - see the chain table
     - one chain per bit
   * - ``bist_start``
     - in
     - 2,044.47
     - requests a memory BIST run, through one register at the port
   * - ``bist_done``
     - out
     - 2,054.13
     - the last run has finished
   * - ``bist_fail``
     - out
     - 2,063.33
     - at least one macro failed the last run

Scan
----

Scan shift runs at 25 MHz (40 ns) with ``test_mode`` = 1 and ``scan_en`` = 1. The tester must hold ``rst_n`` at 1 while it shifts, because with ``test_mode`` = 1 the pin resets the block directly. Every clock gate is an ``sdlclkp`` cell whose test enable is ``scan_en``, so every gated clock runs during shift. The shift path is timed in the ``shift`` mode at 40 ns, and the functional and BIST paths in the ``func`` and ``mbist`` modes at 9.042 ns.

Chains 4s to 4s+3 run inside slice s and chains 16 to 23 through the top's own flops. No chain crosses a partition boundary, and no chain inverts its data, so the bit on ``scan_in[k]`` appears on ``scan_out[k]`` after exactly as many rising edges as the chain has flops. The longest chain has 989 flops, so a full load or unload takes 989 shift cycles.

The table comes from the chain listing of the final netlists of release 1.2 (``make scan-chains``, the same file as the hand-off's ``pbc_scan_chains.txt``, which also names each chain's first and last flop). The top was laid out anew from its RTL with the builder's staging register, so its eight chains were stitched by location over all 7,759 flops and cut into lengths of 969 and 970, each ending away from the reset synchronizer's first stage. The slices' chains are those of the partition's own layout, whose stitching the planned clock tree does not change. ``make scan-sim`` passed on every chain of these netlists, and the copy with chain 19 broken on purpose failed on that chain alone. The final netlists of release 1.3, which add the spare cells, give the same chain lengths, levels and pins in ``pbc_scan_chains.txt``, and ``make scan-sim`` passed on them, with the broken copy again failing on chain 19 alone. Pin x positions are the pin centres in the hand-off abstract.

Release 1.3.1, whose top is the metal-only ECO that adds ``STATUS[7]`` (interface note, Memory BIST), takes two spare flops onto the top's chains, so chains 22 and 23 hold 971 flops. ``spare_c186_flop0``, the build-abandoned flag, stands in its chain between ``u_config.stage[2][5]`` and ``u_memories.u_builder.histogram[224]``, and ``spare_c169_flop0``, which samples the flag with a STATUS read, between ``u_ingress.next_index[9]`` and ``u_map_control.bin_fetch_valid[1]``. Both take ``scan_en`` through their neighbours' scan enable nets. ``make eco-scan-sim`` passed on every chain of the ECO's netlist, and the hand-off's ``pbc_scan_chains.txt`` and ``pbc_scan_order.txt`` of release 1.3.1 list the changed chains.

Release 1.4 lays the top out anew from RTL that holds ``STATUS[7]`` and 50 more clock gates, among them one on each clock pin of the accumulator macros and on the map macros' port 0 (specification, Power). Its eight chains were stitched again by location over all 7,781 flops and cut into lengths of 972 and 973, so the table's top lengths grow by two or three flops a chain. Every clock gate takes ``scan_en`` as its test enable, so shift mode clocks every chain flop and both SRAM pins of every macro. ``make scan-sim`` passed on every chain of release 1.4's final netlists, and the copy with chain 19 broken on purpose failed on that chain alone.

Release 1.5 adds 128 registers to the top, the active page's word 0 in each map column (specification, RTL freeze). Its eight chains were stitched again by location over all 7,909 flops and cut into lengths of 988 (chains 16, 18 and 21) and 989 (the others), so the chains hold 17,625 flops in all. The top's spare clusters hold 476 flops. ``make scan-sim`` passed on every chain of release 1.5's final netlists, and the copy with chain 19 broken on purpose failed on that chain alone.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input, x (um)
     - Output, x (um)
     - Level
     - Flops
   * - 0
     - ``scan_in[0]``, 727.95
     - ``scan_out[0]``, 767.97
     - u_slice0
     - 607
   * - 1
     - ``scan_in[1]``, 738.07
     - ``scan_out[1]``, 778.09
     - u_slice0
     - 607
   * - 2
     - ``scan_in[2]``, 747.73
     - ``scan_out[2]``, 787.75
     - u_slice0
     - 607
   * - 3
     - ``scan_in[3]``, 757.85
     - ``scan_out[3]``, 797.87
     - u_slice0
     - 608
   * - 4
     - ``scan_in[4]``, 1,632.77
     - ``scan_out[4]``, 1,672.79
     - u_slice1
     - 607
   * - 5
     - ``scan_in[5]``, 1,642.89
     - ``scan_out[5]``, 1,682.91
     - u_slice1
     - 607
   * - 6
     - ``scan_in[6]``, 1,653.01
     - ``scan_out[6]``, 1,693.03
     - u_slice1
     - 607
   * - 7
     - ``scan_in[7]``, 1,663.13
     - ``scan_out[7]``, 1,703.15
     - u_slice1
     - 608
   * - 8
     - ``scan_in[8]``, 2,538.05
     - ``scan_out[8]``, 2,578.07
     - u_slice2
     - 607
   * - 9
     - ``scan_in[9]``, 2,547.71
     - ``scan_out[9]``, 2,587.73
     - u_slice2
     - 607
   * - 10
     - ``scan_in[10]``, 2,557.83
     - ``scan_out[10]``, 2,597.85
     - u_slice2
     - 607
   * - 11
     - ``scan_in[11]``, 2,567.95
     - ``scan_out[11]``, 2,607.97
     - u_slice2
     - 608
   * - 12
     - ``scan_in[12]``, 3,442.87
     - ``scan_out[12]``, 3,482.89
     - u_slice3
     - 607
   * - 13
     - ``scan_in[13]``, 3,452.99
     - ``scan_out[13]``, 3,493.01
     - u_slice3
     - 607
   * - 14
     - ``scan_in[14]``, 3,463.11
     - ``scan_out[14]``, 3,503.13
     - u_slice3
     - 607
   * - 15
     - ``scan_in[15]``, 3,472.77
     - ``scan_out[15]``, 3,512.79
     - u_slice3
     - 608
   * - 16
     - ``scan_in[16]``, 2,072.99
     - ``scan_out[16]``, 2,082.65
     - top
     - 969
   * - 17
     - ``scan_in[17]``, 2,091.85
     - ``scan_out[17]``, 2,101.51
     - top
     - 970
   * - 18
     - ``scan_in[18]``, 2,111.17
     - ``scan_out[18]``, 2,120.83
     - top
     - 970
   * - 19
     - ``scan_in[19]``, 2,130.03
     - ``scan_out[19]``, 2,139.69
     - top
     - 970
   * - 20
     - ``scan_in[20]``, 2,149.35
     - ``scan_out[20]``, 2,158.55
     - top
     - 970
   * - 21
     - ``scan_in[21]``, 2,168.21
     - ``scan_out[21]``, 2,177.87
     - top
     - 970
   * - 22
     - ``scan_in[22]``, 2,187.07
     - ``scan_out[22]``, 2,196.73
     - top
     - 970 (971 from release 1.3.1)
   * - 23
     - ``scan_in[23]``, 2,206.39
     - ``scan_out[23]``, 2,216.05
     - top
     - 970 (971 from release 1.3.1)

The chains hold 17,475 flops, 2,429 in each slice and 7,759 at the top (17,477 and 7,761 from release 1.3.1). The layout swaps every flop of the synthesized netlist for its scan twin and stitches the chains by location. Apart from the spare flops below, the final netlists hold no other flop and no latch outside the clock-gate cells, and the chain listing found no other scan flop off a chain. What is not on a chain:

- The SRAM arrays and the macros' own registers. The macros are tested by the memory BIST below, and a pattern generator must treat them as black boxes whose outputs are unknown in capture.
- The enable latch inside each clock-gate cell (53 in each slice and 33 copies of them, 35 at the top). It is not a scan element. Its test enable, ``scan_en``, holds the gate open while the chains shift, in every copy as in the gate it copies.
- The spare flops of the spare-cell clusters (``sdfrtp_1``, two in each cluster, 474 at the top and 40 in each slice; 472 at the top from release 1.3.1). Their scan pins, like their clock and reset, are tied low by the cluster's tie cell, so they stand on no chain and are not in the chain lists (``pbc_scan_chains.txt``, ``pbc_scan_order.txt``). The clusters are described in the Moorhen-PBC integration notes (Spare cells).

The first stage of each reset synchronizer (``u_reset_sync`` at the top and in every slice) is on a chain but never its last flop, so no ``scan_out`` pin is driven straight from a flop that samples the release of ``rst_n``.

No ATPG patterns exist yet, and no mode is timed for capture with ``test_mode`` = 1. The only scan check so far is the shift simulation of the final netlists, which shows the connectivity and length of every chain but tests none of the logic between the flops.

Memory BIST
-----------

The BIST engine ``pbc_mbist`` drives all twelve macros in parallel through a collar in each SRAM wrapper. The collar multiplexes the macro's inputs and compares its read data after the read-data flop, so the functional read path carries no BIST logic. Each run makes two passes of March C-. In the first, port 0 both writes and reads. In the second, port 0 writes and port 1 reads. Every write puts the same value on all 32 bits of a word. The engine walks 512 words, and the 256-word macros M0 to M3 idle in the upper half of each element.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each word
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

A word takes one cycle for each operation, so a pass takes 10 x 512 = 5,120 cycles and a run 10,240 cycles plus a few cycles for the port register, the drain and the compare pipeline. ``bist_start`` passes one register at the port, so the request takes effect one cycle after ``bist_start``. The interface limits a run to 10,400 cycles from the rising edge that samples ``bist_start`` = 1 to the first one that samples ``bist_done`` = 1. ``make mbist-sim`` ran on the RTL and on the final netlists of release 1.2. Every run, clean and with a stuck cell in each macro, took 10,248 cycles, one more than before the port register (run record *MBIST simulation on all twelve macros*, which gives the method).

Running a test
~~~~~~~~~~~~~~

The run is timed in the ``mbist`` mode, with ``scan_en`` = 0, ``test_mode`` = 0 and ``clk`` at 110.592 MHz.

1. Assert ``rst_n`` for at least 2 rising edges of ``clk`` and release it. ``bist_start`` is ignored in reset.
2. Assert ``bist_start`` for one cycle (cycle k). The port register passes the request on in cycle k+1, in which ``pix_ready`` is still unaffected, so a beat may be accepted then. From cycle k+2 ``pix_ready``, ``bist_done`` and ``bist_fail`` are 0, and the block accepts no beat until the run has ended. Tiles and commands accepted up to cycle k+1 are completed first.
3. Wait for ``bist_done`` to rise, and judge the end by that edge rather than by a fixed cycle count. ``bist_fail`` is then valid. Both hold until the next request or reset.
4. Read ``BIST_RESULT`` with a register-read command: ``pix_cmd`` = 1 and ``pix_data[63:0]`` = 0x0000_0000_0041_TT02, where TT is a tag of the tester's choice. Hold the beat with ``pix_valid`` = 1 until a rising edge finds ``pix_ready`` = 1, which accepts it.
5. Exactly 9 cycles after that edge the reply appears with ``mp_valid`` = 1 and ``mp_status`` = 1. ``mp_count[31:0]`` echoes the command (0x0041_TT02, with the error bit 28 at 0) and ``mp_count[63:32]`` holds ``BIST_RESULT``.

``STATUS`` (address 0x40, command 0x0000_0000_0040_TT02) gives the same verdict in bits 4 (running), 5 (done) and 6 (fail). A ``bist_start`` during a run is ignored, except in the last cycle of the run, the cycle before the one in which ``bist_done`` rises, where it starts another run at once (interface note, Memory BIST). A ``bist_start`` held high therefore starts one run after another.

Result bits
~~~~~~~~~~~

``BIST_RESULT[11:0]`` holds one fail bit per macro, numbered as the memory field of the command packets. Bits 31 to 12 read 0. The instance names are those of the final netlist and layout, and the rows are the macro rows of the floorplan, row 1 nearer the slices.

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
     - Cell
     - Row
     - Above
   * - 0
     - M0
     - ``u_memories.u_column0/g_macros.u_sram_m0.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - slice 0
   * - 1
     - M1
     - ``u_memories.u_column1/g_macros.u_sram_m1.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - slice 1
   * - 2
     - M2
     - ``u_memories.u_column2/g_macros.u_sram_m2.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - slice 2
   * - 3
     - M3
     - ``u_memories.u_column3/g_macros.u_sram_m3.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - slice 3
   * - 4
     - A0
     - ``u_memories.u_column0/g_macros.u_sram_a0.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1
     - slice 0
   * - 5
     - A1
     - ``u_memories.u_column0/g_macros.u_sram_a1.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - slice 0
   * - 6
     - A2
     - ``u_memories.u_column1/g_macros.u_sram_a2.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1
     - slice 1
   * - 7
     - A3
     - ``u_memories.u_column1/g_macros.u_sram_a3.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - slice 1
   * - 8
     - A4
     - ``u_memories.u_column2/g_macros.u_sram_a4.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1
     - slice 2
   * - 9
     - A5
     - ``u_memories.u_column2/g_macros.u_sram_a5.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - slice 2
   * - 10
     - A6
     - ``u_memories.u_column3/g_macros.u_sram_a6.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1
     - slice 3
   * - 11
     - A7
     - ``u_memories.u_column3/g_macros.u_sram_a7.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - slice 3

A macro fails when any read of either pass returns a word that differs from the expected value in any bit. Its bit in ``BIST_RESULT`` is then 1, and ``bist_fail`` and ``STATUS`` bit 6 are 1 with it. The other macros' bits are not affected. The result names the macro only: the address, the bit, the port and the pass of the miscompare are not kept. The fail bits are cleared when the next run starts testing, so a second run repeats the test from a clean result. In simulation a cell stuck at 0 or 1 in any macro set exactly that macro's bit, whether only port 0, only port 1 or both ports saw it.

After a test
~~~~~~~~~~~~

The end of a run clears the same state as a reset: map valid, swap pending, the phase flags, any map build, ``CONTROL.BIN_TABLE_VALID``, the tile, gate and subframe counters and the fetched map and bin-table words. The other registers, the active page, and the ambient gate and frame length in effect are kept. A run that passes leaves every word of every macro at 0. Before functional use after a test, the host therefore writes the bin table again and sets ``BIN_TABLE_VALID``. Until then every tile takes the default entry, and until the next map build every pixel is enabled. Each phase's ambient tiles write their counts rather than adding them until one of its ambient gates has been completed (its tile 63 accepted), also over a command write.

Verification
------------

``make scan-sim`` shifts a random stream through all 24 chains of the final netlists and checks each chain's length. ``make mbist-sim`` runs the BIST of the RTL and of the final netlists, clean and with a stuck cell in each macro in turn, and reads the result by packet. Both run in the project's continuous integration.
