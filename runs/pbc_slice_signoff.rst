Slice sign-off: first whole runs on the routed layout
=====================================================

We ran ``signoff run signoff/pbc_slice.toml`` in full on the final DEF and GDS of the slice, fixed what belonged to the layout, and ran it again. Each run took about 8.5 minutes on this machine.

First run
---------

Every layout check passed (placement, grid, antenna, routing, drc, lvs, slack, clocks) except two items, and every check that needs the testbench could not run::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 31 ports meet logic with no buffer or pad between: cfg_address[0], cfg_address[1], ...
    ERROR bench        0 of 1 items passed
            error run: the bench does not build: %Error-MODMISSING: rtl/pbc_sram512.sv:100:3: Cannot find file
            containing module: 'sky130_sram_2kbyte_1rw1r_32x512_8'

- ``port_buffers``: repair had put buffers on most ports, but 29 inputs (``cfg_address``, ``cfg_write``, ``tile_mask``, ``tile_phase``, ``tile_load``, ``scan_in[1]``) still met logic and two outputs came straight from a register. The clock-tree stage now starts with a buffer on every input and output port (439 and 344 cells), so the top drives and loads one known cell per pin.
- ``unread_input``: the slice's ``test_mode`` port is unread by design, since the slice takes its reset already synchronized from the top. It is listed under ``[[allow]]`` with that reason.
- The testbench is the top's, and it instantiates the SRAM wrappers, whose macro models the slice's configuration does not name. This blocks bench, coverage, mutants, gatesim, power and ir, and is a matter of the configuration, not of the layout.

Second run
----------

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          8 of 8 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    figures: ... setup_slack_ns=0.40808 hold_slack_ns=0.11224 ...
    SIGNOFF FAIL pbc_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, ss_100C_1v60
     - 0.406 ns
     - 0.408 ns
   * - hold slack, ff_n40C_1v95
     - 0.108 ns
     - 0.112 ns
   * - clock latency (slow), skew
     - 2.26 ns, 0.22 ns
     - 2.26 ns, 0.22 ns
   * - clock-pin slew at typical
     - 103 ps
     - 103 ps
   * - port skew
     - 0.13 ns
     - 0.13 ns
   * - drc, router violations
     - 0, 0
     - 0, 0
   * - cell area, utilization
     - 191,220 um2
     - 190,266 um2, 71.1%
   * - failed checks
     - 9
     - 6

The second run also wrote the main figures to ``runs/signoff.csv``.

Clock tree
----------

Our own clock report (``make slice-clocks``) reads the final layout in each mode at each corner, with the kit's extraction rules for the corner. The tree is the same in all three modes. Every one of its 3,162 pins stays under the constraints' slew limit of 1.0 ns, which is the design-wide limit, since the constraints set none on clock paths alone.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (min, mean, max)
     - Skew
     - Worst slew, tree / clock pins
   * - ss_100C_1v60
     - 2.227, 2.376, 2.480 ns
     - 0.254 ns
     - 0.229 / 0.184 ns
   * - tt_025C_1v80
     - 1.209, 1.297, 1.359 ns
     - 0.150 ns
     - 0.139 / 0.115 ns
   * - ff_n40C_1v95
     - 0.794, 0.862, 0.906 ns
     - 0.112 ns
     - 0.101 / 0.085 ns

Not checked
-----------

- Power and static IR drop did not run, because they need the testbench. Our own estimate with the grid analysis of the layout tool, at its default switching activity (166 mW at the typical corner) and the feed points of the configuration, gave 0.05% of drop on VDD and 0.07% on VSS, against the slice's share of 1%.
- Metal density was not checked, as the configuration asks for no density rules. The slice has no metal fill, only filler cells.

Third run: own reset synchronizer, the testbench in place
---------------------------------------------------------

The slice now synchronizes the top's reset again with its own ``pbc_reset_sync``, so ``rst_n`` became an asynchronous input (a ``[[crossing]]`` of scheme reset, bounded by ``set_max_delay`` in the slice's constraints) and ``test_mode`` is read. The configuration names the SRAM models, so the checks that need the top's testbench ran too. The flow was rebuilt from synthesis (``make slice-signoff``, 12 minutes), and the whole run then passed except ``record``, whose new figures were not yet in ``runs/signoff.csv``. A run with ``--record`` (commit 0856c76, 8.7 minutes) wrote them and gave the verdict below.

.. code-block:: text

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          9 of 9 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pbc_slice: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
   * - setup slack, ss_100C_1v60 (every mode)
     - 0.468 ns
   * - hold slack, ff_n40C_1v95
     - 0.111 ns
   * - clock latency at ss, skew, clock-pin slew at typical
     - 2.26 ns, 0.22 ns, 105 ps
   * - power on the workload, static IR drop
     - 23.6 mW, 0.2 mV (0.011%)
   * - coverage, lines and branches
     - 100%, 97.4%
   * - mutants caught, all and control
     - 90%, 75%
   * - synthesized cells, placed cells, utilization
     - 15,151, 20,796, 72.6%

The mutant check passed with four survivors in control logic: ``u_input.pair_valid`` never reset, ``g_unit[0].used`` stuck at 1, ``g_unit[0].u_norm.a_valid`` stuck at 1, and ``g_unit[3].u_norm.out_valid`` never reset. No test has been added for them yet. The IR figure rests on the feed points at the top's met5 strap crossings, which the top's grid has not confirmed.

Whole run with the slice's own testbench
----------------------------------------

The partition's back end was rerun once its abstract view carried the pins' gate area on every layer, and its layout was rebuilt again later with a scan rule that keeps chains off the reset synchronizer's first stage and with GDS written without time stamps. The DEF and netlist came out identical each time. The testbench gained new runs at the top and a testbench of the slice alone at its ports, which sign-off runs as an extra bench (``runs/mutants.rst``). The whole run on these sources (``--out build/signoff/pbc_slice``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 344 s
           all: 29 of 30 caught; control: 18 of 20 caught
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pbc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Setup slack is 0.468 ns, hold slack 0.111 ns, power 23.6 mW and IR drop 0.011%, as recorded in ``runs/signoff.csv``. Of the four survivors named above, the slice's own testbench catches ``pair_valid``, ``used`` and ``a_valid``. ``g_unit[3].u_norm.out_valid`` never reset still survives, because it clears at the first edge of a reset, and a reset lasts at least two. The top's met5 straps now feed the slice's grid as these feed points assume.
