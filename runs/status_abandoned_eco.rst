Metal-only ECO of the top: STATUS[7], build abandoned
====================================================

The change sets ``STATUS[7]`` when a BIST run abandons a map build that has started, and clears it when a build ends and takes its results, or at reset (interface note, Memory BIST). ``rtl/``, ``tb/`` and ``model/`` stay as release 1.3 has them. ``eco/status_build_abandoned.patch`` holds the RTL change and six new runs of the top's testbench with the model that predicts the bit, and make applies it to a copy under ``build/pbc_metal_eco/src``. The layout change is ``flow/pbc_metal_eco/eco.tcl`` on the routed top of release 1.3, which reconnects spare cells only (specification, Spare cells), with its own sign-off configuration ``pbc_metal_eco``. Figures are from the working tree's runs on release 1.3's layouts; the release run of 1.3.1 repeats them (run record *Release 1.3.1*).

What the layout change does
---------------------------

``scripts/eco_nets.py`` finds the nets that the change joins in the base's final netlist, by register name where it can and by function where it must: the select of a STATUS read is searched in the reply's cones and proved by enumeration over its support (14 decode bits), as are two nets whose AND is the select. The stage then takes 11 spares of two clusters and reconnects 41 pins (``build/pbc_metal_eco/reports/eco_pins.rpt``):

- cluster c186, 15 um from the builder's done flag: the flag register and its next state ``~results_end & (flag | (abandon & column_enable & ~build_done))`` in five gates (inverter, NOR, OAI, inverter, AOI)
- cluster c169, 149 um from the reply's bit 7 at depth 2: the sampling register that takes select & flag with the read (NAND and NOR from the proved pair), and the OR of bit 7 at depth 2 (NOR and inverter)
- both registers take an ungated clock leaf (16 and 27 um away), a buffered copy of the done flag's reset, and the scan enable of their chain neighbour; each goes into a top chain between two neighbours 4 and 5 um away, so chains 22 and 23 hold 971 flops
- 18 nets of the base change pins and 11 nets are new; no cell is added, removed, moved or resized, and the fill stays

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - read mux on bit 7 at depth 1, as the first RTL change had it
     - sign-off setup -0.876 ns at ``u_config.stage[1][7]``
     - no net equal to the select or its complement stays off met4 and met5, so the select came from a proved pair; the mux2_1, 106 um from the register and 111 um from the old input's driver, took 1.17 ns on the reply's critical path (0.64 ns of slack before)
   * - the flag brought in at the driver's input with the most slack (``B1`` of an o2111ai, 0.975 ns)
     - sign-off setup -0.662 ns, slew 1.34 ns on ``B1``'s old net
     - that input's weak driver then drove 127 um of wire to the nearest free cluster
   * - the RTL change moved: a register samples select & flag with the read, and bit 7 at depth 2 takes its OR (the patch now)
     - sign-off slack passes in every mode and corner
     - the port behaviour is the same, so the interface note, the runs and the model stand; depth 2's input has most of a cycle to spare
   * - detailed route with met3 as its top layer
     - stopped at 36,173 violations
     - the router routes anew every net with wire above its top layer, 6,922 nets
   * - met5 as top layer, the changed nets guided on met1 to met3, their wires taken up
     - clean, but [frozen] found 72 changes on met4, 56 on via3, 14 on met5 and 14 on via4
     - the router also routed about 75 untouched nets anew, clock trunks among them; marking them dont_touch changed nothing
   * - the same router call on the base with no edit at all
     - 98 nets routed anew; a second call changes none
     - the router takes some wires of the finished layout as unsound; the top's final stage now routes its layout once more (release 1.3), which leaves a fixpoint
   * - every other net's wire taken back from the base after the route, and the merged layout checked
     - one short, then new ones in each round
     - the router had moved a base net and routed the changed net into its place; taking up the changed nets' wires made the router move others
   * - the changed nets keep their wires and the router joins the new pins to them on met1 to met3 (a layer range for those nets alone), on the settled base
     - the merge takes back no net, and the merged layout is clean
     - the ECO now

What was run on the ECO
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the ECO's final netlist with the patched RTL (``make equiv-eco``)
     - equivalent
   * - the six new runs on the ECO's final netlist and the slice's (``make eco-netlist-runs``)
     - 6 pass
   * - the same runs on release 1.3's final netlist (``make eco-netlist-runs-base``)
     - 6 fail, as they must
   * - scan shift on the ECO's netlist (``make eco-scan-sim``)
     - 24 chains pass, chains 22 and 23 with 971 flops
   * - spare check with the 11 used spares (``make eco-spare-check``)
     - passes; 4,018 spares unused, coverage 146.0 um on the base
   * - floorplan and scan check of the ECO's layout (``make eco-floorplan-check``)
     - passes but for the utilization, listed as for the top
   * - the ECO's whole sign-off, ``pbc_metal_eco`` (working tree)
     - SIGNOFF OPEN on the listed die-area goal alone, 30 checks pass; setup +0.396 ns, hold +0.125 ns in every mode and corner

[frozen] against release 1.3's final top::

    ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, base_layers 0
    layer/met4 0 changes, layer/via3 0, layer/met5 0, layer/via4 0
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29 (at most 35)

The 29 nets changed wire on met1 (220 segments), met2 (145) and met3 (34), with contacts from li1 to met1 (99), vias from met1 to met2 (113) and from met2 to met3 (31). No other layer changed.

What was not done
-----------------

- The change's own runs use the testbench's calibrated build length, as the abandon runs of release 1.1.1 did; a build stretched by memory commands while the flag is set is covered only by the existing stretch runs, which pass with the new model.
- The ECO's layout has no spare diode in use: the router's antenna check found no violation on the changed nets, so its bridge cure was not needed.
- Flat timing of the ECO (``make eco-flat-timing``) runs in the release run of 1.3.1, on the ECO's own sign-off extraction.
