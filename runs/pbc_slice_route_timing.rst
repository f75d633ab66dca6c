Slice routing: setup lost between estimates and extraction
==========================================================

The first pass of the back end took the placed slice through the clock tree, repair at both corners, global route, antenna repair and detailed route. It routed clean, but the slow corner failed setup once the routed wires were extracted.

What failed
-----------

The global route had overflowed against the capacity that the layer adjustments leave (0.6, 0.45, 0.2 and 0.15 on met1 to met4), though every edge still had free tracks::

    [INFO GRT-9010] 2001 gcell edges exceed the adjusted capacity by 2583 tracks; all have free tracks.

Extracted at ss_100C_1v60 with the kit's max rules, 67 endpoints failed setup in func mode. They were the gain registers of normalization units 0 and 1, at the end of the table lookup from the adder tree's held mode::

    g_unit[1].u_norm.a_gain[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   10.521   10.699   -0.178 (VIOLATED)
    g_unit[1].u_norm.a_gain[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   10.521   10.694   -0.173 (VIOLATED)
    g_unit[0].u_norm.a_gain[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   10.522   10.688   -0.166 (VIOLATED)

Diagnosis
---------

The path holds about 40 cells and 7.4 ns of logic, from ``u_adder_tree.held_mode`` into ``g_unit[k].u_norm.a_gain``. The repairs before routing had left it 0.08 ns in hand on global-route estimates, and extraction took 0.25 ns more. The launch register sits behind the held-mode clock gate and is clocked about 0.25 ns after the capture register, and the 5% derates on a 2.4 ns tree cost another 0.07 ns after CRPR.

Fix
---

- The repair after the tree aims at 0.5 ns of setup slack, and the repair on global routes at 0.3 ns, so that the logic is rebuilt while cells can still move.
- A new stage repairs setup and hold once more on extracted wires (max rules for the slow corner, min rules for the fast one) and routes only the changed nets again.
- The layer adjustments after the tree fell to 0.25, 0.2, 0.1 and 0.05. The global route then ends with no edge over its adjusted capacity, and the detailed router still finishes with no violation.
- The tree aims at 0.2 ns of slew on every pin at the slow corner, which brought the clock-gate pins fed from the root from 0.37 ns down to 0.23 ns.

Figures
-------

Timing on extracted wires, slow corner for setup and fast corner for hold, func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack
     - -0.178 ns
     - +0.223 ns
   * - total negative slack
     - -5.7 ns (67 endpoints)
     - 0
   * - worst hold slack
     - +0.093 ns
     - +0.121 ns
   * - global-route edges over adjusted capacity
     - 2,105
     - 0
   * - router violations
     - 0
     - 0
   * - cell area (utilization)
     - 191,396 um2 (69.8%)
     - 195,794 um2 (71.4%)

The area grew by 2.3% for the margins and the routed repair. Hold was judged by our own extraction, not yet by sign-off.
