include = "signoff/pbc.limits.toml"
design = "designs/pbc.json"
patience = 3

[files]
synth = "build/synth/pbc.v"
def = "build/pbc/final.def"
gds = "build/pbc/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
