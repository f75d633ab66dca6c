# MBIST SIMULATION
# March C- on all twelve macros through the top's pins, on the RTL and on the final netlists of both
# levels: one clean run, then one run with a stuck cell in each macro in turn. Every run reads
# BIST_RESULT by packet and checks bist_done, bist_fail and the cycles from the request.
MBIST_ROOT := $(BUILD)/mbist_sim
MBIST_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MBIST_BENCH_FILES = tb/pbc_tb_pkg.sv $(SRAMS:%=tb/sram/%.v)
MBIST_THREADS ?= 2

# Stuck cells, one per macro, as NAME:MEMORY:WORD:BIT:VALUE:PORT. PORT 0 or 1 keeps the cell stuck
# only in the pass that reads through that port, so that each port's compare is shown to catch it
# alone; both is a plain stuck cell. The words take in each macro's first and last.
MBIST_FAULTS := \
    m0:0:0:0:1:both \
    m1:1:255:31:0:0 \
    m2:2:128:7:1:1 \
    m3:3:77:16:0:both \
    a0:4:511:15:1:0 \
    a1:5:0:24:0:1 \
    a2:6:256:3:0:both \
    a3:7:300:30:1:0 \
    a4:8:64:11:0:1 \
    a5:9:449:20:1:both \
    a6:10:1:27:0:0 \
    a7:11:510:9:1:1

.PHONY: mbist-sim mbist-sim-rtl mbist-sim-netlist
mbist-sim: mbist-sim-rtl mbist-sim-netlist

mbist-sim-rtl mbist-sim-netlist: export MBIST_BENCH = pbc_mbist_tb
mbist-sim-rtl mbist-sim-netlist: export MBIST_MODELS = $(MBIST_CELL_MODELS)/primitives.v $(MBIST_CELL_MODELS)/sky130_fd_sc_hd.v
mbist-sim-rtl mbist-sim-netlist: export MBIST_SEED = 1
mbist-sim-rtl mbist-sim-netlist: export MBIST_THREADS := $(MBIST_THREADS)

# The RTL also runs a fault in A3 against the result bit of A4, which must fail.
mbist-sim-rtl: export MBIST_DIR = $(MBIST_ROOT)/rtl
mbist-sim-rtl: export MBIST_FILES = $(MBIST_BENCH_FILES) $(TOP_RTL) tb/pbc_mbist_tb.sv
mbist-sim-rtl: export MBIST_RUNS = clean $(MBIST_FAULTS)
mbist-sim-rtl: export MBIST_WRONG_RUNS = a3_wrong:7:300:30:1:0:100
mbist-sim-rtl:
	$(mbist_simulation)

mbist-sim-netlist: export MBIST_DIR = $(MBIST_ROOT)/netlist
mbist-sim-netlist: export MBIST_FILES = $(MBIST_BENCH_FILES) $(SLICE_DIR)/final.v $(TOP_DIR)/final.v tb/pbc_mbist_tb.sv
mbist-sim-netlist: export MBIST_RUNS = clean $(MBIST_FAULTS)
mbist-sim-netlist: export MBIST_WRONG_RUNS =
mbist-sim-netlist: $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp
	$(mbist_simulation)
