MBIST simulation on all twelve macros
=====================================

The block runs March C- on both ports of its twelve SRAMs when ``bist_start`` is asserted, and keeps one fail bit per macro in ``BIST_RESULT``. We simulated that run through the top's pins alone, on the RTL and on the final netlists of both levels, once with every macro intact and once with a stuck cell in each macro in turn. Every run reads ``BIST_RESULT`` and ``STATUS`` with register-read packets, as the interface note describes.

The RTL and the testbench are those of commit 01944f2. The netlists are ``build/pbc/final.v`` and ``build/pbc_slice/final.v`` of the layouts of commit a68163e, which later commits rebuild unchanged (SHA-256 starting bf05ffefe521c524 and aade9d84837a3375, the netlists of the scan shift run). The netlist runs use the kit's functional cell models, with zero delay and no timing checks, and the project's SRAM models in ``tb/sram/``. Both start in four states from an unknown state and unknown SRAM contents.

Testbench
---------

``make mbist-sim`` runs ``tb/pbc_mbist_tb.sv`` (see ``tools/`` for the simulator and its options). Each run does the following:

1. Holds ``scan_en`` and ``test_mode`` at 0, asserts ``rst_n`` for 4 edges, and waits for ``pix_ready``.
2. Writes word 77 of every memory 0 to 11 by packet and takes the SRAM model that receives each write as that memory's macro. The model's instance name must carry the same number (``u_sram_m0`` to ``u_sram_m3``, ``u_sram_a0`` to ``u_sram_a7``), and no two memories may reach the same model.
3. Asserts ``bist_start`` for one cycle and waits for ``bist_done`` to rise. The request is the edge that samples ``bist_start`` = 1, and the count runs to the first edge that samples ``bist_done`` = 1.
4. Reads ``BIST_RESULT`` (0x41) and ``STATUS`` (0x40) by packet.

The run fails on any of these:

- a count above the interface's 10,400 cycles, or no ``bist_done`` within 20,800
- ``pix_ready`` high, or ``bist_done`` of an earlier run still high, from the second edge after the request until ``bist_done`` rises
- ``bist_fail`` at the end different from the expectation, or ``bist_done`` and ``bist_fail`` not held while the registers are read
- ``BIST_RESULT`` different from the expected word in any of its 32 bits, or ``STATUS[6:4]`` other than fail, done and not running
- a reply that does not come exactly 9 cycles after its command, that does not echo the command, or that carries more than its 64 bits, and any output beat that no command asked for
- an unknown value on ``pix_ready``, ``mp_valid``, ``mp_status``, ``bist_done`` or ``bist_fail`` at any falling edge after reset
- a macro that did not get exactly 10 writes and 5 reads on each port per word, or whose bits were not each written both ways
- incomplete or out-of-range fault plusargs

The check of ``pix_ready`` and of the old ``bist_done`` starts at the second edge after the request, so a ``bist_start`` registered at the pin, which starts the run one cycle later, passes as well. We ran the clean run and the fault runs a1 and m3 against such a version of the RTL, and all three passed with 10,248 cycles.

Stuck cells
-----------

A stuck cell uses the SRAM models' own hook: the model returns the stuck value for that bit whenever the word is read, on either port, whatever was written. The hook keys on the model's instance path, which the testbench takes from step 2, so the same run works at both levels. In the RTL the paths are ``dut.u_memories.u_column<s>.g_macros.u_sram_<name>.u_macro``. In the top's netlist, which is flat apart from the slices, they are the escaped names ``\u_memories.u_column<s>/g_macros.u_sram_<name>.u_macro``.

The port field decides when the cell is stuck. With ``both`` it is stuck for the whole run and either pass can catch it. With ``0`` it is stuck only in the first pass, where port 0 reads, and with ``1`` only in the second, where port 1 reads, so that the compare of that port alone must catch it. The testbench tells the passes apart by the model's write count, since each pass writes every word 5 times. March C- reads every word as 0 three times and as 1 twice in each pass, so a cell stuck at either value is read against its complement in every pass, at any address. The words include the first and the last word of both macro types.

After a failing run the testbench removes the fault and requests a second run on the same block, which must give ``BIST_RESULT`` = 0 and ``bist_fail`` = 0. This shows that a fail bit clears when the next run starts.

Results
-------

The clean run and the 12 fault runs passed on the RTL and on the netlists, and the RTL's run with a wrong expectation failed as it must (see below). Every run took 10,247 cycles from the request to ``bist_done``: 10,240 cycles of March C- (2 passes of 10 operations on 512 words) and 7 cycles of drain and of the collars' compare pipeline. Lines from the netlist runs:

.. code-block:: text

   clean: passed, BIST_RESULT 000, 10247 cycles, in 3 s
     fault: memory 7 (u_sram_a3.u_macro) word 300 bit 30 stuck at 1, port 0
   a3: passed, BIST_RESULT 080, 10247 cycles, in 4 s
     fault: memory 11 (u_sram_a7.u_macro) word 510 bit 9 stuck at 1, port 1
   a7: passed, BIST_RESULT 800, 10247 cycles, in 4 s
   13 passed, 0 failed

In the clean runs every macro passed at both levels: ``BIST_RESULT`` = 0x000, ``bist_fail`` = 0 and ``STATUS[6:4]`` = 010. Every macro got 10 writes per word, 5 port 0 reads per word and 5 port 1 reads per word (2,560, 1,280 and 1,280 on M0 to M3, 5,120, 2,560 and 2,560 on A0 to A7), with every bit written as 0 and as 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory
     - Macro
     - Word
     - Bit
     - Stuck at
     - Port
     - ``BIST_RESULT`` RTL
     - ``BIST_RESULT`` netlist
     - Second run
   * - m0
     - 0
     - M0
     - 0
     - 0
     - 1
     - both
     - 0x001
     - 0x001
     - 0x000
   * - m1
     - 1
     - M1
     - 255
     - 31
     - 0
     - 0
     - 0x002
     - 0x002
     - 0x000
   * - m2
     - 2
     - M2
     - 128
     - 7
     - 1
     - 1
     - 0x004
     - 0x004
     - 0x000
   * - m3
     - 3
     - M3
     - 77
     - 16
     - 0
     - both
     - 0x008
     - 0x008
     - 0x000
   * - a0
     - 4
     - A0
     - 511
     - 15
     - 1
     - 0
     - 0x010
     - 0x010
     - 0x000
   * - a1
     - 5
     - A1
     - 0
     - 24
     - 0
     - 1
     - 0x020
     - 0x020
     - 0x000
   * - a2
     - 6
     - A2
     - 256
     - 3
     - 0
     - both
     - 0x040
     - 0x040
     - 0x000
   * - a3
     - 7
     - A3
     - 300
     - 30
     - 1
     - 0
     - 0x080
     - 0x080
     - 0x000
   * - a4
     - 8
     - A4
     - 64
     - 11
     - 0
     - 1
     - 0x100
     - 0x100
     - 0x000
   * - a5
     - 9
     - A5
     - 449
     - 20
     - 1
     - both
     - 0x200
     - 0x200
     - 0x000
   * - a6
     - 10
     - A6
     - 1
     - 27
     - 0
     - 0
     - 0x400
     - 0x400
     - 0x000
   * - a7
     - 11
     - A7
     - 510
     - 9
     - 1
     - 1
     - 0x800
     - 0x800
     - 0x000

Each fault set exactly the bit of its own macro, and ``bist_fail`` = 1 with it, at both levels. The whole ``make mbist-sim`` took 66 s at 2 threads: 1 to 2 s per RTL run and 3 to 5 s per netlist run, each compiling afresh. It therefore runs in CI as well as in ``make signoff``.

Checks seen to fail
-------------------

The last RTL run, a3_wrong, repeats fault a3 but expects the bit of A4. It passes only when the testbench fails on ``BIST_RESULT`` and on nothing else:

.. code-block:: text

   fault: memory 7 (u_sram_a3.u_macro) word 300 bit 30 stuck at 1, port 0
   FAIL run: BIST_RESULT 00000080, expected 00000100
   ERROR: tb/pbc_mbist_tb.sv:358: MBIST FAIL: 1 errors
   a3_wrong: passed, the bench failed BIST_RESULT 080 against the wrong 100 (exit 1) in 1 s

To show that the port field separates the two compares, we also ran six fault runs once on copies of both wrappers in which one port's mismatch was tied to 0. These copies stayed in the build folder.

.. list-table::
   :header-rows: 1

   * - Wrapper copy
     - Port 0 faults (m1, a0)
     - Port 1 faults (m2, a1)
     - Faults on both (m0, a2)
   * - port 0 compare tied off
     - failed, ``BIST_RESULT`` 0x000
     - passed
     - passed
   * - port 1 compare tied off
     - passed
     - failed, ``BIST_RESULT`` 0x000
     - passed

A fault on both ports cannot tell the compares apart, which is why the table of faults mixes the three kinds.

Not covered
-----------

- The cell models run with zero delay and without timing checks, and the SRAM models give read data 3 ns after the falling edge. At-speed timing of the collars and the read path rests on static timing in the ``mbist`` mode, with the SRAMs' typical-only Liberty, so it is an estimate.
- Only stuck cells were injected. Transition, coupling and address decoder faults, which March C- also targets, were not modelled, and neither were faults in the collars or the engine.
- Every write of the engine puts the same value on all 32 bits of a word, so faults that need two bits of one word to differ are outside what the run shows.
- Each run starts from reset with no traffic. A request during traffic or during a map build is covered by the top's testbench (run ``bist``), not here.
- Only the four-state simulator ran this testbench. It has not been run in a second simulator.
- The fault hook acts on reads of the model. A fault inside the macro's own logic, or on its pins, is not modelled.
