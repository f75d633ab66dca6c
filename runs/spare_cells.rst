Spare cells at both levels
==========================

We added the spare clusters of the specification (Spare cells) to both levels' placement stages and took both layouts through to sign-off. The runs below were made in the working tree, 4 threads, between the commits of release 1.2 and release 1.3; each changed one thing against the run before it. Slack and overflow figures are the flow's own (its final extraction and the last global route before detailed routing) unless sign-off is named.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Spares
     - Overflow (edges, with a clock net)
     - Flow setup / hold (ns)
     - Coverage (um), spread (um)
   * - release 1.2
     - none
     - 13, 3
     - +0.123 / +0.108
     - none
   * - a: lattice rows at 0, 120, 240 um, legalized after placement
     - 340, clock pins left open
     - 18, 3
     - +0.171 / +0.105
     - 145.9
   * - b: rows at 0, 100, 220, 320 um, off the clock spine's band
     - 340, clock pins open
     - 5, 0
     - +0.168 / +0.114
     - 146.3
   * - c: clock pins on the tie net as well
     - 340
     - 8, 5
     - +0.056 / +0.115
     - 147
   * - d: the clock pin's driver of the constraints (``clkbuf_8``) restored
     - 340
     - 28, 15
     - +0.035 / +0.109
     - 149.5, 77.3
   * - e: clusters fixed on free sites before the timing-driven placement
     - 340
     - 4, 3
     - +0.238 / +0.112
     - 133.4, 29.4
   * - f: e, with no leaf register more than 150 um from its leaf buffer
     - 340
     - 5, 2
     - +0.064 / +0.112 (sign-off +0.273 / +0.111)
     - 133.4, 29.4

Runs a to d legalized each cluster into the free sites of the finished placement. At 76% utilization the legalizer scattered clusters over up to 77 um and put their tie nets into the busiest part of the slice, and the overflow and slack moved by large steps between runs that differed in one connection. Run a also left the spare flops' clock pins open, which sign-off's ``structure`` and ``constrained`` checks failed as undriven and unclocked (40 pins); the tie cell's loop skipped pins of the clock kind. Runs b and c carried a trial of the slice's clock pin constraint (``set_input_transition`` of the top's delivered edge in place of ``set_driving_cell``), which sign-off's ``sdc`` check rejected, since the specification's limits name the ``clkbuf_8`` driver.

Run e places the clusters as fixed cells after the chains are stitched and before the cells are spread again, each cell on a free site between the taps with a site free on either side, and lets the placer spread the rest around them. The clusters stay within 29.4 um and the worst register is 133.4 um from a complete cluster. Sign-off's ``clocks`` check of run e failed at tt (150.92 ps against 150 ps on two registers of the input stage, ``u_input.pair_gain_set[0]`` and ``[1]``), which hung on a leaf 200 to 240 um away from them: the leaf grouping split a group only where its box was more than 200 um on one side. Run f splits a group also where a pin lies more than 150 um from the group's centre; sign-off's ``clocks`` check then passes, and the slice signs off (SIGNOFF PASS, setup +0.273 ns, hold +0.111 ns).

The slice's global route leaves 5 edges, 2 of them with a clock net (leaf nets ``clk_leaf_65449`` and ``clk_leaf_115527`` in the middle band), against release 1.2's 13 and 3.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters (lattice + gaps), spares
     - Overflow (edges, with a clock net)
     - Flow setup / hold (ns)
   * - release 1.2
     - none
     - 12, 0
     - +0.190 / +0.095 (sign-off)
   * - A: legalized after placement
     - 202, 3,434
     - the global route stopped (GRT-0232), 216% near (3036, 69) um
     - none
   * - B: fixed before the second placement, 20 um kept from macros and slices
     - 0 + 151, 2,567
     - 9, 6
     - +0.278 / +0.116
   * - C: B, with only the pin band kept out
     - 228 + 9, 4,029
     - 12, 3
     - +0.254 / +0.127 (sign-off +0.315 / +0.118)

Run A moved lattice points that fell inside a slice sideways into the channels between slices (clusters c009, c013 and c017 at y = 250 um), which are at most 25 um wide, and the global route could not pass the channel between slices 2 and 3. Run B keeps every point 20 um clear of a macro's or slice's halo, but treated the column regions of the first placement as blocked, so the lattice kept no point and the coverage pass put 151 clusters at single registers. Run C blocks only the pin band. The worst register is 146.0 um from a complete cluster. The top's global route leaves 12 edges, as release 1.2, but 3 of them carry a clock leaf (``clock_local_b_west_inner_4_leaf_1_out`` in channel B near (1280, 1014) um, 40 um from cluster c100).

The top of run C also carries the slice pin buffers of the clock plan's change for this release (a ``clkbuf_8`` just above each slice's clock pin, with the balance cells in front of it), so that each slice's pin sees the edge that its constraints assume.

What was not met
----------------

- Overflow edges with a clock net: slice 2, top 3, against none. Of the slice's runs only b had none, and it left the spare flops' clock pins open, which sign-off rejects; runs e and f, and the top's runs B and C, moved them but did not clear them. Both stand in ``tb/pending``.
- The setup floor of +0.20 ns of the clock plan is now met: flat +0.272 ns with sign-off's extraction, the top's sign-off +0.315 ns and the slice's +0.273 ns (release 1.2: +0.123, +0.190 and +0.375 ns).

The top's final stage then gained a second detailed route of the finished layout (run record *Metal-only ECO of the top*), which routed 98 nets anew. On that layout the top's sign-off gives +0.395 ns of setup and +0.125 ns of hold, flat timing +0.272 and +0.111 ns, the latest clock 4.147 ns at ss and the skew 0.580 and 0.187 ns, and the trees 45.06 mW.
