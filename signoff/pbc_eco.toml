# The top's ECO for abandoned map builds (flow/pbc_eco.mk): the routed layout of the frozen design
# taken onto the netlist of its RTL with eco/builder_abandon.patch applied. It holds the top's limits,
# and reads the patched copy of the RTL, testbench and model that make writes under build/pbc_eco/src.
include = "signoff/pbc_eco.limits.toml"
design = "designs/pbc_eco.json"
patience = 3

[files]
synth = "build/pbc_eco/synth/pbc.v"
def = "build/pbc_eco/final.def"
gds = "build/pbc_eco/final.gds"

# What stays of the frozen design's final layout: ports, pin shapes, pin order and outline. The check
# also counts the cells and nets that the ECO changed, which the goals below bound.
[frozen]
start = "build/pbc/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# THE ECO'S OWN TARGETS
# The change adds the builder's 224-flop staging register and the logic that loads HISTOGRAM and
# HOT_BIN from it (+158 cells net in the synthesized netlist), each flop with a scan mux of its own.
# At most 400 cells added: the 224 flops, the changed load logic, and the buffers that repair adds
# on the new nets.
[[goal]]
figure = "cells_added"
max = 400

# The histogram registers' old load path, which the staging register replaces, and the cells that
# synthesis builds anew in its cone: at most 40 removed.
[[goal]]
figure = "cells_removed"
max = 40

# Repair may resize drivers on the paths that the new flops join, as the register's fan-in and the
# scan chains into it: at most 80 resized.
[[goal]]
figure = "cells_resized"
max = 80

# Cells of the base are locked through legalization, so only cells beside new ones may move: at
# most 50 moved.
[[goal]]
figure = "cells_moved"
max = 50

# Each new flop has its data, output, clock-leaf and scan nets, about four nets a flop, with the
# nets of the changed load logic and of the chains cut again: at most 1,200 nets routed again.
[[goal]]
figure = "nets_rerouted"
max = 1200

# Timing of the ECO no worse than that of the frozen design by more than a margin. The frozen design's
# sign-off gives +0.212 ns of setup and +0.084 ns of hold slack (runs/signoff.csv, configuration pbc).
# The change stays off the binding paths, so the worst paths should stay where they were; the margins,
# 0.05 ns of setup and 0.03 ns of hold, are below the 0.06 ns by which sign-off's extraction read the
# base's worst path slower than its own stage did.
[[goal]]
figure = "setup_slack_ns"
min = 0.162

[[goal]]
figure = "hold_slack_ns"
min = 0.054

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/pbc_eco/src/tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/pbc_eco/src/tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "pbc_slice"
lef = "build/pbc_slice/views/pbc_slice.lef"
gds = "build/pbc_slice/final.gds"
lib = { slow = "build/pbc_slice/views/pbc_slice_ss_100C_1v60.lib", typical = "build/pbc_slice/views/pbc_slice_tt_025C_1v80.lib", fast = "build/pbc_slice/views/pbc_slice_ff_n40C_1v95.lib" }

# The SRAM views limit the slew on their address and mask pins to 0.04 ns, which no cell of the kit
# can drive over the pins' own capacitance; the constraints hold these pins to the design's limit.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns transition limit on address and mask pins is below what any sky130hd driver gives; the SDC's limit holds them instead"

# Command writes to every accumulator macro, forwarded to the ambient reads of the three slots after them
[[extra_bench]]
top = "pbc_forward_tb"
files = ["build/pbc_eco/src/tb/pbc_tb_pkg.sv", "build/pbc_eco/src/model/pbc_model_pkg.sv", "build/pbc_eco/src/tb/pbc_forward_tb.sv"]
plusargs = ["+seed=1 +gate=0", "+seed=2 +gate=2"]

# Map builds that a BIST run or a reset abandons in each stage of the builder. These runs of the top's
# testbench stand here because its own list in the design file is full at twelve; the project's own
# netlist runs (make eco-netlist-runs) take them on the final netlists.
[[extra_bench]]
top = "pbc_tb"
files = ["build/pbc_eco/src/tb/pbc_tb_pkg.sv", "build/pbc_eco/src/model/pbc_model_pkg.sv", "build/pbc_eco/src/tb/pbc_tb.sv"]
plusargs = [
    "+test=abandon_idle", "+test=abandon_histogram", "+test=abandon_count", "+test=abandon_sums",
    "+test=abandon_map", "+test=abandon_finish", "+test=abandon_results_first", "+test=abandon_results",
    "+test=abandon_results_last", "+test=abandon_end", "+test=abandon_reset", "+test=abandon_reads",
]

# Map builds stretched by memory commands and tiles while they run, abandoned by BIST while their reads
# wait in each pass, in RESULTS and in the cycle of their end, and one read around its end.
[[extra_bench]]
top = "pbc_tb"
files = ["build/pbc_eco/src/tb/pbc_tb_pkg.sv", "build/pbc_eco/src/model/pbc_model_pkg.sv", "build/pbc_eco/src/tb/pbc_tb.sv"]
plusargs = [
    "+test=stretch_histogram", "+test=stretch_map", "+test=stretch_results", "+test=stretch_end",
    "+test=stretch_reads",
]

[[mode]]
name = "func"
sdc = ["constraints/pbc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pbc_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# The reset pin enters through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through pbc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset straight from the pin, which the tester holds inactive while shifting"

# Supply feed points: both ends of every met5 strap that spans the die, where the chip's supply ring
# meets the block. Generated by flow/pbc/supply_feeds.tcl (make top-feeds).
[power]
mode = "func"
sources.VDD = [
    ["met5", 1.00, 32.64], ["met5", 1.00, 59.84], ["met5", 1.00, 87.04], ["met5", 1.00, 114.24],
    ["met5", 1.00, 141.44], ["met5", 1.00, 168.64], ["met5", 1.00, 195.84], ["met5", 1.00, 223.04],
    ["met5", 1.00, 250.24], ["met5", 1.00, 277.44], ["met5", 1.00, 304.64], ["met5", 1.00, 331.84],
    ["met5", 1.00, 359.04], ["met5", 1.00, 386.24], ["met5", 1.00, 413.44], ["met5", 1.00, 440.64],
    ["met5", 1.00, 467.84], ["met5", 1.00, 495.04], ["met5", 1.00, 522.24], ["met5", 1.00, 549.44],
    ["met5", 1.00, 576.64], ["met5", 1.00, 603.84], ["met5", 1.00, 631.04], ["met5", 1.00, 658.24],
    ["met5", 1.00, 685.44], ["met5", 1.00, 712.64], ["met5", 1.00, 739.84], ["met5", 1.00, 767.04],
    ["met5", 1.00, 794.24], ["met5", 1.00, 821.44], ["met5", 1.00, 848.64], ["met5", 1.00, 875.84],
    ["met5", 1.00, 903.04], ["met5", 1.00, 930.24], ["met5", 1.00, 957.44], ["met5", 1.00, 984.64],
    ["met5", 1.00, 1011.84], ["met5", 1.00, 1039.04], ["met5", 1.00, 1066.24], ["met5", 1.00, 1093.44],
    ["met5", 1.00, 1120.64], ["met5", 1.00, 1147.84], ["met5", 1.00, 1175.04], ["met5", 1.00, 1202.24],
    ["met5", 1.00, 1229.44], ["met5", 1.00, 1256.64], ["met5", 1.00, 1283.84], ["met5", 1.00, 1311.04],
    ["met5", 1.00, 1338.24], ["met5", 1.00, 1365.44], ["met5", 1.00, 1392.64], ["met5", 1.00, 1419.84],
    ["met5", 1.00, 1447.04], ["met5", 1.00, 1474.24], ["met5", 1.00, 1501.44], ["met5", 1.00, 1528.64],
    ["met5", 1.00, 1555.84], ["met5", 1.00, 1583.04], ["met5", 1.00, 1610.24], ["met5", 1.00, 1637.44],
    ["met5", 4240.20, 32.64], ["met5", 4240.20, 59.84], ["met5", 4240.20, 87.04], ["met5", 4240.20, 114.24],
    ["met5", 4240.20, 141.44], ["met5", 4240.20, 168.64], ["met5", 4240.20, 195.84], ["met5", 4240.20, 223.04],
    ["met5", 4240.20, 250.24], ["met5", 4240.20, 277.44], ["met5", 4240.20, 304.64], ["met5", 4240.20, 331.84],
    ["met5", 4240.20, 359.04], ["met5", 4240.20, 386.24], ["met5", 4240.20, 413.44], ["met5", 4240.20, 440.64],
    ["met5", 4240.20, 467.84], ["met5", 4240.20, 495.04], ["met5", 4240.20, 522.24], ["met5", 4240.20, 549.44],
    ["met5", 4240.20, 576.64], ["met5", 4240.20, 603.84], ["met5", 4240.20, 631.04], ["met5", 4240.20, 658.24],
    ["met5", 4240.20, 685.44], ["met5", 4240.20, 712.64], ["met5", 4240.20, 739.84], ["met5", 4240.20, 767.04],
    ["met5", 4240.20, 794.24], ["met5", 4240.20, 821.44], ["met5", 4240.20, 848.64], ["met5", 4240.20, 875.84],
    ["met5", 4240.20, 903.04], ["met5", 4240.20, 930.24], ["met5", 4240.20, 957.44], ["met5", 4240.20, 984.64],
    ["met5", 4240.20, 1011.84], ["met5", 4240.20, 1039.04], ["met5", 4240.20, 1066.24], ["met5", 4240.20, 1093.44],
    ["met5", 4240.20, 1120.64], ["met5", 4240.20, 1147.84], ["met5", 4240.20, 1175.04], ["met5", 4240.20, 1202.24],
    ["met5", 4240.20, 1229.44], ["met5", 4240.20, 1256.64], ["met5", 4240.20, 1283.84], ["met5", 4240.20, 1311.04],
    ["met5", 4240.20, 1338.24], ["met5", 4240.20, 1365.44], ["met5", 4240.20, 1392.64], ["met5", 4240.20, 1419.84],
    ["met5", 4240.20, 1447.04], ["met5", 4240.20, 1474.24], ["met5", 4240.20, 1501.44], ["met5", 4240.20, 1528.64],
    ["met5", 4240.20, 1555.84], ["met5", 4240.20, 1583.04], ["met5", 4240.20, 1610.24], ["met5", 4240.20, 1637.44],
]
sources.VSS = [
    ["met5", 1.00, 19.04], ["met5", 1.00, 46.24], ["met5", 1.00, 73.44], ["met5", 1.00, 100.64],
    ["met5", 1.00, 127.84], ["met5", 1.00, 155.04], ["met5", 1.00, 182.24], ["met5", 1.00, 209.44],
    ["met5", 1.00, 236.64], ["met5", 1.00, 263.84], ["met5", 1.00, 291.04], ["met5", 1.00, 318.24],
    ["met5", 1.00, 345.44], ["met5", 1.00, 372.64], ["met5", 1.00, 399.84], ["met5", 1.00, 427.04],
    ["met5", 1.00, 454.24], ["met5", 1.00, 481.44], ["met5", 1.00, 508.64], ["met5", 1.00, 535.84],
    ["met5", 1.00, 563.04], ["met5", 1.00, 590.24], ["met5", 1.00, 617.44], ["met5", 1.00, 644.64],
    ["met5", 1.00, 671.84], ["met5", 1.00, 699.04], ["met5", 1.00, 726.24], ["met5", 1.00, 753.44],
    ["met5", 1.00, 780.64], ["met5", 1.00, 807.84], ["met5", 1.00, 835.04], ["met5", 1.00, 862.24],
    ["met5", 1.00, 889.44], ["met5", 1.00, 916.64], ["met5", 1.00, 943.84], ["met5", 1.00, 971.04],
    ["met5", 1.00, 998.24], ["met5", 1.00, 1025.44], ["met5", 1.00, 1052.64], ["met5", 1.00, 1079.84],
    ["met5", 1.00, 1107.04], ["met5", 1.00, 1134.24], ["met5", 1.00, 1161.44], ["met5", 1.00, 1188.64],
    ["met5", 1.00, 1215.84], ["met5", 1.00, 1243.04], ["met5", 1.00, 1270.24], ["met5", 1.00, 1297.44],
    ["met5", 1.00, 1324.64], ["met5", 1.00, 1351.84], ["met5", 1.00, 1379.04], ["met5", 1.00, 1406.24],
    ["met5", 1.00, 1433.44], ["met5", 1.00, 1460.64], ["met5", 1.00, 1487.84], ["met5", 1.00, 1515.04],
    ["met5", 1.00, 1542.24], ["met5", 1.00, 1569.44], ["met5", 1.00, 1596.64], ["met5", 1.00, 1623.84],
    ["met5", 4240.20, 19.04], ["met5", 4240.20, 46.24], ["met5", 4240.20, 73.44], ["met5", 4240.20, 100.64],
    ["met5", 4240.20, 127.84], ["met5", 4240.20, 155.04], ["met5", 4240.20, 182.24], ["met5", 4240.20, 209.44],
    ["met5", 4240.20, 236.64], ["met5", 4240.20, 263.84], ["met5", 4240.20, 291.04], ["met5", 4240.20, 318.24],
    ["met5", 4240.20, 345.44], ["met5", 4240.20, 372.64], ["met5", 4240.20, 399.84], ["met5", 4240.20, 427.04],
    ["met5", 4240.20, 454.24], ["met5", 4240.20, 481.44], ["met5", 4240.20, 508.64], ["met5", 4240.20, 535.84],
    ["met5", 4240.20, 563.04], ["met5", 4240.20, 590.24], ["met5", 4240.20, 617.44], ["met5", 4240.20, 644.64],
    ["met5", 4240.20, 671.84], ["met5", 4240.20, 699.04], ["met5", 4240.20, 726.24], ["met5", 4240.20, 753.44],
    ["met5", 4240.20, 780.64], ["met5", 4240.20, 807.84], ["met5", 4240.20, 835.04], ["met5", 4240.20, 862.24],
    ["met5", 4240.20, 889.44], ["met5", 4240.20, 916.64], ["met5", 4240.20, 943.84], ["met5", 4240.20, 971.04],
    ["met5", 4240.20, 998.24], ["met5", 4240.20, 1025.44], ["met5", 4240.20, 1052.64], ["met5", 4240.20, 1079.84],
    ["met5", 4240.20, 1107.04], ["met5", 4240.20, 1134.24], ["met5", 4240.20, 1161.44], ["met5", 4240.20, 1188.64],
    ["met5", 4240.20, 1215.84], ["met5", 4240.20, 1243.04], ["met5", 4240.20, 1270.24], ["met5", 4240.20, 1297.44],
    ["met5", 4240.20, 1324.64], ["met5", 4240.20, 1351.84], ["met5", 4240.20, 1379.04], ["met5", 4240.20, 1406.24],
    ["met5", 4240.20, 1433.44], ["met5", 4240.20, 1460.64], ["met5", 4240.20, 1487.84], ["met5", 4240.20, 1515.04],
    ["met5", 4240.20, 1542.24], ["met5", 4240.20, 1569.44], ["met5", 4240.20, 1596.64], ["met5", 4240.20, 1623.84],
]
