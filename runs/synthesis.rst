Synthesis at full size and the choice of NORM_UNITS
===================================================

Both levels were synthesized at full size from their first RTL with the project's synthesis script, at ss_100C_1v60 and 9.042 ns, keeping every register under its own name (flow in ``tools/``). The top takes the partition as a black box timed by its view and the twelve SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Clock gates
     - Budget
   * - ``pbc_slice``, first synthesis, ``NORM_UNITS`` = 8
     - 15,354
     - 2,427
     - 53
     - about 20,000 cells, 4,000 flops
   * - ``pbc_slice``, ``NORM_UNITS`` = 4 and 2 (trial of the unit's owner)
     - 9,695 and 7,160
     - 2,052 and 1,865
     - 49 and 47
     -
   * - ``pbc``, first synthesis (own cells, with 4 slices and 12 SRAMs as macros)
     - 29,694
     - 7,204
     - 31
     - about 28,000 cells, 8,000 flops
   * - ``pbc_slice``, current (own reset synchronizer)
     - 15,151
     - 2,429
     - 53
     -
   * - ``pbc``, current (columns per slice)
     - 29,670
     - 7,527
     - 35
     -

``NORM_UNITS`` sets the partition's size, from 2 to 8. At 8 units the partition has 15,151 cells, which is the size nearest to 20,000 that the accepted range allows, so ``NORM_UNITS`` stays at 8, as planned. No logic was added to reach a size. The flop counts fit the scan budget: at most 4 chains of 1,000 per partition and 8 chains of 1,000 at the top (24 in all). The current top's 7,527 flops leave 473 of the 8,000.

The whole block therefore has about 29,670 + 4 x 15,151 = 90,300 cells as synthesized, against about 108,000 planned. The placed partition holds 20,796 cells with port buffers, the clock tree and repair.
