kind = "block"
kit = "sky130hd"
cells = 56000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 9.042
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["mp_*"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 4.1]
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_*", "bist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["clk"]
modes = ["func", "mbist", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[goal]]
figure = "bench_subframe_cycles"
max = 2048

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 5400000
