Top level: whole sign-off runs
==============================

First run
---------

We ran ``signoff run signoff/pbc.toml`` in full (``--out build/signoff/pbc_full``) on the routed top of commit 64665a3, with the partition of the signed-off run as its hardened block. The layout was rebuilt from global route on while the run went on (a later routing change, committed as 65b3807), so the checks that read the layout after about 14 minutes (``lvs`` at 580 s and everything after it, ``drc`` included) saw the later layout. The items below are a first look, not a verdict on one layout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        15 of 15 items passed, 53 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  crossings    6 of 6 items passed, 203 s
   FAIL  antenna      0 of 1 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  placement    4 of 4 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  electrical   28 of 28 items passed, 427 s
   PASS  slack        69 of 69 items passed, 436 s
   PASS  corners      15 of 15 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  macros       15 of 15 items passed, 460 s
   PASS  power        3 of 3 items passed, 530 s
   FAIL  lvs          1 of 3 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  exceptions   3 of 3 items passed, 1185 s
   PASS  clocks       15 of 15 items passed, 1325 s
   PASS  constrained  26 of 26 items passed, 1434 s
   PASS  sdc          29 of 29 items passed, 1462 s
   PASS  rtl          7 of 7 items passed, 1724 s
           fail nets: 2 nets break an antenna rule: net8278 on met3 at u_slice2/cfg_data[16] (ratio 839.09, at most 400.00), net8280 on met3 at u_slice3/cfg_data[16] (ratio 416.75, at most 400.00); see /var/cache/pbc-build/signoff/pbc_full/antenna/antenna.rpt
           fail gds/cells: 12 cells differ between the GDS and the database: u_memories.u_column0/g_macros.u_sram_a0.u_macro (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (346.15, 751.63) in the GDS, u_memories.u_column0/g_macros.u_sram_m0.u_macro (sky130_sram_1kbyte_1rw1r_32x256_8) is not at (977.59, 740.45) in the GDS, u_memories.u_column1/g_macros.u_sram_a2.u_macro (sky130_sram_2kbyte_1rw1r_32x

Worst slack per mode, from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, ss_100C_1v60
     - Hold, ff_n40C_1v95
   * - func
     - 0.503 ns
     - 0.259 ns
   * - mbist
     - 0.503 ns
     - 0.259 ns
   * - shift
     - 1.086 ns
     - 0.131 ns

Timing here takes the partitions by their Liberty views, so paths inside the slices are not in these figures; flat timing across both levels has not been run.

What failed, and the causes as far as they were read:

- ``antenna``: two nets into ``cfg_data[16]`` of slices 2 and 3 break the met3 ratio (839 and 417 against 400). The partition's abstract gives the checker a gate area for the pin, but the nets run long on met3 from the configuration in the spine. Not yet repaired.
- ``lvs``: the check finds all twelve SRAMs at other positions in the GDS than in the database, so it compared no connections. The GDS merge places the macros' layouts by an origin that differs from their LEF's, which the partition, having no macro, never showed. Not yet fixed.
- ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` had not finished when this record was written.

The exceptions check noted the hold exception into the slices' reset pins as a false path inside one clock, which needs the project's own proof; the specification's Reset section now gives it.

Second run
----------

We ran ``signoff run signoff/pbc.toml`` in full again (``--out build/signoff/pbc_full``) on the layouts of commit a68163e, which had the antenna and GDS merge fixes, with nothing rebuilt while it ran. The partition's own whole run (``build/signoff/pbc_slice``, same layout) passed just before it. It took 47 minutes, 17 of them in ``drc``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  slack        69 of 69 items passed, 635 s
   PASS  routing      6 of 6 items passed, 924 s
   PASS  ir           2 of 2 items passed, 953 s
   FAIL  lvs          12 of 13 items passed, 1813 s
           fail pending/*: nothing fails under the pending row pbc:lvs: remove the row
   PASS  drc          3 of 3 items passed, 2798 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pbc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pbc (not signed off): 28 passed; failed: lvs, levels; open: record

Every check of the layout passed, LVS and DRC included. The two failures are bookkeeping. LVS passed, so its pending row had to go. The partition's run had judged the same GDS, but the testbench gained new runs between the two runs, and ``levels`` asks for the partition's run on the same sources. Both are settled by the next pair of runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ss_100C_1v60 (func, mbist, shift)
     - 0.152, 0.152, 0.992 ns
   * - hold slack, ff_n40C_1v95, every mode
     - 0.131 ns
   * - clock latency, skew, port skew (top registers)
     - 5.897, 0.475, 0.250 ns
   * - clock-pin slew at tt_025C_1v80
     - 105 ps
   * - power (workload, tt_025C_1v80), of it macros
     - 200.9 mW, 126.5 mW
   * - IR drop, supplies fed over all met5 pins
     - 0.056%
   * - wire length
     - 4.58 m

The IR figure above rests on the check's default feed over every met5 pin, which shows little. The configuration now feeds each rail at both ends of its 60 met5 straps that span the die, where the chip's ring meets the block (120 points a rail, ``make top-feeds``). Run ``pbc_ir`` (``--only ir``, same layout) gave 1.015% (18.3 mV) with these points, within the top's 2% share.

Flat timing of both levels (``runs/flat_timing.rst``) then showed the reset pin's 9.0 ns bound missed in shift by 0.245 ns inside slice 0, which the views hide. The shift constraints now bound the pin by one shift period, and run ``pbc_shiftfix`` (``--only slack,sdc,exceptions,constrained,clocks,electrical``, same layout) passed all six checks.

Third run
---------

After the partition's whole run passed again on the same sources (SIGNOFF PASS, ``build/signoff/pbc_slice``), we ran the top in full with ``--record`` (``--out build/signoff/pbc``), on the same layouts, with the feed points at the chip ring and the shift bound in place.

.. code-block:: text

   PASS  slack        69 of 69 items passed
   PASS  ir           2 of 2 items passed, 805 s
   PASS  lvs          12 of 12 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 2928 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pbc:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pbc (not signed off): 30 passed; failed: record

Every check passed. The one failure is the pending row that waited for these figures, which the same commit that records them removes. With the partition's own run accepted by ``levels``, each slice now counts with its own run's power (23.6 mW), so the top's power rose to 295.5 mW, 221.0 mW of it in macros and slices. IR drop at the chip ring's feed points stays 1.015% (18.3 mV). The slack, clock and port figures are those of the second run.

Fourth run
----------

Both levels' layouts were rebuilt with the slice's scan rule and GDS without time stamps; the DEFs, netlists and SPEFs came out identical. The partition's whole run passed again with its own testbench, and then the top's whole run on the sources of commit 69e4300 (``--out build/signoff/pbc``):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1983 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pbc: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal those of the third run: setup slack 0.152 ns, hold slack 0.131 ns, power 295.5 mW, IR drop 1.015%. Flat timing and the scan shift simulation, run again on the rebuilt netlists, passed.
