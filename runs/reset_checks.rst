Reset checks
============

``rst_n`` clears the block at once when it falls, and the outputs are 0 while it stays low (Moorhen-PBC interface note, Handshake and reset). At each rising edge sampled with ``rst_n`` low, the top testbench checks that ``pix_ready``, ``mp_valid``, ``bist_done`` and ``bist_fail`` are 0, and that ``mp_status``, ``mp_lane_valid``, ``mp_sat``, ``mp_tag`` and ``mp_count`` are 0.

The testbench now judges every such edge except the first edge of the first reset of a run. In a two-state simulation the synchronized reset out of ``pbc_reset_sync`` can start at 0. It then never falls in that reset, and the registers behind it clear only at the first edge. In every later reset the synchronized reset falls with ``rst_n`` and the block clears at once. The count of edges in reset now runs over the whole run, as it already did in the forward testbench.

Before this change the testbench restarted that count at every reset, so the first edge of every reset went unjudged. A register that cleared at the clock edge instead of at once showed its old value at that edge only, and no run saw it.

Variant
-------

We made a variant in a scratch copy of ``rtl/`` outside the repository. The pin register of ``pbc_packer`` (``mp_valid``, ``mp_status``, ``mp_tag``) keeps its reset branch but has no ``negedge rst_n`` in its event list, so it clears at the first edge in reset:

.. code-block:: diff

   -  always_ff @(posedge clk or negedge rst_n) begin
   +  always_ff @(posedge clk) begin

Runs
----

Every build is Verilator with the options of ``scripts/bench_units.sh``, at the default of 8 units, on the RTL of 2d91c65 or the variant, with the testbench before and after the change. Each run had ``+period_ns=9.042`` and a 600 s time-out. A run passes when its last line that does not start with ``- `` is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Runs
     - Design, before
     - Design, after
     - Variant, before
     - Variant, after
   * - The design file's 12 runs, seed 1
     - 12 pass
     - 12 pass
     - 12 pass
     - 11 pass, ``resets`` fails
   * - The 23 ``pbc_tb`` runs of the top's extra benches, seed 1
     - 23 pass
     - 23 pass
     - 23 pass
     - 22 pass, ``abandoned_reset`` fails
   * - ``+test=resets``, seeds 2 to 5
     - 4 pass
     - 4 pass
     - 4 pass
     - 4 fail

The first errors on the variant with the new testbench:

.. code-block:: text

   resets, seed 1       ERROR cycle 343: mp_valid, bist_done or bist_fail high in reset
                        ERROR cycle 343: outputs not 0 without mp_valid (status 0 lanes 00000000 sat 00000000 tag 00a5)
   resets, seed 2       ERROR cycle 350: mp_valid, bist_done or bist_fail high in reset
   resets, seed 3       ERROR cycle 349: mp_valid, bist_done or bist_fail high in reset
   resets, seed 4       ERROR cycle 350: mp_valid, bist_done or bist_fail high in reset
   resets, seed 5       ERROR cycle 342: mp_valid, bist_done or bist_fail high in reset
                        ERROR cycle 342: outputs not 0 without mp_valid (status 0 lanes 00000000 sat 00000000 tag 0125)
   abandoned_reset      ERROR cycle 25925: mp_valid, bist_done or bist_fail high in reset

Each failing ``resets`` run fails at the first two of its nine later resets: the one in mid-traffic (cycle 343 at seed 1) and the one at minimum length five cycles after the traffic, while beats are still leaving (cycle 461). At seed 2 the second catches a reply, with ``mp_status`` at 1. The run then ends 200 cycles after its first error, so the later resets are not reached. A probe in a scratch copy of the testbench printed ``mp_valid`` at the first edge of each reset. On the design it was 0 at all ten resets of ``resets``, seed 1.

The exemption is still needed for the run's first reset. With the simulator's random start (``+verilator+rand+reset+2``, simulator seeds 1 to 4), ``+test=resets`` passes on the design. A scratch copy of the testbench that also judges the run's first edge fails all four at cycle 1, with ``mp_valid`` high or with lane and saturation bits set while ``mp_valid`` is 0.

What went unchecked
-------------------

- The first edge of the run's first reset is still not judged. This includes the four-state netlist runs, where the synchronized reset starts unknown rather than at 0.
- At 2 units (``+define+PBC_NORM_UNITS=2``) the variant passes ``resets`` at seeds 1 to 5, ``abandoned_reset`` and ``abandon_reset``. With one beat every four cycles, the resets fall in cycles in which the pin register already holds 0 (the probe showed ``mp_valid`` at 0 at the first edge of every reset of ``resets``, seeds 1 and 2, on the variant). All 35 runs pass on the design at 2 units.
- The variant passes every other run that resets the block at 8 units too, so none of their resets came while the pin register was nonzero.
- We made no variant of the registers behind ``pix_ready``, ``bist_done``, ``bist_fail`` or the lane outputs. The same edge is now checked for them, but no run was seen to fail there.
- The runs of the final netlists (``make top-netlist-runs``) were not run, since no final layout of the top was at hand. The 35 runs with the new testbench on the synthesized netlists in ``build/synth``, used as they were and not rebuilt, in the four-state simulator: 34 pass. ``packets`` fails with ``an output is unknown`` at cycle 338, and fails the same way with the testbench before the change.
