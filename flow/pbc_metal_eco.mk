# TOP METAL-ONLY ECO
# STATUS[7], build abandoned, wired from the spare cells of the routed top (flow/pbc.mk) in the metal
# layers alone (specification, Spare cells). eco/status_build_abandoned.patch holds every RTL,
# testbench and model change. Make applies it to a copy of rtl/, tb/ and model/ in ECO_SRC and
# synthesizes the copy for the equivalence proof; the layout takes only the ECO's own stage.
ECO_DIR := $(BUILD)/pbc_metal_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/status_build_abandoned.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/sram/*.v model/*.sv))
ECO_RTL := $(TOP_RTL:%=$(ECO_SRC)/%)

.PHONY: eco-sources eco-synth top-eco top-eco-gds eco-signoff bench-eco equiv-eco eco-netlist-runs \
    eco-netlist-runs-base eco-scan-sim eco-spare-check eco-flat-timing eco-floorplan-check
eco-sources: $(ECO_SRC)/patch.stamp
eco-synth: $(ECO_DIR)/synth/pbc.stamp
top-eco: $(ECO_DIR)/final.stamp
top-eco-gds: $(ECO_DIR)/gds.stamp

# PATCHED SOURCES
$(ECO_SRC)/patch.stamp: FORCE
	$(call run_stage,rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	    $(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true,,$(ECO_SOURCES) $(ECO_PATCHES))

# PATCHED NETLIST
# The patched RTL, synthesized as the frozen design was, for the proof alone
ECO_SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_TOP := pbc
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_FILES := $(ECO_RTL)
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_SDC := constraints/pbc.sdc
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_BLACKBOXES := pbc_slice
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_KEEP_MODULES := pbc_memory_column pbc_map_column pbc_packer_group
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_DIR)/views/pbc_slice_ss_100C_1v60.lib
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_NETLIST := $(ECO_SYNTH_DIR)/pbc.v
$(ECO_SYNTH_DIR)/pbc.stamp: export SYNTH_COUNTS := $(ECO_SYNTH_DIR)/pbc.counts
$(ECO_SYNTH_DIR)/pbc.stamp: $(ECO_SRC)/patch.stamp $(SRAM_LIBS) $(SLICE_DIR)/views.stamp FORCE
	$(call run_stage,$(call synthesize,$(ECO_SYNTH_DIR)/pbc.log),$(SYNTH_SETTINGS),$(ECO_RTL) designs/pbc.json $(SYNTH_SCRIPTS) $(TOP_SDC) $(SIGNOFF_SDC) $(KIT_FILES) $(SYNTH_MACRO_LIBS))

# The ECO's routed nets are merged with the base's wires of every other net and checked, up to
# three rounds (flow/pbc_metal_eco/final.tcl).
eco_merge = for round in 1 2 3; do \
        python3 flow/pbc_metal_eco/base_wires.py $(TOP_DIR)/final.def $(ECO_DIR)/eco.def $(ECO_DIR)/reports/eco_nets_routed.txt \
            $(ECO_DIR)/eco_merged.def > $(ECO_DIR)/reports/base_wires_$$round.rpt && \
        $(call layout,flow/pbc_metal_eco/final.tcl,$(ECO_DIR)/logs/final_$$round.log) || exit 1; \
        [ -f $(ECO_DIR)/eco_again ] || break; \
    done; [ ! -f $(ECO_DIR)/eco_again ] || { echo "ECO merge: rule breaks left after three rounds"; exit 1; }

# ECO STAGE
# The nets that the change joins are found in the base's final netlist, then the stage reconnects
# spare pins on the base's final database, routes the changed nets on met1 to met3 and writes the
# final layout, netlist and extraction.
$(ECO_DIR)/final.stamp: export LEVEL := pbc
$(ECO_DIR)/final.stamp: export LEVEL_DIR := $(ECO_DIR)
$(ECO_DIR)/final.stamp: export BASE_DIR := $(TOP_DIR)
$(ECO_DIR)/final.stamp: export ECO_NETS := $(ECO_DIR)/eco_nets.tcl
$(ECO_DIR)/final.stamp: export FLOW_SDC := constraints/pbc.sdc
$(ECO_DIR)/final.stamp: export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(ECO_DIR)/final.stamp: export MACRO_LIBS := $(TOP_MACRO_LIBS)
$(ECO_DIR)/final.stamp: export MACRO_LIBS_SLOW := $(TOP_MACRO_LIBS)
$(ECO_DIR)/final.stamp: export MACRO_LIBS_FAST := $(TOP_MACRO_LIBS_FAST)
$(ECO_DIR)/final.stamp: $(TOP_DIR)/final.stamp FORCE
	$(call run_stage,mkdir -p $(ECO_DIR)/reports && python3 scripts/eco_nets.py $(TOP_DIR)/final.v $(ECO_DIR)/eco_nets.tcl \
	    > $(ECO_DIR)/reports/eco_nets.rpt && $(call layout,flow/pbc_metal_eco/eco.tcl,$(ECO_DIR)/logs/eco.log) && \
	    $(eco_merge),,$(TOP_DIR)/final.odb $(TOP_DIR)/final.def \
	    $(TOP_DIR)/final.v $(TOP_COMMON) $(TOP_BACK_END_COMMON) scripts/eco_nets.py flow/pbc_metal_eco/eco.tcl \
	    flow/pbc_metal_eco/base_wires.py flow/pbc_metal_eco/final.tcl)

eco_gds = klayout -zz -r flow/common/gds.py -rd technology=$(KLAYOUT_TECH) -rd def_file=$(ECO_DIR)/final.def \
    -rd gds_file=$(ECO_DIR)/final.gds -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" \
    -rd gds_libraries="$(CELL_GDS) $(SRAM_GDS) $(SLICE_DIR)/final.gds" \
    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/gds.log; exit 1; }
$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.stamp $(SLICE_DIR)/gds.stamp FORCE
	$(call run_stage,$(eco_gds),,$(ECO_DIR)/final.def $(SLICE_DIR)/final.gds $(SRAM_GDS) flow/common/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(TOP_MACRO_LEFS))

# SIGN-OFF
# The ECO's own configuration: the top's limits, [frozen] against the base's final layout and the
# ECO's own goals. It reads the patched copy's RTL, testbench and model, and the slice's own run.
.PHONY: eco-signoff-run
eco-signoff-run: $(ECO_DIR)/gds.stamp $(ECO_SYNTH_DIR)/pbc.stamp $(TOP_DIR)/final.stamp slice-signoff-run
	$(call signoff_run,pbc_metal_eco)
eco-signoff: eco-signoff-run
	$(call signoff_verdict,pbc_metal_eco)
bench-eco: $(ECO_SRC)/patch.stamp
	signoff run signoff/pbc_metal_eco.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/pbc_metal_eco.bench
bench: bench-eco

# EQUIVALENCE
# The ECO's final netlist against the patched RTL
equiv-eco: export EQUIV_DIR := $(EQUIV_ROOT)/pbc_metal_eco
equiv-eco: export EQUIV_TOP := pbc
equiv-eco: export EQUIV_RTL := $(ECO_RTL)
equiv-eco: export EQUIV_NETLIST := $(ECO_DIR)/final.v
equiv-eco: export EQUIV_BLACKBOXES := pbc_slice
equiv-eco: export EQUIV_LIBS := $(LIB_SLOW) $(SRAM_LIBS)
equiv-eco: export EQUIV_HOLD := scan_en=0 test_mode=0
equiv-eco: export EQUIV_REMOVED_PORTS := scan_out
equiv-eco: $(ECO_DIR)/final.stamp $(ECO_SRC)/patch.stamp $(SRAM_LIBS)
	$(equivalence)

# NETLIST RUNS OF THE CHANGE
# The runs of STATUS[7] (the [[extra_bench]] entry of top pbc_tb in signoff/pbc_metal_eco.toml whose
# runs start with abandoned_) on the ECO's final netlist and the slice's, from an unknown state, and
# the same runs on the base's final netlist, where each must fail.
ECO_NETLIST_RUNS = $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/pbc_metal_eco.toml", "rb")); \
    print(" ".join(run for bench in c.get("extra_bench", []) if bench["top"] == "pbc_tb" for run in bench["plusargs"] \
    if run.startswith("+test=abandoned_")))')
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_TOP := pbc_tb
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_MODELS := $(NETLIST_CELL_MODELS)/primitives.v $(NETLIST_CELL_MODELS)/sky130_fd_sc_hd.v
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_SEED := 1
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_PERIOD := 9.042
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_RUNS := $(ECO_NETLIST_RUNS)
eco-netlist-runs: export NETLIST_BENCH_DIR := $(ECO_DIR)/netlist_runs
eco-netlist-runs: export NETLIST_BENCH_FILES := $(ECO_SRC)/tb/pbc_tb_pkg.sv $(ECO_SRC)/model/pbc_model_pkg.sv \
    $(SRAMS:%=$(ECO_SRC)/tb/sram/%.v) $(SLICE_DIR)/final.v $(ECO_DIR)/final.v $(ECO_SRC)/tb/pbc_tb.sv
eco-netlist-runs: export NETLIST_BENCH_EXPECT := pass
eco-netlist-runs: $(ECO_DIR)/final.stamp $(SLICE_DIR)/final.stamp $(ECO_SRC)/patch.stamp
	$(netlist_bench)
eco-netlist-runs-base: export NETLIST_BENCH_DIR := $(ECO_DIR)/netlist_runs_base
eco-netlist-runs-base: export NETLIST_BENCH_FILES := $(ECO_SRC)/tb/pbc_tb_pkg.sv $(ECO_SRC)/model/pbc_model_pkg.sv \
    $(SRAMS:%=$(ECO_SRC)/tb/sram/%.v) $(SLICE_DIR)/final.v $(TOP_DIR)/final.v $(ECO_SRC)/tb/pbc_tb.sv
eco-netlist-runs-base: export NETLIST_BENCH_EXPECT := fail
eco-netlist-runs-base: $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp $(ECO_SRC)/patch.stamp
	$(netlist_bench)

# SCAN SHIFT
# Every chain of the ECO's netlist shifts, the chain that took the new flop included.
eco-scan-sim: export SCAN_DIR = $(ECO_DIR)/scan
eco-scan-sim: export SCAN_BENCH = pbc_scan_tb
eco-scan-sim: export SCAN_MODELS = $(SCAN_CELL_MODELS)/primitives.v $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v
eco-scan-sim: export SCAN_CHAINS = $(ECO_DIR)/scan/chains.txt
eco-scan-sim: export SCAN_SEED = 1
eco-scan-sim: export SCAN_THREADS = $(THREADS)
eco-scan-sim: export SCAN_NAME = shift
eco-scan-sim: export SCAN_FILES = $(SCAN_BENCH_FILES) $(SCAN_SLICE_NETLIST) $(ECO_DIR)/final.v tb/pbc_scan_tb.sv
eco-scan-sim: $(ECO_DIR)/final.stamp $(SLICE_DIR)/final.stamp
	@mkdir -p $(ECO_DIR)/scan
	python3 scripts/scan_chains.py list $(ECO_DIR)/final.v $(SCAN_SLICE_NETLIST) $(ECO_DIR)/scan/chains.txt
	$(scan_simulation)

# SPARES, CHAINS AND FLOORPLAN OF THE ECO
# The spare check with the spares that the ECO used, and the floorplan and scan check of its layout
eco-spare-check: $(ECO_DIR)/final.stamp
	python3 scripts/spare_cells.py check --used $(ECO_DIR)/reports/eco_spares.txt pbc $(ECO_DIR)/final.def $(ECO_DIR)/final.v \
	    $(SPARE_MIN_pbc) $(SPARE_LIMIT) tb/pending > $(ECO_DIR)/reports/spare_check.rpt 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|PENDING|SPARES)' $(ECO_DIR)/reports/spare_check.rpt; exit $$status
eco-floorplan-check: $(ECO_DIR)/final.stamp
	$(call floorplan_check,pbc,pbc_metal_eco,$(ECO_DIR)/final.def,$(SRAM_LEFS) $(SLICE_DIR)/views/pbc_slice.lef,$(ECO_DIR)/reports/floorplan_check.rpt)

# FLAT TIMING OF THE ECO
# As for the base, on the ECO's final netlist with its own sign-off extraction
ECO_FLAT_DIR := $(ECO_DIR)/flat
ECO_FLAT_ENV := LEVEL=pbc LEVEL_DIR=$(ECO_FLAT_DIR) TOP_DIR=$(ECO_DIR) SLICE_DIR=$(SLICE_DIR) \
    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/pbc_metal_eco/parasitics/CORNER.spef FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/pbc_slice/parasitics/CORNER.spef \
    MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(SRAM_LIBS)"
eco-flat-timing: private THREADS := 4
eco-flat-timing: $(ECO_DIR)/final.stamp $(SLICE_DIR)/views.stamp eco-signoff-run slice-signoff-run
	@rm -rf $(ECO_FLAT_DIR)/reports && mkdir -p $(ECO_FLAT_DIR)/logs $(ECO_FLAT_DIR)/reports
	@for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        ( export $(ECO_FLAT_ENV) MODE=$$mode CORNER=$$corner && \
	            $(call layout,scripts/flat_timing.tcl,$(ECO_FLAT_DIR)/logs/$${mode}_$${corner}.log) ) & \
	    done; \
	    wait; \
	done; \
	tclsh scripts/flat_summary.tcl $(ECO_FLAT_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# HAND-OFF
# Release 1.3.1 hands off the ECO's top.
HANDOFF_TOP = $(ECO_DIR)
HANDOFF_TOP_MAKER = flow/pbc_metal_eco/final.tcl
handoff: $(ECO_DIR)/gds.stamp

ECO_TARGETS := eco-signoff equiv-eco eco-netlist-runs eco-netlist-runs-base eco-scan-sim eco-spare-check \
    eco-floorplan-check eco-flat-timing
CI_TARGETS += top-eco equiv-eco eco-netlist-runs eco-netlist-runs-base eco-spare-check
SIGNOFF_TARGETS += $(ECO_TARGETS)
