# TOP LAYOUT
# The top places the four slices by their abstract (LEF and slow Liberty) and the twelve SRAMs by
# their run-time views.
TOP_DIR := $(BUILD)/pbc
SLICE_VIEWS := $(SLICE_DIR)/views
TOP_MACRO_LEFS := $(SRAM_LEFS) $(SLICE_VIEWS)/pbc_slice.lef
TOP_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ss_100C_1v60.lib
TOP_MACRO_LIBS_FAST := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ff_n40C_1v95.lib
TOP_COMMON := flow/common/setup.tcl flow/common/extraction.tcl flow/common/scan.tcl flow/pbc/blocks.tcl flow/pbc/utilization.tcl $(TOP_SDC) \
    $(SIGNOFF_SDC) $(KIT_FILES) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
TOP_BACK_END := cts cts_repair route_global route_detail route_repair final
TOP_STAGES := floorplan pins pdn place groute $(TOP_BACK_END)

$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export LEVEL := pbc
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export LEVEL_DIR := $(TOP_DIR)
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export FLOW_SDC := constraints/pbc.sdc
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp): export MACRO_LIBS_SLOW := $(TOP_MACRO_LIBS)
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp): export MACRO_LIBS_FAST := $(TOP_MACRO_LIBS_FAST)

.PHONY: top-floorplan top-pins top-pdn top-place top-groute top-image top-early top-cts top-repair top-route \
    top-final top-gds
top-floorplan: $(TOP_DIR)/floorplan.stamp
top-pins: $(TOP_DIR)/pins.stamp
top-pdn: $(TOP_DIR)/pdn.stamp
top-place: $(TOP_DIR)/place.stamp
top-groute: $(TOP_DIR)/groute.stamp
top-image: $(TOP_DIR)/place.png

# A trial outline sets TOP_GAPS, TOP_CHANNEL_A, TOP_CHANNEL_B and TOP_STRIP in um (flow/pbc/floorplan.tcl).
export TOP_GAPS TOP_CHANNEL_A TOP_CHANNEL_B TOP_STRIP
# TOP_CONTROL_WIDTH widens the control's guide in the channels about a narrow spine (flow/pbc/regions.tcl).
export TOP_CONTROL_WIDTH
$(TOP_DIR)/floorplan.stamp: export NETLIST := $(SYNTH_DIR)/pbc.v
$(TOP_DIR)/floorplan.stamp: $(SYNTH_DIR)/pbc.stamp $(SLICE_DIR)/views.stamp $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call run_stage,$(call layout,flow/pbc/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log),$(TOP_GAPS) $(TOP_CHANNEL_A) $(TOP_CHANNEL_B) $(TOP_STRIP),$(NETLIST) $(TOP_COMMON) flow/pbc/floorplan.tcl)

$(TOP_DIR)/pins.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pins.tcl,$(TOP_DIR)/logs/pins.log),,$(TOP_DIR)/floorplan.odb $(TOP_COMMON) flow/common/pins.tcl flow/pbc/pins.tcl)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/pins.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pdn.tcl,$(TOP_DIR)/logs/pdn.log),,$(TOP_DIR)/pins.odb $(TOP_COMMON) flow/pbc/pdn.tcl)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/place.tcl,$(TOP_DIR)/logs/place.log),$(TOP_CONTROL_WIDTH),$(TOP_DIR)/pdn.odb $(TOP_COMMON) flow/common/spares.tcl flow/pbc/regions.tcl flow/pbc/place.tcl)

$(TOP_DIR)/groute.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/groute.tcl,$(TOP_DIR)/logs/groute.log),,$(TOP_DIR)/place.odb $(TOP_COMMON) flow/pbc/groute.tcl)

# BACK END
# Clock tree, repair with it, global route with antenna repair, detailed route, repair on extracted
# wires and fill, as the partition has them, each stage opening the database of the one before.
top-cts: $(TOP_DIR)/cts.stamp
top-repair: $(TOP_DIR)/cts_repair.stamp
top-route: $(TOP_DIR)/route_detail.stamp
top-final: $(TOP_DIR)/final.stamp
top-gds: $(TOP_DIR)/gds.stamp

TOP_BACK_END_COMMON := flow/common/corners.tcl flow/common/routed_edit.tcl $(LIB_FAST) $(TOP_MACRO_LIBS_FAST) \
    $(RC_RULES_SLOW) $(RC_RULES_FAST)
# top_stage(STAGE,INPUT STAGE,EXTRA INPUTS,EXTRA COMMAND)
define top_stage
$(TOP_DIR)/$(1).stamp: $(TOP_DIR)/$(2).stamp FORCE
	$$(call run_stage,$$(call layout,flow/pbc/$(1).tcl,$(TOP_DIR)/logs/$(1).log)$(4),,$(TOP_DIR)/$(2).odb $(TOP_COMMON) flow/pbc/$(1).tcl $(3))
endef
$(eval $(call top_stage,cts,place,flow/common/clock_report.tcl flow/common/clock_tree.tcl flow/common/view_delays.tcl))
$(eval $(call top_stage,cts_repair,cts,$(TOP_BACK_END_COMMON)))
$(eval $(call top_stage,route_global,cts_repair,$(TOP_BACK_END_COMMON) flow/common/overflow.tcl))
$(eval $(call top_stage,route_detail,route_global,flow/common/routed_edit.tcl))
$(eval $(call top_stage,route_repair,route_detail,$(TOP_BACK_END_COMMON) flow/common/antenna_check.tcl flow/common/view_delays.tcl flow/common/clock_tree.tcl))
$(eval $(call top_stage,final,route_repair,$(TOP_BACK_END_COMMON)))

# GDS of the final layout: the cells', SRAMs' and slices' drawn layouts merged in by the open layout
# viewer. The slices' GDS already carries its pin shapes on the drawing datatype.
SRAM_GDS := $(SRAMS:%=$(SRAM_KIT)/gds/%.gds)
top_gds = klayout -zz -r flow/common/gds.py -rd technology=$(KLAYOUT_TECH) -rd def_file=$(TOP_DIR)/final.def \
    -rd gds_file=$(TOP_DIR)/final.gds -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" \
    -rd gds_libraries="$(CELL_GDS) $(SRAM_GDS) $(SLICE_DIR)/final.gds" \
    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/gds.log; exit 1; }
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.stamp $(SLICE_DIR)/gds.stamp FORCE
	$(call run_stage,$(top_gds),,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SRAM_GDS) flow/common/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(TOP_MACRO_LEFS))

# Supply feed points for the IR-drop check, printed as the [power] sources of the sign-off configuration
.PHONY: top-feeds
top-feeds: $(TOP_DIR)/final.stamp
	@FEEDS_DEF=$(TOP_DIR)/final.def MACRO_LEFS="$(TOP_MACRO_LEFS)" $(PNR) -exit -no_init -no_splash flow/pbc/supply_feeds.tcl 2>&1 | grep -E '^(sources|    |\]|\[ERROR|Error)'

# Picture of the placed top, drawn by the open viewer from the placed DEF
$(TOP_DIR)/place.png: $(TOP_DIR)/place.stamp flow/pbc/image.tcl
	IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/image.log; exit 1; }

# SIGN-OFF
# The whole sign-off run of the top, on its final layout and GDS. It reads the slices by their
# views and needs their own run to have passed, so the slice's run goes first.
.PHONY: top-signoff top-signoff-run
top-signoff-run: $(TOP_DIR)/gds.stamp $(SYNTH_DIR)/pbc.stamp slice-signoff-run
	$(call signoff_run,pbc)
top-signoff: top-signoff-run
	$(call signoff_verdict,pbc)
SIGNOFF_TARGETS += top-signoff

# EARLY SIGN-OFF
top-early: $(TOP_DIR)/place.stamp
	signoff run signoff/pbc.toml --early $(TOP_DIR)/place.def

early: top-early
CI_TARGETS += top-groute top-final top-early

# Picture of the routed top, drawn by the open viewer from the final DEF
top-image-final: doc/images/pbc.png
doc/images/pbc.png: $(TOP_DIR)/final.stamp flow/pbc/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=4 MACRO_LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc/image.tcl > $(TOP_DIR)/logs/image_final.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/image_final.log; exit 1; }

# NETLIST RUNS OF THE FIX
# Sign-off's netlist simulation takes only the design file's runs, so the runs on abandoned and
# stretched map builds (the [[extra_bench]] entries of top pbc_tb in signoff/pbc.toml) run here on
# the top's final netlist and the slice's, from an unknown state.
TOP_NETLIST_RUNS = $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/pbc.toml", "rb")); \
    print(" ".join(run for bench in c.get("extra_bench", []) if bench["top"] == "pbc_tb" for run in bench["plusargs"]))')
NETLIST_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
.PHONY: top-netlist-runs
top-netlist-runs: export NETLIST_BENCH_TOP := pbc_tb
top-netlist-runs: export NETLIST_BENCH_MODELS := $(NETLIST_CELL_MODELS)/primitives.v $(NETLIST_CELL_MODELS)/sky130_fd_sc_hd.v
top-netlist-runs: export NETLIST_BENCH_SEED := 1
top-netlist-runs: export NETLIST_BENCH_PERIOD := 9.042
top-netlist-runs: export NETLIST_BENCH_DIR := $(TOP_DIR)/netlist_runs
top-netlist-runs: export NETLIST_BENCH_FILES := tb/pbc_tb_pkg.sv model/pbc_model_pkg.sv $(SRAMS:%=tb/sram/%.v) \
    $(SLICE_DIR)/final.v $(TOP_DIR)/final.v tb/pbc_tb.sv
top-netlist-runs: export NETLIST_BENCH_RUNS := $(TOP_NETLIST_RUNS)
top-netlist-runs: export NETLIST_BENCH_EXPECT := pass
top-netlist-runs: $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp
	$(netlist_bench)
CI_TARGETS += top-netlist-runs
SIGNOFF_TARGETS += top-netlist-runs

# THE PROJECT'S CHECKS
# The flow check reads the final layout and the guides of its global route, the equivalence proof
# its final netlist.
TOP_LAST_STAGE := final
TOP_GUIDE_STAGE := route_global
TOP_LAST_NETLIST := $(TOP_DIR)/final.v
TOP_LAST_STAMP := $(TOP_DIR)/final.stamp
spare-check-top: $(TOP_DIR)/final.stamp
	$(call spare_check,pbc,$(TOP_DIR),$(TOP_DIR)/final.def,$(TOP_DIR)/reports/spare_check.rpt)

# HAND-OFF
# The top's views for chip integration, each made from the final layouts of the top and the slice: GDS,
# abstract LEF, netlists, pin order, scan chains and the clock's insertion delay, the SPEF of both
# levels for each corner, and for each mode and corner a timing model and the constraints as the
# timer resolved them. Each text view names its maker at its head, and the manifest lists every
# file with its checksum and the sources.
HANDOFF_DIR := $(BUILD)/handoff/pbc
# The top's layout that is handed off and the script that wrote it; an ECO's make file names its own.
HANDOFF_TOP = $(TOP_DIR)
HANDOFF_TOP_MAKER = flow/pbc/final.tcl
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func mbist shift
HANDOFF_SOURCES = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
handoff_libs = $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_$(1).lib
HANDOFF_FILES := pbc.gds pbc.lef pbc.v pbc_slice.v pbc_pin_order.txt pbc_scan_chains.txt pbc_scan_order.txt pbc_clock.rpt \
    pbc_spare_cells.txt pbc_slice_spare_cells.txt \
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
handoff: $(HANDOFF_TOP)/gds.stamp $(SLICE_DIR)/views.stamp
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	@failed=0; running=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        ( export LEVEL=pbc LEVEL_DIR=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	            MACRO_LIBS="$(call handoff_libs,$$corner)" CORNER=$$corner MODE=$$mode && \
	            $(call layout,flow/pbc/handoff.tcl,$(HANDOFF_DIR)/logs/$${corner}_$${mode}.log) ) & \
	        running=$$((running + 1)); \
	        if [ $$running -ge $(HANDOFF_JOBS) ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
	    done; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done; \
	[ $$failed -eq 0 ] || { echo "hand-off: a session failed, see $(HANDOFF_DIR)/logs"; exit 1; }
	cat $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/work/pbc_clock_%.rpt) > $(HANDOFF_DIR)/pbc_clock.rpt
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_DIR)/pbc.gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF_DIR)/pbc.v
	cp $(SLICE_DIR)/final.v $(HANDOFF_DIR)/pbc_slice.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SLICE_VIEWS)/pbc_slice_$(corner).spef $(HANDOFF_DIR)/pbc_slice_$(corner).spef &&) true
	python3 scripts/pin_order.py $(HANDOFF_TOP)/final.def $(HANDOFF_DIR)/pbc_pin_order.txt > $(HANDOFF_DIR)/logs/pin_order.log \
	    || { cat $(HANDOFF_DIR)/logs/pin_order.log; exit 1; }
	python3 scripts/scan_chains.py list $(HANDOFF_DIR)/pbc.v $(HANDOFF_DIR)/pbc_slice.v \
	    $(HANDOFF_DIR)/pbc_scan_chains.txt > $(HANDOFF_DIR)/logs/scan_chains.log || { cat $(HANDOFF_DIR)/logs/scan_chains.log; exit 1; }
	python3 scripts/scan_chains.py describe $(HANDOFF_DIR)/pbc.v $(HANDOFF_DIR)/pbc_slice.v \
	    $(HANDOFF_DIR)/pbc_scan_order.txt > $(HANDOFF_DIR)/logs/scan_order.log || { cat $(HANDOFF_DIR)/logs/scan_order.log; exit 1; }
	python3 scripts/spare_cells.py map $(HANDOFF_TOP)/final.def $(HANDOFF_DIR)/pbc_spare_cells.txt
	python3 scripts/spare_cells.py map $(SLICE_DIR)/final.def $(HANDOFF_DIR)/pbc_slice_spare_cells.txt

# LABELS
	$(call handoff_label,pbc.lef,#,flow/pbc/handoff.tcl from $(HANDOFF_TOP)/final.odb)
	$(call handoff_label,pbc.v,//,$(HANDOFF_TOP_MAKER))
	$(call handoff_label,pbc_slice.v,//,flow/pbc_slice/final.tcl)
	$(call handoff_label,pbc_clock.rpt,#,flow/pbc/handoff.tcl from $(HANDOFF_TOP)/final.odb)
	$(call handoff_label,pbc_scan_chains.txt,#,scripts/scan_chains.py from pbc.v and pbc_slice.v)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_label,pbc_$(corner).spef,//,flow/pbc/handoff.tcl from $(HANDOFF_TOP)/final.odb) && \
	    $(call handoff_label,pbc_slice_$(corner).spef,//,flow/common/views.tcl from $(SLICE_DIR)/final.odb) && \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_label,pbc_$(mode)_$(corner).lib,/*,flow/pbc/handoff.tcl from $(HANDOFF_TOP)/final.odb and constraints/pbc_$(mode).sdc without set_driving_cell, */) && \
	        $(call handoff_label,pbc_$(mode)_$(corner).sdc,#,flow/pbc/handoff.tcl from constraints/pbc_$(mode).sdc) &&)) true

# MANIFEST
	cd $(HANDOFF_DIR) && { echo "# Moorhen-PBC hand-off views from the sources of $(HANDOFF_SOURCES), made by make handoff"; \
	    echo "# pbc.gds: flow/common/gds.py from $(HANDOFF_TOP)/final.def, with the slices' and SRAMs' layouts merged in"; \
	    sha256sum $(HANDOFF_FILES); } > pbc_manifest.txt
	@$(handoff_check)

handoff-check:
	@$(handoff_check)
SIGNOFF_TARGETS += handoff

# CLOCK TREE REPORTS
# The routed trees of the slice and the top at the slow and fast corners, a session each: stages,
# clock gates, delay stages, block clock pins, and the clock's tracks at the wire budget's cuts.
# The slice reads its views' SPEF, and the top is extracted in the session. The power of each
# level's tree is split from sign-off's own power run, so it follows make signoff.
CLOCK_TREE_DIR := $(BUILD)/clock_tree
CLOCK_TREE_CORNERS := ss_100C_1v60 ff_n40C_1v95
.PHONY: clock-tree-report clock-power
clock-tree-report: $(TOP_DIR)/final.stamp $(SLICE_DIR)/views.stamp
	@for corner in $(CLOCK_TREE_CORNERS); do \
	    ( export LEVEL=pbc_slice LEVEL_DIR=$(CLOCK_TREE_DIR) FLOW_SDC=constraints/pbc_slice.sdc MACRO_LIBS= CORNER=$$corner \
	        CLOCK_TREE_DB=$(SLICE_DIR)/final.odb CLOCK_TREE_SPEF=$(SLICE_VIEWS)/pbc_slice_$$corner.spef && \
	        $(call layout,scripts/clock_tree_report.tcl,$(CLOCK_TREE_DIR)/logs/pbc_slice_$$corner.log) ) || exit 1; \
	    ( export LEVEL=pbc LEVEL_DIR=$(CLOCK_TREE_DIR) FLOW_SDC=constraints/pbc.sdc CORNER=$$corner MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	        MACRO_LIBS="$(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_$$corner.lib" CLOCK_TREE_DB=$(TOP_DIR)/final.odb && \
	        $(call layout,scripts/clock_tree_report.tcl,$(CLOCK_TREE_DIR)/logs/pbc_$$corner.log) ) || exit 1; \
	done
# The trees of the top and the four slices take at most CLOCK_POWER_LIMIT mW together (specification,
# Clock distribution), counted as their cells' internal power and their nets' switching. A miss
# fails unless tb/pending lists the key clock_power, and a total above the release bound
# CLOCK_POWER_BOUND fails whatever it lists. The split reads both levels' sign-off power runs, so
# those runs come first. TOP_SIGNOFF_NAME names the top's sign-off folder.
CLOCK_POWER_LIMIT := 33
CLOCK_POWER_BOUND := 40.8
TOP_SIGNOFF_NAME ?= pbc
.PHONY: clock-power-runs
clock-power-runs: slice-signoff-run top-signoff-run
	@mkdir -p $(CLOCK_TREE_DIR)
	@for level in pbc_slice $(TOP_SIGNOFF_NAME); do \
	    [ -f $(SIGNOFF_OUT)/$$level/power/power.tcl ] || { echo "clock power: no sign-off power run of $$level"; exit 1; }; \
	    SIGNOFF_POWER_DIR=$(SIGNOFF_OUT)/$$level/power CLOCK_POWER_REPORT=$(abspath $(CLOCK_TREE_DIR))/clock_power_$$level.rpt \
	        openroad -exit -no_init -no_splash -threads $(THREADS) scripts/clock_power.tcl > $(CLOCK_TREE_DIR)/clock_power_$$level.log 2>&1 \
	        || { tail -n 20 $(CLOCK_TREE_DIR)/clock_power_$$level.log; exit 1; }; \
	done
clock-power: clock-power-runs
	@python3 scripts/clock_power_total.py $(CLOCK_TREE_DIR)/clock_power_$(TOP_SIGNOFF_NAME).rpt \
	    $(CLOCK_TREE_DIR)/clock_power_pbc_slice.rpt $(CLOCK_POWER_LIMIT) tb/pending $(CLOCK_POWER_BOUND)
SIGNOFF_TARGETS += clock-tree-report clock-power

# COMPARISON WITH AN EARLIER RELEASE
# The hand-off abstract's pins, the outline, the places of the SRAMs and slices, the power grid's
# straps and vias, the pins' places and the partition's abstract pins against a build of an earlier
# release (make handoff there), named by REFERENCE_BUILD.
.PHONY: compare-release
compare-release: $(TOP_DIR)/final.stamp handoff
	@[ -n "$(REFERENCE_BUILD)" ] || { echo "compare-release: set REFERENCE_BUILD to a build of the earlier release"; exit 1; }
	python3 scripts/compare_layouts.py $(REFERENCE_BUILD)/handoff/pbc/pbc.lef $(HANDOFF_DIR)/pbc.lef \
	    $(REFERENCE_BUILD)/pbc/final.def $(TOP_DIR)/final.def \
	    $(REFERENCE_BUILD)/pbc_slice/views/pbc_slice.lef $(SLICE_VIEWS)/pbc_slice.lef
