Clock distribution: planned trees at both levels
================================================

Both levels had the tree builder's stock tree, which at the top ran the clock through a trunk of 295 single-fanout buffers before it fanned out, so that the latest register was clocked 6.16 ns after ``clk`` at ss (run record *Clock trees of both levels before the planned trees*). The specification's section Clock distribution plans both trees from the floorplan instead, and ``flow/pbc/cts.tcl``, ``flow/pbc_slice/cts.tcl`` and ``flow/common/clock_tree.tcl`` build them cell by cell. This record gives the trials that led there and the attempts that count, which are ``make flat-timing`` on a routed layout.

Every top attempt starts from the baseline's placed database (commit 54f8679, floorplan, pins, grid and placement of release 1.1.1's scripts), and from the slice's layout of its own tree at the time, whose views the top's synthesis reads, so the top was synthesized and placed again from the same scripts when the slice's views changed.

Trials at the tree stage
------------------------

Each trial took about 10 s at the tree stage, judged on placement estimates at ss and ff with the kit's Liberty.

- A trunk of ``clkbuf_16`` to twelve taps with the tree builder's local trees under them (``clock_tree_synthesis -clk_nets``): the local trees came out 0.5 to 1.9 ns deep, since the builder builds an H-tree of single-fanout levels under each tap as it did over the whole die. Its routed balance (``repair_clock_tree``) changed nothing on a tree that it had not built. So the local trees are the flow's own too.
- Every net of the first trunk that ran over 1 mm, and every clock gate that drove a long wire, came out 0.5 to 1.0 ns slow with slews up to 1.2 ns. That set the plan's rules: segments fed from the middle of their half, gates one level below a side on gate buffers of their own, and drivers beside a gate that has spread leaves.
- Drivers of a gate placed among its leaves made the gate drive 600 to 900 um: 1.0 to 1.3 ns of slew at the gate. Drivers beside the gate, sized by their way to their leaves, kept the gate's output at 0.1 ns.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Latest arrival, ss (ns)
     - Skew ss / ff (ns)
     - Top tree power (mW)
   * - baseline
     - stock tree, routed balance
     - 6.157
     - 0.311 / 0.128
     - 18.60
   * - 1
     - planned trunk with channel sides and segments, taps, leaves; branches balanced at ss alone on placement estimates
     - 4.31
     - 0.555 / 0.174
     - 
   * - 2
     - balance for ss and ff at once, ``clkbuf_8`` leaves, ``clkbuf_2`` balance cells, trunk at twice spacing, tree dont_touch
     - 4.23
     - 0.75 / 0.27
     - 
   * - 3
     - routed balance in up to three rounds that may also take cells off, drivers beside the gates sized by their way, gates drive only near leaves
     - 3.93
     - 0.62 / 0.19
     - 15.45
   * - 4
     - attempt 3 with the slice's tree of the specification (commit c518140)
     - 4.031
     - 0.574 / 0.196
     - 15.70
   * - 5
     - as 4, but the routed rounds put their cells at a branch's output, so that the trunk's nets keep their routes
     - 4.034
     - 0.619 / 0.232
     - 
   * - 6
     - as 4, with ``clkbuf_16`` leaves where a leaf has more than twelve sinks (commit f41e35b), which is kept
     - 4.305
     - 0.601 / 0.202
     - 18.07

Between attempts 1 and 2 a run without the dont_touch mark showed why it is needed: the repair buffered a gate's clock net, which put a register 0.55 ns behind the rest (skew 1.40 ns at ss). Two runs after attempt 3 failed before flat timing and do not count: resizing the drivers behind each gate to the latest of its parts moved the slices' balance cells, and the hold repair of the pins into slices 2 and 3 then crowded the pin band until the first global route stopped; aiming the slices' pins at the top's mean arrival and letting that route overflow left the detailed route with violations.

Attempt 4 was the layout of the first release run (commit a1843ef). Its top failed sign-off's ``clocks`` check: a register's clock pin may see at most 0.15 ns of slew at tt, and 345 pins behind ``clkbuf_8`` leaves of up to 24 flops saw up to 0.19 ns. Attempt 6 gives the leaves of more than twelve sinks a ``clkbuf_16``, which passes the check and is the layout of release 1.2. Its larger inputs slow the taps, so the latest arrival rose to 4.305 ns at ss and the top's tree takes 18.07 mW, but sign-off setup rose from +0.050 to +0.190 ns, flat setup from +0.024 to +0.123 ns, and the global route before detailed routing left 12 edges (29 tracks), none with a clock net.

Attempt 4: the top's tree as in attempt 3 and the slice's tree of the specification, whose views the top was synthesized and placed with again. Its global route before detailed routing left 10 gcell edges over the adjusted capacity, 5 of them with a leaf net of the clock, against the baseline's 32 and 12. Flat setup slack at ss is +0.024 ns in func and mbist, on ``pix_cmd`` into the map control's current word, whose capturing register sits 0.28 ns before the top's mean arrival, from which the port budgets count; hold at ff is +0.108 ns. Its trees take 15.70 mW at the top (cells 5.24, gates 0.13, wire 6.42, register and SRAM pins 3.90) and 6.60 mW in each slice (2.86, 0.39, 1.80, 1.55), 42.10 mW together against the stock trees' 40.78 mW (``make clock-power`` on sign-off's power runs of both levels). The slice's tree takes more than the stock tree's 5.55 mW because each gate drives a branch buffer and the gates whose leaves spread are copied. A second pass on the slice (one root at the pin, leaves sized by load, no branch level) reached 6.16 mW with more skew (0.29 ns at ss) and 74 copies, and was not kept. Attempt 5 moved the routed balance's cells to the branches' outputs. The trunk's routes then stayed, but the latest arrival and the skew came out no better, and setup rose to +0.123 ns, so the change was not kept.

What limits the skew is the spread inside the large gates' branches (up to 0.34 ns at ss across the 281 to 600 registers of a builder or configuration gate, whose leaves lie up to 1 mm from the gate) and the balance's steps of one ``clkbuf_2``, about 0.27 ns at ss and 0.09 ns at ff, with a ratio between the corners that differs from the trunk's long nets. Routing the edited nets again moves arrivals by up to 0.3 ns, so the routed rounds converge slowly.

Not checked
-----------

- The trials judged the structure on placement estimates. Only flat timing of a routed layout counts, as the table does.
- The trees' power was taken from ``signoff run ... --only power`` and the split of ``scripts/clock_power.tcl`` on attempts 3 and 4. Attempts 1, 2 and 5 had no power run.
