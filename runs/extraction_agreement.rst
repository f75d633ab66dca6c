Extraction agreement and power recovery in the slice
====================================================

The flow's extraction and sign-off's disagreed on release 1.3.1's slice. Both read the kit's
openrcx rules (``max`` at ss, ``min`` at ff) on the same final layout, but the layout program's own
extractor gave 10.6% more wire capacitance at ss and 7.7% more at ff. Its ground capacitance was
27% higher and its coupling 11% lower. Sign-off also gives every cut a resistance (mcon 9.3, via
4.5, via2 3.41, via3 3.41, via4 0.38 ohm), where the flow's sessions took via3 at 0.38 ohm.

A least-squares fit of each net's totals against its wire length per layer (21,587 nets) puts the
capacitance on met1 and met2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow, fF/um
     - Sign-off, fF/um
     - Ratio
   * - met1
     - 0.247
     - 0.207
     - 1.19
   * - met2
     - 0.208
     - 0.179
     - 1.16
   * - met3
     - 0.243
     - 0.248
     - 0.98
   * - met4
     - 0.185
     - 0.197
     - 0.94

The fitted via3 resistance was 0.33 ohm a cut against 3.53. None of the layout program's
extraction options (context depth, coupling reach and threshold, widenings, older extraction
versions) brought the totals within 5% of sign-off's, so the flow now writes the layout as DEF and
lets the open extractor extract it with sign-off's rules and cut resistance
(``flow/common/extraction.tcl``). Its SPEF of release 1.3.1's slice and top equals sign-off's
apart from the date line.

``make extraction-agreement`` times the slice's final layout on the views' SPEF and on sign-off's
in one timer and fails where a worst setup or hold slack differs by more than 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Func mode, worst path
     - Flow SPEF
     - Sign-off SPEF
     - Difference
   * - release 1.3.1, setup at ss
     - +0.065 ns
     - +0.273 ns
     - -0.208 ns (fails)
   * - release 1.3.1, setup between registers at ff
     - +5.961 ns
     - +6.022 ns
     - -0.061 ns (fails)
   * - release 1.3.1, hold at ff
     - +0.113 ns
     - +0.111 ns
     - +0.001 ns
   * - this build, every check, mode and corner
     - as sign-off
     - 
     - 0.000 ns

``make extraction-agreement-bad`` gives the fast corner's SPEF as the slow one's and sees the check
fail on the limit (setup +0.399 against +0.230 ns at ss).

With sign-off's wires the slice's route repair keeps the plan's floors of 0.2 ns setup and 0.05 ns
hold, and recovers power in between. The recovery alone ended 0.03 to 0.06 ns under its margin
and was taken back whole, so the cells of the 949 paths with less than 0.45 ns are held through it.
It then downsized 1,279 cells (cell area -1.2%). Routing their nets again cost 0.1 ns of setup,
which a closing round won back with 60 buffers.

.. list-table::
   :header-rows: 1

   * - Sign-off, timing and power
     - Release 1.3.1
     - Sign-off's extraction
     - With recovery
   * - power_mw
     - 25.150
     - 25.180
     - 25.123
   * - combinational / clock, mW
     - 9.015 / 6.783
     - 9.040 / 6.786
     - 8.963 / 6.806
   * - setup at ss, func and mbist
     - +0.273 ns
     - +0.273 ns
     - +0.230 ns
   * - hold at ff, every mode
     - +0.111 ns
     - +0.122 ns
     - +0.127 ns
   * - worst slew at ss (limit 1 ns)
     - 0.964 ns
     - 0.962 ns
     - 0.981 ns
   * - worst clock-tree slew at ss
     - 0.211 ns
     - 
     - 0.214 ns

The recovery saves 0.06 mW, or 0.2% of the slice's power, for 0.04 ns of setup. The clock tree's
825 dont_touch cells are unchanged (the stage fails otherwise).

These runs did not cover the top's layout with the new extraction and its recovery, the hand-off,
flat timing or the whole sign-off of either level; release 1.4's record gives those. The top's extraction was only checked on release 1.3.1's
final layout, where its SPEF equals sign-off's and only drivers without a wire (4,115, the spares
among them) lack parasitics.
