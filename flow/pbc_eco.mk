# TOP ECO
# The builder's fix for abandoned map builds, taken onto the routed layout of the frozen design
# (flow/pbc.mk) as an ECO. eco/builder_abandon.patch holds every RTL, model and testbench change of
# the fix. Make applies it to a copy of rtl/, tb/ and model/ in ECO_SRC, synthesizes the ECO's
# netlist from that copy, and runs the ECO's stages from the base's final database in ECO_DIR.
# The ECO's layout is what is handed off, and the project's own checks read it (TOP_OUT_DIR).
ECO_DIR := $(BUILD)/pbc_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/builder_abandon.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/sram/*.v model/*.sv))
ECO_RTL := $(TOP_RTL:%=$(ECO_SRC)/%)
TOP_OUT_DIR := $(ECO_DIR)
TOP_OUT_RTL := $(ECO_RTL)
TOP_OUT_SRC := $(ECO_SRC)

.PHONY: eco-sources eco-synth top-eco top-eco-route top-eco-final top-eco-gds top-eco-report top-eco-overflow \
    top-image-final eco-signoff bench-eco eco-netlist-runs eco-netlist-runs-base
eco-sources: $(ECO_SRC)/patch.stamp
eco-synth: $(ECO_DIR)/synth/pbc.stamp
top-eco: $(ECO_DIR)/eco.stamp
top-eco-route: $(ECO_DIR)/route_detail.stamp
top-eco-final: $(ECO_DIR)/final.stamp
top-eco-gds: $(ECO_DIR)/gds.stamp

# PATCHED SOURCES
$(ECO_SRC)/patch.stamp: FORCE
	$(call run_stage,rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && cp -r rtl tb model $(ECO_SRC)/ && \
	    $(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true,,$(ECO_SOURCES) $(ECO_PATCHES))

# ECO NETLIST
# The patched RTL, synthesized as the frozen design was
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

# ECO STAGES
# The routed base takes on the ECO's netlist. That netlist first gets what the base's layout added
# to its own: scan flops at their sizes in the base, and the base's chains with each new flop beside
# the flop of the base that it feeds, cut again into chains of equal length. The update then keeps
# every cell and wire of the base that still serves. Detailed route and repair on extracted wires
# follow in the ECO's own scripts, which keep the base's clock tree, and the base's final stage.
ECO_STAGES := eco route_detail route_repair final
ECO_SESSIONS := $(ECO_STAGES:%=$(ECO_DIR)/%.stamp)
$(ECO_SESSIONS): export LEVEL := pbc
$(ECO_SESSIONS): export LEVEL_DIR := $(ECO_DIR)
$(ECO_SESSIONS): export FLOW_SDC := constraints/pbc.sdc
$(ECO_SESSIONS): export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(ECO_SESSIONS): export MACRO_LIBS := $(TOP_MACRO_LIBS)
$(ECO_SESSIONS): export MACRO_LIBS_SLOW := $(TOP_MACRO_LIBS)
$(ECO_SESSIONS): export MACRO_LIBS_FAST := $(TOP_MACRO_LIBS_FAST)

ECO_CHAINS := 16 17 18 19 20 21 22 23
$(ECO_DIR)/eco.stamp: export BASE_DIR := $(TOP_DIR)
$(ECO_DIR)/eco.stamp: export ECO_BASE := $(TOP_DIR)/final.odb
$(ECO_DIR)/eco.stamp: export ECO_CHAINS := $(ECO_CHAINS)
$(ECO_DIR)/eco.stamp: export ECO_BASE_SCAN := $(ECO_DIR)/eco_base_scan.tcl
$(ECO_DIR)/eco.stamp: export NETLIST := $(ECO_SYNTH_DIR)/pbc.v
$(ECO_DIR)/eco.stamp: export ECO_NETLIST := $(ECO_DIR)/eco_netlist.v
$(ECO_DIR)/eco.stamp: export ECO_UPDATE := $(ECO_UPDATE)
$(ECO_DIR)/eco.stamp: $(TOP_DIR)/final.stamp $(ECO_SYNTH_DIR)/pbc.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc_eco/eco_chains.tcl,$(ECO_DIR)/logs/eco_chains.log) && \
	    $(call layout,flow/pbc_eco/eco_netlist.tcl,$(ECO_DIR)/logs/eco_netlist.log) && \
	    $(call layout,flow/pbc_eco/eco.tcl,$(ECO_DIR)/logs/eco.log),$(ECO_CHAINS),$(TOP_DIR)/final.odb $(NETLIST) \
	    $(TOP_COMMON) $(TOP_BACK_END_COMMON) flow/common/clock_report.tcl flow/common/overflow.tcl \
	    flow/pbc_eco/eco_chains.tcl flow/pbc_eco/eco_netlist.tcl flow/pbc_eco/eco.tcl $(ECO_UPDATE))

# eco_stage(STAGE,SCRIPT,INPUT STAGE,EXTRA INPUTS)
define eco_stage
$(ECO_DIR)/$(1).stamp: $(ECO_DIR)/$(3).stamp FORCE
	$$(call run_stage,$$(call layout,$(2),$(ECO_DIR)/logs/$(1).log),,$(ECO_DIR)/$(3).odb $(TOP_COMMON) $(2) $(4))
endef
$(eval $(call eco_stage,route_detail,flow/pbc_eco/route_detail.tcl,eco,flow/common/routed_edit.tcl))
$(eval $(call eco_stage,route_repair,flow/pbc_eco/route_repair.tcl,route_detail,$(TOP_BACK_END_COMMON) \
    flow/common/antenna_check.tcl flow/common/clock_report.tcl flow/common/view_delays.tcl))
$(eval $(call eco_stage,final,flow/pbc/final.tcl,route_repair,$(TOP_BACK_END_COMMON)))

# GDS of the ECO's final layout, merged as the base's is
eco_gds = klayout -zz -r flow/common/gds.py -rd technology=$(KLAYOUT_TECH) -rd def_file=$(ECO_DIR)/final.def \
    -rd gds_file=$(ECO_DIR)/final.gds -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" \
    -rd gds_libraries="$(CELL_GDS) $(SRAM_GDS) $(SLICE_DIR)/final.gds" \
    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/gds.log; exit 1; }
$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.stamp $(SLICE_DIR)/gds.stamp FORCE
	$(call run_stage,$(eco_gds),,$(ECO_DIR)/final.def $(SLICE_DIR)/final.gds $(SRAM_GDS) flow/common/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(TOP_MACRO_LEFS))

# ECO REPORT
# What the ECO changed between the final layouts of the base and of the ECO: cells added, removed,
# resized and moved, nets routed again, the stages' worst slack, and flat timing of both in func
# mode at ss and ff with the clock skew across the levels (scripts/flat_timing.tcl). The two
# corners of a layout run side by side, four threads each.
ECO_REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
ECO_FLAT_DIR := $(ECO_DIR)/eco_flat
top-eco-report: $(ECO_DIR)/eco_report.stamp
eco_flat = export LEVEL=pbc LEVEL_DIR=$(ECO_FLAT_DIR)/$(1) TOP_DIR=$(2) SLICE_DIR=$(SLICE_DIR) MACRO_LEFS="$(SRAM_LEFS)" \
    MACRO_LIBS="$(SRAM_LIBS)" MODE=func; sessions=""; for corner in $(ECO_REPORT_CORNERS); do \
    ( export CORNER=$$corner && $(call layout,scripts/flat_timing.tcl,$(ECO_FLAT_DIR)/$(1)/logs/func_$$corner.log) ) & \
    sessions="$$sessions $$!"; done; for session in $$sessions; do wait $$session || exit 1; done
$(ECO_DIR)/eco_report.stamp: private THREADS := 4
$(ECO_DIR)/eco_report.stamp: $(TOP_DIR)/final.stamp $(ECO_DIR)/final.stamp $(SLICE_DIR)/final.stamp $(SLICE_DIR)/views.stamp FORCE
	$(call run_stage,rm -rf $(ECO_FLAT_DIR) && ( $(call eco_flat,base,$(TOP_DIR)) ) && ( $(call eco_flat,eco,$(ECO_DIR)) ) && \
	    python3 scripts/eco_report.py $(TOP_DIR) $(ECO_DIR) $(ECO_FLAT_DIR)/base $(ECO_FLAT_DIR)/eco "$(ECO_REPORT_CORNERS)" \
	    $(ECO_DIR)/reports/eco_summary.rpt,$(ECO_REPORT_CORNERS),$(TOP_DIR)/final.def $(ECO_DIR)/final.def $(TOP_DIR)/final.v \
	    $(ECO_DIR)/final.v $(SLICE_DIR)/final.v $(ECO_DIR)/reports/final.rpt scripts/eco_report.py scripts/flat_timing.tcl \
	    flow/common/setup.tcl flow/common/clock_report.tcl flow/common/view_delays.tcl constraints/pbc_func.sdc)

# OVERFLOW FROM SCRATCH
# The ECO's own global route was incremental, on the guides that the base's routed edits left, so
# its overflow says little. This count routes the final databases of the base and of the ECO
# globally from scratch, with the base's layer adjustments, in sessions that save nothing.
top-eco-overflow: $(ECO_DIR)/overflow.stamp
eco_overflow = export LEVEL=pbc LEVEL_DIR=$(1) FLOW_SDC=constraints/pbc.sdc MACRO_LEFS="$(TOP_MACRO_LEFS)" \
    MACRO_LIBS="$(TOP_MACRO_LIBS)" COUNT_REPORT=$(ECO_DIR)/reports/scratch_route_$(2).rpt && \
    $(call layout,flow/pbc_eco/overflow_count.tcl,$(ECO_DIR)/logs/scratch_route_$(2).log)
$(ECO_DIR)/overflow.stamp: $(TOP_DIR)/final.stamp $(ECO_DIR)/final.stamp FORCE
	$(call run_stage,( $(call eco_overflow,$(TOP_DIR),base) ) && ( $(call eco_overflow,$(ECO_DIR),eco) ) && \
	    cat $(ECO_DIR)/reports/scratch_route_base.rpt $(ECO_DIR)/reports/scratch_route_eco.rpt,,$(TOP_DIR)/final.odb \
	    $(ECO_DIR)/final.odb $(TOP_COMMON) flow/common/overflow.tcl flow/pbc_eco/overflow_count.tcl)

# Picture of the routed top as handed off, drawn by the open viewer from the ECO's final DEF
top-image-final: doc/images/pbc.png
doc/images/pbc.png: $(ECO_DIR)/final.stamp flow/pbc/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(ECO_DIR)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=4 MACRO_LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc/image.tcl > $(ECO_DIR)/logs/image_final.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/image_final.log; exit 1; }

# SIGN-OFF
# The ECO's own configuration, with the limits of the top, a [frozen] table against the base's
# final layout and the ECO's own goals. It reads the patched copy's RTL, testbench and model.
eco-signoff: $(ECO_DIR)/gds.stamp $(ECO_SYNTH_DIR)/pbc.stamp $(TOP_DIR)/final.stamp
	signoff run signoff/pbc_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbc_eco
bench-eco: $(ECO_SRC)/patch.stamp
	signoff run signoff/pbc_eco.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/pbc_eco.bench
bench: bench-eco
bench-units2: $(ECO_SRC)/patch.stamp
SIGNOFF_TARGETS += eco-signoff top-eco-report top-eco-overflow

# NETLIST RUNS OF THE FIX
# Sign-off's netlist simulation takes only the design file's runs, so the runs on abandoned and
# stretched map builds (the [[extra_bench]] entries of top pbc_tb in signoff/pbc_eco.toml) run here
# on the ECO's final netlist and the slice's, from an unknown state. The same abandon run in RESULTS
# on the base's final netlist must fail, since the frozen design lacks the fix.
ECO_NETLIST_RUNS = $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/pbc_eco.toml", "rb")); \
    print(" ".join(run for bench in c.get("extra_bench", []) if bench["top"] == "pbc_tb" for run in bench["plusargs"]))')
ECO_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_TOP := pbc_tb
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_MODELS := $(ECO_CELL_MODELS)/primitives.v $(ECO_CELL_MODELS)/sky130_fd_sc_hd.v
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_SEED := 1
eco-netlist-runs eco-netlist-runs-base: export NETLIST_BENCH_PERIOD := 9.042
eco-netlist-runs: export NETLIST_BENCH_DIR := $(ECO_DIR)/netlist_runs
eco-netlist-runs: export NETLIST_BENCH_FILES := $(ECO_SRC)/tb/pbc_tb_pkg.sv $(ECO_SRC)/model/pbc_model_pkg.sv \
    $(SRAMS:%=$(ECO_SRC)/tb/sram/%.v) $(SLICE_DIR)/final.v $(ECO_DIR)/final.v $(ECO_SRC)/tb/pbc_tb.sv
eco-netlist-runs: export NETLIST_BENCH_RUNS := $(ECO_NETLIST_RUNS)
eco-netlist-runs: export NETLIST_BENCH_EXPECT := pass
eco-netlist-runs: $(ECO_DIR)/final.stamp $(SLICE_DIR)/final.stamp
	$(netlist_bench)
eco-netlist-runs-base: export NETLIST_BENCH_DIR := $(ECO_DIR)/netlist_runs_base
eco-netlist-runs-base: export NETLIST_BENCH_FILES := $(ECO_SRC)/tb/pbc_tb_pkg.sv $(ECO_SRC)/model/pbc_model_pkg.sv \
    $(SRAMS:%=$(ECO_SRC)/tb/sram/%.v) $(SLICE_DIR)/final.v $(TOP_DIR)/final.v $(ECO_SRC)/tb/pbc_tb.sv
eco-netlist-runs-base: export NETLIST_BENCH_RUNS := +test=abandon_results
eco-netlist-runs-base: export NETLIST_BENCH_EXPECT := fail
eco-netlist-runs-base: $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp $(ECO_SRC)/patch.stamp
	$(netlist_bench)
CI_TARGETS += eco-netlist-runs eco-netlist-runs-base
SIGNOFF_TARGETS += eco-netlist-runs eco-netlist-runs-base

CI_TARGETS += top-eco-final top-eco-report top-eco-overflow

# THE PROJECT'S CHECKS
# The flow check, the floorplan and scan check and the equivalence proof read the ECO: its layout
# follows the guides of its own stage, and the floorplan and scan check reads its final DEF.
TOP_LAST_STAGE := final
TOP_GUIDE_STAGE := eco
TOP_CHECKED_STAGE := final
flow-check-eco floorplan-check-eco: $(ECO_DIR)/final.stamp
TOP_LAST_NETLIST := $(ECO_DIR)/final.v
TOP_LAST_STAMP := $(ECO_DIR)/final.stamp

# HAND-OFF
# The top's views for chip integration, each made from the final layouts of the ECO and the slice: GDS,
# abstract LEF, netlists, pin order, scan chains and the clock's insertion delay, the SPEF of both
# levels for each corner, and for each mode and corner a timing model and the constraints as the
# timer resolved them. Each text view names its maker at its head, and the manifest lists every
# file with its checksum and the sources.
HANDOFF_DIR := $(BUILD)/handoff/pbc
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func mbist shift
HANDOFF_SOURCES = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
handoff_libs = $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_$(1).lib
HANDOFF_FILES := pbc.gds pbc.lef pbc.v pbc_slice.v pbc_pin_order.txt pbc_scan_chains.txt pbc_scan_order.txt pbc_clock.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),pbc_$(corner).spef pbc_slice_$(corner).spef \
        $(foreach mode,$(HANDOFF_MODES),pbc_$(mode)_$(corner).lib pbc_$(mode)_$(corner).sdc))

# handoff_label(FILE,COMMENT START,MAKER,COMMENT END)
handoff_label = sed -i '1i $(2) Moorhen-PBC hand-off view of the sources of $(HANDOFF_SOURCES), made by $(3)$(4)' $(HANDOFF_DIR)/$(1)

# Every view must be there, each timing model must carry the clock's insertion delay, and the
# abstract must give its supply pins and an obstruction on every layer up to met5.
define handoff_check
missing=0; \
for file in $(HANDOFF_FILES); do \
    [ -s $(HANDOFF_DIR)/$$file ] || { echo "hand-off: $$file missing"; missing=1; }; \
done; \
for file in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=pbc_%_$(corner).lib)); do \
    [ -s $(HANDOFF_DIR)/$$file ] && awk -v file=$$file '/^ *pin\(/ { clock = /pin\("clk"\)/ } \
        clock && /timing_type : min_clock_tree_path/ { early = 1 } clock && /timing_type : max_clock_tree_path/ { late = 1 } \
        END { if (!early || !late) print "hand-off: " file " has no min and max clock tree path at clk"; exit !(early && late) }' \
        $(HANDOFF_DIR)/$$file || missing=1; \
done; \
[ -s $(HANDOFF_DIR)/pbc.lef ] && awk '/^ *PIN / { pin = $$2 } /^ *OBS/ { pin = ""; obstruction = 1 } \
    pin == "VDD" && /USE POWER/ { power = 1 } pin == "VSS" && /USE GROUND/ { ground = 1 } \
    obstruction && /LAYER met[1-5] ;/ { layers[$$2] = 1 } \
    END { if (!power) print "hand-off: pbc.lef has no VDD pin of USE POWER"; \
          if (!ground) print "hand-off: pbc.lef has no VSS pin of USE GROUND"; \
          if (length(layers) != 5) print "hand-off: pbc.lef obstructs " length(layers) " of met1 to met5"; \
          exit !(power && ground && length(layers) == 5) }' $(HANDOFF_DIR)/pbc.lef || missing=1; \
[ $$missing -eq 0 ] && echo "hand-off: $(HANDOFF_DIR) complete"
endef

# Each session has one thread, and at most THREADS sessions run at once.
HANDOFF_JOBS := $(THREADS)
handoff: private override THREADS := 1

.PHONY: handoff handoff-check
handoff: $(ECO_DIR)/gds.stamp $(SLICE_DIR)/views.stamp
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	@failed=0; running=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        ( export LEVEL=pbc LEVEL_DIR=$(ECO_DIR) HANDOFF_DIR=$(HANDOFF_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	            MACRO_LIBS="$(call handoff_libs,$$corner)" CORNER=$$corner MODE=$$mode && \
	            $(call layout,flow/pbc/handoff.tcl,$(HANDOFF_DIR)/logs/$${corner}_$${mode}.log) ) & \
	        running=$$((running + 1)); \
	        if [ $$running -ge $(HANDOFF_JOBS) ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
	    done; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done; \
	[ $$failed -eq 0 ] || { echo "hand-off: a session failed, see $(HANDOFF_DIR)/logs"; exit 1; }
	cat $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/work/pbc_clock_%.rpt) > $(HANDOFF_DIR)/pbc_clock.rpt
	cp $(ECO_DIR)/final.gds $(HANDOFF_DIR)/pbc.gds
	cp $(ECO_DIR)/final.v $(HANDOFF_DIR)/pbc.v
	cp $(SLICE_DIR)/final.v $(HANDOFF_DIR)/pbc_slice.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SLICE_VIEWS)/pbc_slice_$(corner).spef $(HANDOFF_DIR)/pbc_slice_$(corner).spef &&) true
	python3 scripts/pin_order.py $(ECO_DIR)/final.def $(HANDOFF_DIR)/pbc_pin_order.txt > $(HANDOFF_DIR)/logs/pin_order.log \
	    || { cat $(HANDOFF_DIR)/logs/pin_order.log; exit 1; }
	python3 scripts/scan_chains.py list $(HANDOFF_DIR)/pbc.v $(HANDOFF_DIR)/pbc_slice.v \
	    $(HANDOFF_DIR)/pbc_scan_chains.txt > $(HANDOFF_DIR)/logs/scan_chains.log || { cat $(HANDOFF_DIR)/logs/scan_chains.log; exit 1; }
	python3 scripts/scan_chains.py describe $(HANDOFF_DIR)/pbc.v $(HANDOFF_DIR)/pbc_slice.v \
	    $(HANDOFF_DIR)/pbc_scan_order.txt > $(HANDOFF_DIR)/logs/scan_order.log || { cat $(HANDOFF_DIR)/logs/scan_order.log; exit 1; }

# LABELS
	$(call handoff_label,pbc.lef,#,flow/pbc/handoff.tcl from $(ECO_DIR)/final.odb)
	$(call handoff_label,pbc.v,//,flow/pbc/final.tcl)
	$(call handoff_label,pbc_slice.v,//,flow/pbc_slice/final.tcl)
	$(call handoff_label,pbc_clock.rpt,#,flow/pbc/handoff.tcl from $(ECO_DIR)/final.odb)
	$(call handoff_label,pbc_scan_chains.txt,#,scripts/scan_chains.py from pbc.v and pbc_slice.v)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_label,pbc_$(corner).spef,//,flow/pbc/handoff.tcl from $(ECO_DIR)/final.odb) && \
	    $(call handoff_label,pbc_slice_$(corner).spef,//,flow/common/views.tcl from $(SLICE_DIR)/final.odb) && \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_label,pbc_$(mode)_$(corner).lib,/*,flow/pbc/handoff.tcl from $(ECO_DIR)/final.odb and constraints/pbc_$(mode).sdc without set_driving_cell, */) && \
	        $(call handoff_label,pbc_$(mode)_$(corner).sdc,#,flow/pbc/handoff.tcl from constraints/pbc_$(mode).sdc) &&)) true

# MANIFEST
	cd $(HANDOFF_DIR) && { echo "# Moorhen-PBC hand-off views from the sources of $(HANDOFF_SOURCES), made by make handoff"; \
	    echo "# pbc.gds: flow/common/gds.py from $(ECO_DIR)/final.def, with the slices' and SRAMs' layouts merged in"; \
	    sha256sum $(HANDOFF_FILES); } > pbc_manifest.txt
	@$(handoff_check)

handoff-check:
	@$(handoff_check)
SIGNOFF_TARGETS += handoff
