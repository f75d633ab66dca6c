Flat timing across both levels
==============================

We timed the top and its four slices as one netlist, in all three modes at the slow corner (ss_100C_1v60 with max RC) and the fast corner (ff_n40C_1v95 with min RC). Sign-off times the top with the slices as their Liberty views, so this is the first look at paths that cross the slice boundary as they are built. The run is ``make flat-timing`` with the scripts of commit 4e0390b, on the final layouts of commit a68163e, which no later commit has changed. Its summary is ``build/flat/summary.rpt`` and each session's report is in ``build/flat/reports/``.

What was run
------------

Each session links ``build/pbc/final.v`` with ``build/pbc_slice/final.v``, so that ``u_slice0`` to ``u_slice3`` are real netlists, and reads:

- the corner's cell Liberty and the run-time copies of the SRAM Liberty, which are typical only, so every SRAM path is an estimate,
- the top's SPEF from its final stage, then the slice's SPEF once under each instance path (``read_spef -path u_sliceN``),
- ``constraints/pbc_<mode>.sdc`` with the clock propagated, as the flow reads it after the tree.

The six sessions ran two at a time with four threads each. One session takes about 10 s, and the whole target 32 s.

The two extractions join at the slice pins. On the reset net into ``u_slice0`` the top's driver sees 26.7 fF of wire, which is the top's 25.5 fF and the slice's 1.2 fF together. In every session 614 drivers have no parasitics, and all of them drive no wire (unused adder outputs, spare tie outputs and load cells with an open output). No driver of a wired net lacks parasitics and none has them in part. The session stops with an error otherwise.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
     - Violating endpoints (setup, hold)
     - Unconstrained endpoints
   * - func
     - ss_100C_1v60
     - 0.179 ns
     - 0.436 ns
     - 0, 0
     - 0
   * - func
     - ff_n40C_1v95
     - 2.990 ns
     - 0.102 ns
     - 0, 0
     - 0
   * - mbist
     - ss_100C_1v60
     - 0.179 ns
     - 0.436 ns
     - 0, 0
     - 0
   * - mbist
     - ff_n40C_1v95
     - 2.924 ns
     - 0.102 ns
     - 0, 0
     - 0
   * - shift
     - ss_100C_1v60
     - 3.024 ns (first run -0.245 ns)
     - 0.436 ns
     - 0, 0 (first run 64, 0)
     - 0
   * - shift
     - ff_n40C_1v95
     - 6.860 ns (first run 5.717 ns)
     - 0.102 ns
     - 0, 0
     - 0

The worst paths:

.. code-block:: text

   func   ss_100C_1v60  setup   0.179  u_config.cfg_data[5]$_DFFE_PP_/Q to u_slice0/u_settings.g_set[2].gain_entry[5]$_DFF_PP0_/D
   func   ff_n40C_1v95  hold    0.102  pix_data[716] to u_slice2/u_input.pixels[204]$_DFF_P_/D
   mbist  ff_n40C_1v95  setup   2.924  bist_start to u_map_control.u_column0/slot_word[4][30]$_DFFE_PP_/D
   shift  ss_100C_1v60  setup   3.024  rst_n to u_slice0/u_reset_sync.stages[0]$_DFF_PN0_/RESET_B
   (first run, before the shift bound)
   shift  ss_100C_1v60  setup  -0.245  rst_n to u_slice0/u_settings.active_table[279]$_DFF_PP1_/SET_B

Clock arrival is the same in every mode, since the modes differ only in case analysis on data pins and in the period. The figures are the late arrival of the rising edge, with the constraints' 5% late derate, in ns.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - ss_100C_1v60 min, mean, max
     - ff_n40C_1v95 min, mean, max
   * - top registers
     - 7,534
     - 5.84, 6.11, 6.35
     - 2.14, 2.22, 2.30
   * - ``u_slice0`` registers
     - 2,429
     - 5.72, 5.84, 5.95
     - 2.08, 2.12, 2.16
   * - ``u_slice1`` registers
     - 2,429
     - 5.72, 5.85, 5.96
     - 2.08, 2.12, 2.16
   * - ``u_slice2`` registers
     - 2,429
     - 5.71, 5.84, 5.95
     - 2.09, 2.13, 2.17
   * - ``u_slice3`` registers
     - 2,429
     - 5.67, 5.80, 5.91
     - 2.08, 2.12, 2.16
   * - SRAM ``clk0`` and ``clk1``
     - 24
     - 5.81, 6.00, 6.28
     - 2.12, 2.18, 2.27
   * - skew across all of them
     -
     - 0.673
     - 0.221

Each slice's own spread is 0.238 ns at ss, and the top's registers alone spread over 0.504 ns. On average the slices' registers are clocked 0.26 to 0.31 ns before the top's at ss. The worst slew of the 23,105 clock-tree pins is 0.273 ns at ss and 0.116 ns at ff (``clkbuf_leaf_6__01369_/A`` at both), against the 1.0 ns that the constraints set on the design.

The reset bound in shift
------------------------

In shift the reset pin's own bound (``set_max_delay -ignore_clock_latency 9.0 -from [get_ports rst_n]``) reaches through the top's reset tree into ``u_slice0``, through the slice's test bypass and its reset tree, to the sets and clears of its settings registers:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_slice0/u_settings.active_table[279]$_DFF_PP1_
             (recovery check against rising-edge clock clk)
               0.233    0.006    5.716 ^ u_slice0/input5377/A (sky130_fd_sc_hd__clkbuf_1)
      0.024    0.111    0.453    6.625 ^ u_slice0/_13738_/X (sky130_fd_sc_hd__mux2_8)
               0.331    0.020    9.536 ^ u_slice0/u_settings.active_table[279]$_DFF_PP1_/SET_B (sky130_fd_sc_hd__sdfstp_4)
                        9.000    9.000   max_delay
                        0.291    9.291   library recovery time
                                -0.245   slack (VIOLATED)

All 64 violating endpoints are in ``u_slice0``, the slice farthest along the top's reset tree. The same path into ``u_slice3`` has 0.985 ns to spare. Sign-off with views saw this path end at ``u_slice0/rst_n`` with 1.648 ns of slack, because the view's setup check at that pin (about 1.6 ns) already nets out the slice's own clock insertion (about 2.3 ns at ss), which ``-ignore_clock_latency`` does not give back on the flat netlist. The slice alone bounds the same pin again with 9.0 ns of its own, so the two levels together allow more than one bound of 9.0 ns from the pin. In func and mbist ``test_mode`` is 0, the bypass is closed, and the pin reaches only the slices' synchronizers.

This was a real miss against the constraint as written, not a fault of the flat run. The 9.0 ns bound stands for one functional period, which is not the period of shift mode. In shift the tester holds ``rst_n`` inactive while the chains shift at 40 ns, and changes it only between patterns, so the shift constraints now bound the pin by one shift period (``set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]``, commit 338973c, with its reason beside it). func and mbist keep 9.0 ns, and the flow's own constraints are unchanged, so the layouts did not change. On the same layouts ``make flat-timing`` then passed in every session. The path above arrives at 9.536 ns against 40.291 ns required, and the worst shift path at ss is the bound into ``u_slice0``'s synchronizer (3.024 ns), which the flat script adds as described below. Sign-off's slack check with views also passed in every mode with the new bound (run ``pbc_shiftfix``).

Flat figures against sign-off with views
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Top, slices as views
     - Slice alone
   * - setup, func, ss_100C_1v60
     - 0.179 ns
     - 0.152 ns
     - 0.468 ns in every mode
   * - setup, mbist, ss_100C_1v60
     - 0.179 ns
     - 0.152 ns
     -
   * - setup, shift, ss_100C_1v60
     - 3.024 ns (-0.245 ns before the shift bound)
     - 0.992 ns before the shift bound
     -
   * - hold, every mode, ff_n40C_1v95
     - 0.102 ns
     - 0.131 ns
     - 0.111 ns
   * - hold, every mode, ss_100C_1v60
     - 0.436 ns
     - 0.569 ns
     -

The sign-off figures are those of the final layouts, from the Sign-off section of "Top level: clock tree, routing and GDS" and the third run of "Slice sign-off: first whole runs on the routed layout".

- The port budgets move. The constraints count them from the register nearest the mean clock arrival, and flat that mean takes in the slices' 9,716 registers, which are clocked earlier than the top's. The reference moves from ``u_map_control.u_column3/missed_entries[3]$_DFFE_PP_/CLK`` (6.071 ns late at ss in the flat session) to ``u_memories.u_column0/g_macros.u_sram_m0.port1_read_data[5]$_DFF_P_/CLK`` (5.952 ns). At ff it moves about 25 ps earlier. Input paths therefore gain that much setup and lose as much hold.
- Setup at ss is better flat. Sign-off's worst path, ``scan_in[8]`` to ``u_slice2/scan_in[0]`` at 0.152 ns, has 0.347 ns flat to its first scan flop. About 0.12 ns of that is the reference, and the other 0.08 ns comes from the view's setup arc, which stands in for the path inside the slice.
- Hold at ff is worse flat. The worst hold path is now a pixel input into a slice's input register, through one buffer at each level, and it loses the reference's move. With views the worst was an SRAM read-data path in the top. Inside one slice the worst hold path has 0.121 ns flat, against 0.111 ns for the slice alone.
- Shift at ss failed flat only, for the reason in the section above, and passes with the shift bound.

The constraints name ``u_slice*/rst_n`` for the reset bound into the slices and for its hold exception. Flat, these are hierarchical pins on which no path ends, so the timer warns and drops both lines (eight warnings in every session). The flat script puts the same bound and exception on the clears of each slice's synchronizer, the only cells that the pin reaches in func and mbist. That moves the eight paths from a clocked recovery check (2.32 ns of slack at ``u_slice0`` in func) to the bound (3.27 ns) and takes their removal check off, as sign-off with views does. No worst figure changes. The check of the constraints also reports ``rst_n`` without an input delay, since only ``set_max_delay`` bounds it.

A bad input fails
-----------------

Two runs into ``build/flat/proof`` showed that the target fails. With ``FLAT_SLEW_LIMIT=0.25`` the three slow sessions failed on the clock slew and named the pins:

.. code-block:: text

   FAIL  clock_slew func_ss_100C_1v60: worst 0.273 ns at clkbuf_leaf_6__01369_/A, limit 0.25 ns, 4 pins over: clkbuf_leaf_6__01369_/A (0.273), clkbuf_leaf_4__01369_/A (0.273), clkbuf_leaf_5__01369_/A (0.273), clkbuf_2_1__f__01369_/X (0.273) (key flat_pbc_clock_slew_func_ss_100C_1v60)

With ``FLAT_CLOCK_PERIOD=8.7``, func and mbist failed setup at ss with -0.163 ns and 55 violating endpoints. Both runs, made before the shift bound, also failed on the shift miss above, ended with ``FLAT TIMING FAIL``, and make stopped with an error. A copy of the session script that read the SPEF of three slices only stopped with 21,048 drivers of wired nets without parasitics. A summary run in a scratch folder whose pending list held ``flat_pbc_setup_shift_ss_100C_1v60`` reported that miss as pending and passed.

What was not checked
--------------------

- The typical corner, and pulse width, minimum period, and the slew, capacitance and fanout of data nets.
- Crosstalk. Each level was extracted alone, so coupling between the top's wires over the slices and the slices' own wires is in neither SPEF.
- Clock-pin slew against sign-off's limit at the typical corner. Only the constraints' 1.0 ns was checked, at ss and ff.
- SRAM timing beyond its typical view, so every path into or out of an SRAM is an estimate.
