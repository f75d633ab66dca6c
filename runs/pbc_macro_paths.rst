Top level: SRAM address and read-data paths
===========================================

Design review R8 found that 7 of the 8 or 9 port-1 address pins of each macro lie on the port-0 edge, so the plan keeps the address registers and collars of both ports on that main edge and only the read-data flops at the read edge. This run reads the placed timing of those paths at ss_100C_1v60 (``scripts/macro_paths.tcl`` on ``build/pbc/place.def`` of commit 64665a3, placement parasitics, the SRAMs by their typical view with the flow's constraints), and the distance from each read-data pin to the flop that loads it.

.. code-block:: text

   macro                                            addr0     addr1      dout   dout_um
   u_memories.u_column0/g_macros.u_sram_a0.u_macro     4.993     4.993     2.786      73.1
   u_memories.u_column0/g_macros.u_sram_a1.u_macro     5.145     5.473     2.544      63.5
   u_memories.u_column0/g_macros.u_sram_m0.u_macro     4.897     5.435     2.983      75.7
   u_memories.u_column1/g_macros.u_sram_a2.u_macro     5.519     4.905     1.939      79.4
   u_memories.u_column1/g_macros.u_sram_a3.u_macro     5.799     5.763     2.847      82.7
   u_memories.u_column1/g_macros.u_sram_m1.u_macro     4.446     4.886     2.924      71.6
   u_memories.u_column2/g_macros.u_sram_a4.u_macro     5.302     5.551     2.395      76.9
   u_memories.u_column2/g_macros.u_sram_a5.u_macro     5.546     5.135     2.456      78.7
   u_memories.u_column2/g_macros.u_sram_m2.u_macro     5.581      5.64     3.105      72.7
   u_memories.u_column3/g_macros.u_sram_a6.u_macro     5.894     5.018      2.78      83.7
   u_memories.u_column3/g_macros.u_sram_a7.u_macro     6.147     4.955     2.634      81.2
   u_memories.u_column3/g_macros.u_sram_m3.u_macro      4.88     5.221     2.926      78.7

The slack into the address pins of both ports is 4.4 to 6.1 ns, so the collar multiplexers on the main edge leave the functional address and write paths most of the cycle. The read data, which has half a cycle after the falling edge, keeps 1.9 to 3.1 ns, and its first flop lies within 84 um of the pin. These figures rest on the SRAMs' typical-only Liberty and are estimates; they were read after placement, not on the routed layout.
