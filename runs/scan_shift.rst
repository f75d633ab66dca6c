Scan shift through every chain
==============================

The final netlists carry 24 scan chains, stitched by location in the layout. Chains 0 to 15 run inside the slices, four per slice (chain 4s+k is chain k of slice s), and chains 16 to 23 run through the top's own flops. We listed every chain from the stitched netlists and then shifted a random stream through all 24 at once in a gate-level simulation of the whole top, with each slice instance taken from the partition's final netlist.

The run used ``build/pbc/final.v`` and ``build/pbc_slice/final.v`` of commit a68163e, whose layouts have not changed since (SHA-256 of the netlists starting bf05ffefe521c524 and aade9d84837a3375). The flat simulation holds 132,798 instances, the top's 49,618 (twelve SRAMs among them) and 20,796 in each slice.

Chain listing
-------------

``make scan-chains`` runs ``scripts/scan_chains.py``, which follows each chain backward from its ``scan_out`` bit through buffers and inverters, and from each scan flop to the net on its ``SCD`` pin, until it reaches a ``scan_in`` bit. At the top a chain that leaves a slice instance goes on through that slice's own chain. The script writes ``build/scan/chains.txt`` with each chain's level, length, inversion, and first and last flop, and fails on any of the following:

- a chain that ends on anything but its own ``scan_in`` bit, or passes through logic other than buffers and inverters
- a chain that crosses a partition boundary or holds more than 1,000 flops
- a scan flop on no chain
- a scan enable of a flop, or a test enable of a clock gate, that is not driven from ``scan_en`` through buffers

The listing found 17,250 flops on the chains (2,429 in each slice and 7,534 at the top), none off a chain, and no inversion on any chain. ``scan_en`` drives the scan enable of every flop and the test enable of all 53 clock gates of the slice and all 35 of the top (``sdlclkp`` cells of sizes 1, 2 and 4).

.. code-block:: text

   chain  0 u_slice0   607 flops, first u_slice0/u_input.pixels[1]$_DFF_P_, last u_slice0/u_settings.active_table[147]$_DFF_PP1_
   chain 16 top        941 flops, first u_packer.u_group3/open_valid[7]$_DFFE_PP_, last u_map_control.u_column0/slot_word[1][26]$_DFFE_PP_
   chain 23 top        942 flops, first u_config.pending_table[21][2]$_DFFE_PP0P_, last u_memories.u_column0/g_macros.u_sram_a1.port1_read_data[12]$_DFF_P_
   pbc_slice: scan_en drives the scan enable of 2429 flops and the test enable of 53 clock gates
   pbc: scan_en drives the scan enable of 7534 flops and the test enable of 35 clock gates
   24 chains, 17250 flops, 0 faults

Shift simulation
----------------

``make scan-sim`` runs the testbench ``tb/pbc_scan_tb.sv`` on the netlists with the kit's functional cell models and the project's SRAM models, in four states from an unknown start (see ``tools/`` for the simulator and its options). The testbench holds ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1 and ``bist_start`` = 0, and clocks at 40 ns. Every cycle it drives an independent random bit into each ``scan_in`` bit and samples every ``scan_out`` bit half a period before the rising edge. The expected length of each chain comes from the listing as a plusarg.

The run lasts three times the longest chain plus 64 cycles (2,890 cycles), so every chain is checked for at least twice its length plus 64 cycles after it has filled. A chain passes when none of its samples after filling is unknown, every sample equals the bit driven exactly its length earlier, and the smallest delay that reproduces its whole stream equals the listed length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Length
     - Result
   * - 0
     - u_slice0
     - 607
     - passed
   * - 1
     - u_slice0
     - 607
     - passed
   * - 2
     - u_slice0
     - 607
     - passed
   * - 3
     - u_slice0
     - 608
     - passed
   * - 4
     - u_slice1
     - 607
     - passed
   * - 5
     - u_slice1
     - 607
     - passed
   * - 6
     - u_slice1
     - 607
     - passed
   * - 7
     - u_slice1
     - 608
     - passed
   * - 8
     - u_slice2
     - 607
     - passed
   * - 9
     - u_slice2
     - 607
     - passed
   * - 10
     - u_slice2
     - 607
     - passed
   * - 11
     - u_slice2
     - 608
     - passed
   * - 12
     - u_slice3
     - 607
     - passed
   * - 13
     - u_slice3
     - 607
     - passed
   * - 14
     - u_slice3
     - 607
     - passed
   * - 15
     - u_slice3
     - 608
     - passed
   * - 16
     - top
     - 941
     - passed
   * - 17
     - top
     - 942
     - passed
   * - 18
     - top
     - 942
     - passed
   * - 19
     - top
     - 942
     - passed
   * - 20
     - top
     - 941
     - passed
   * - 21
     - top
     - 942
     - passed
   * - 22
     - top
     - 942
     - passed
   * - 23
     - top
     - 942
     - passed

All 24 chains passed with seed 1, and again with seed 2. Every ``scan_out`` bit was unknown in the first cycle and known from the cycle in which its chain had filled. The simulation took 3 s and the whole ``make scan-sim``, with the listing, about 7 s.

Broken chain
------------

To show that the testbench fails a broken chain, ``make scan-sim-broken`` writes a copy of the top netlist to ``build/scan/broken/final.v`` in which one ``SCD`` pin in the middle of chain 19 is moved to the net before it, and runs the same testbench against the listed lengths of the intact netlist. The target passes only when the testbench fails chain 19 and no other.

.. code-block:: text

   chain 19: u_memories.u_column2/g_macros.u_sram_m2.data0[22]$_DFF_P_ now shifts from the SCD net of
     u_memories.u_column2/u_builder.write_data[23]$_DFFE_PP_, which leaves the chain (942 flops become 941)
   FAIL chain 19: expected length 942, measured 941, 0 unknown and 988 wrong bits in 1948 steps from step 946
   ERROR: tb/pbc_scan_tb.sv:185: SCAN FAIL: 1 of 24 chains
   shift_broken: passed, the broken chain 19 failed alone (exit 1) in 4 s

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain 19 length
     - Chain 19 result
     - Other chains
   * - final
     - 942
     - passed
     - 23 passed
   * - copy with one ``SCD`` pin moved
     - 941 measured, 942 expected
     - failed, 988 wrong bits
     - 23 passed

The chain listing of the broken copy fails as well, with one top flop on no chain.

Not covered
-----------

- There is no ATPG and no capture pattern. Every cycle shifts, so the functional logic between the flops is not tested.
- The cell models run with zero delay and without timing checks, so the run shows connectivity and order only. Hold on the shift paths, including across clock gates, rests on static timing in the ``shift`` mode.
- Only the four-state simulator ran the testbench. It has not been run in a second simulator.
- Swapping two flops inside one chain keeps its length and is not seen by a shift test. The order of the flops is in the listing, not checked against the placement.
