include = "signoff/pbc_slice.limits.toml"
design = "designs/pbc_slice.json"

[files]
synth = "build/synth/pbc_slice.v"
def = "build/pbc_slice/final.def"
gds = "build/pbc_slice/final.gds"

# Partition budgets, derived from the top's in the specification (Port budgets)
[[timing.port]]
name = ["pix_data*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["tile_load"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["tile_*", "cfg_*", "rst_n"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["lane_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["mp_*", "norm_*", "raw_*", "tap_data*"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["cmd_word*"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_*", "test_*"]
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

[[mode]]
name = "func"
sdc = ["constraints/pbc_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pbc_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
