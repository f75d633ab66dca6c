The partition's reset arc in its timing view
============================================

Each slice takes ``rst_n`` into the clears of its own two-flop synchronizer. In ``shift`` the slice's ``test_mode`` also takes the pin through a bypass to the sets and clears of every register. The slice's timing views are written from the flow's constraints, which leave ``test_mode`` free, so the view's setup arc on ``rst_n`` is that of the bypass: 1.14 to 1.86 ns at ss, depending on the edge and the slews. Sign-off reads one view per corner for all three modes. We compared that arc with flat timing of the same layouts, to see which top figures it moves. It hides no miss in any mode.

What was run
------------

- Top with views, as sign-off times it: a session on ``build/pbc/final.v`` with the flow's final SPEF, the cells' and SRAMs' Liberty and ``build/pbc_slice/views/pbc_slice_<corner>.lib``, each mode's constraints with the clock propagated, worst path into each ``u_sliceN/rst_n``. For func at ss it gives 1.981 ns into ``u_slice0``. Sign-off's own report of the same layout, on its own extraction, gives 2.038 ns there.
- Flat: the sessions of ``make flat-timing`` (``scripts/flat_timing.tcl`` of this change), run one at a time into ``build/clock_dev/base_flat``, on the same final layouts at HEAD fa87fe3. The new section SLICE RESET gives the worst path through each slice's ``rst_n``, the worst into its synchronizer's clears, and the worst past the synchronizer. On the flat netlist the top's bound on ``u_slice*/rst_n`` (9.0 ns, latency ignored) is moved onto the synchronizer clears, as before.
- A view written from the slice's func constraints (``test_mode`` at 0) into ``build/clock_dev/slice_func`` by the flow's view script, and the top's func session again with it, to see what a view per mode would give.

Results
-------

Slack in ns of the worst path into each slice's reset. "Views" is the top with the slice views. "Flat" is the worst path through the slice's ``rst_n`` pin, which is into the synchronizer in every mode. In shift, "flat past the synchronizer" is the worst path through the bypass.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - func and mbist, ss
     - views
     - 1.981
     - 2.388
     - 2.162
     - 3.061
   * -
     - flat
     - 3.268
     - 3.635
     - 3.340
     - 4.239
   * -
     - view with test_mode at 0
     - 3.616
     - 4.069
     - 3.719
     - 4.536
   * - func and mbist, ff
     - views
     - 6.609
     - 6.779
     - 6.808
     - 7.022
   * -
     - flat
     - 7.008
     - 7.191
     - 7.142
     - 7.341
   * -
     - view with test_mode at 0
     - 7.123
     - 7.338
     - 7.269
     - 7.443
   * - shift, ss
     - views
     - 32.651
     - 33.058
     - 32.918
     - 33.817
   * -
     - flat past the synchronizer
     - 30.755
     - 31.162
     - 31.301
     - 31.985
   * -
     - flat into the synchronizer
     - 3.024
     - 3.390
     - 3.096
     - 3.994
   * - shift, ff
     - views
     - 37.448
     - 37.619
     - 37.647
     - 37.861
   * -
     - flat past the synchronizer
     - 36.717
     - 36.887
     - 36.915
     - 37.129
   * -
     - flat into the synchronizer
     - 6.860
     - 7.043
     - 6.994
     - 7.193

In func and mbist the view is pessimistic only. The paths into ``rst_n`` lose 1.18 to 1.29 ns at ss and 0.32 to 0.41 ns at ff against flat. With views the top must bring its reset to ``u_slice0/rst_n`` by 9.0 - 1.634 = 7.366 ns at ss. Flat, the bound ends at the synchronizer's clear, 0.35 ns further in, so the pin may be reached by about 8.65 ns.

In shift the view's arc is the right one, since the bypass is open, but the view is optimistic by 1.6 to 1.9 ns at ss and 0.73 ns at ff against the bypass paths. The arc nets out the slice's own clock insertion (about 2.3 ns at ss), which a bound with ``-ignore_clock_latency`` does not give back on the flat netlist. This is the effect that hid the shift miss recorded in "Flat timing across both levels". With the shift bound of 40 ns, 30.8 ns remain flat, so no miss is hidden.

A view per mode would not be safer. The func view's arc is -2.19 to -1.55 ns at ss. With it the top reads 3.616 ns into ``u_slice0`` at ss, 0.35 ns more than flat, because the timer then takes the bound to the full 9.0 ns at the pin, and the slice's own wire and buffers to the clear (0.35 ns) drop out of the check. At ff it is optimistic by 0.10 to 0.15 ns.

Which top figures move
----------------------

Only the slack of the paths into the four ``rst_n`` pins. They are at least 1.98 ns at ss with views, so none of the top's worst setup or hold figures comes from them, in any mode or corner. The looser arc does weigh on the layout flow, which repairs the reset tree towards 7.37 ns at the pins. In the trials of "Clock balance between the top and its slices", the path into ``u_slice0/rst_n`` was the worst path of the top at cts_repair (-0.257 ns) in one trial and at the start of global routing (-1.107 ns) in another, and the reset net's repair then lengthened other reset paths.

Not checked
-----------

- The typical corner.
- Removal and hold at the reset pins. Both levels take the hold check off the reset, for the reasons in the specification's Reset section.
- The flat bound ends at the clear pin as an internal endpoint, without the synchronizer flop's recovery time.
- In shift the flat session's moved bound (9.0 ns into the synchronizer clears) is stricter than what the top with views applies, where the shift constraints' 40 ns bound from the pin governs the same paths. Flat's 3.024 ns at ss in shift is therefore a check that sign-off does not make.
- Crosstalk, since each level was extracted alone.
