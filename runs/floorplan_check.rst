Floorplan and scan check on a bad input
=======================================

The project's own check (``scripts/check_floorplan.tcl``, ``make floorplan-check``) holds each level's placed layout to the floorplan and scan targets. To see it fail once, it was run on a copy of the partition's placed DEF in which the pins of ``mp_count[0]`` and ``mp_count[12]`` had swapped places, so that lane 1 came before lane 0:

.. code-block:: text

   pass  utilization: 66.4 % of 274168 um2 free, target 60 % (placed, allowed 58 to 70)
   pass  pins on bottom edge: 368 ports, 0 elsewhere 
   pass  pins on top edge: 409 ports, 0 elsewhere 
   FAIL  pin order: 4 columns and 8 lanes, 1 steps out of order
   pass  scan chains: 4 chains of 606, 607, 607, 607 flops (at most 1000), 2427 of 2427 scan flops on chains, broken: 
   pass  routing layers: signal layers capped at met4 in flow/pbc_slice/groute.tcl
   6 checks, 1 failed
   FLOORPLAN CHECK FAIL

It exited with status 1. On the unchanged DEF the same run passed all six checks. The chain tracing itself was wrong twice on the first layouts. Before this run it followed buffers only, while repair had put inverter pairs between flops, so every chain looked broken on the partition. After it, the top's first placement showed repeater chains of up to 13 cells between flops and enable scan flops (``sedf*``) that were not counted, so the check now follows up to 40 buffers or inverters and counts both kinds of scan flop.
