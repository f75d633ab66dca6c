# SCAN SHIFT SIMULATION
# Every chain of the final netlists is listed from the stitched netlists, and the whole top shifts a
# random stream through all 24 chains at once, each of which must return its own stream delayed by
# exactly its listed length.
SCAN_ROOT := $(BUILD)/scan
SCAN_TOP_NETLIST := $(TOP_DIR)/final.v
SCAN_SLICE_NETLIST := $(SLICE_DIR)/final.v
SCAN_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_BENCH_FILES = tb/pbc_tb_pkg.sv $(SRAMS:%=tb/sram/%.v)
SCAN_BROKEN := 19

.PHONY: scan-chains scan-sim scan-sim-broken
scan-chains: $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp
	@mkdir -p $(SCAN_ROOT)
	python3 scripts/scan_chains.py list $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_ROOT)/chains.txt

scan-sim scan-sim-broken: export SCAN_DIR = $(SCAN_ROOT)
scan-sim scan-sim-broken: export SCAN_BENCH = pbc_scan_tb
scan-sim scan-sim-broken: export SCAN_MODELS = $(SCAN_CELL_MODELS)/primitives.v $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v
scan-sim scan-sim-broken: export SCAN_CHAINS = $(SCAN_ROOT)/chains.txt
scan-sim scan-sim-broken: export SCAN_SEED = 1
scan-sim scan-sim-broken: export SCAN_THREADS = $(THREADS)

scan-sim: export SCAN_NAME = shift
scan-sim: export SCAN_FILES = $(SCAN_BENCH_FILES) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tb/pbc_scan_tb.sv
scan-sim: scan-chains
	$(scan_simulation)

# The same run on a copy of the top netlist in which one of the top's chains skips a flop. It passes
# only when the bench fails that chain and no other, against the lengths of the intact netlist.
scan-sim-broken: export SCAN_NAME = shift_broken
scan-sim-broken: export SCAN_FILES = $(SCAN_BENCH_FILES) $(SCAN_SLICE_NETLIST) $(SCAN_ROOT)/broken/final.v tb/pbc_scan_tb.sv
scan-sim-broken: export SCAN_BROKEN_CHAIN = $(SCAN_BROKEN)
scan-sim-broken: scan-chains
	@mkdir -p $(SCAN_ROOT)/broken
	python3 scripts/scan_chains.py break $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_BROKEN) $(SCAN_ROOT)/broken/final.v
	$(scan_simulation)
