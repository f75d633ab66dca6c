SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all ci synth synth-slice synth-top kit slice-floorplan slice-place slice-groute slice-cts slice-repair \
    slice-route slice-final slice-gds slice-views slice-clocks slice-eco slice-feeds slice-image slice-early slice-signoff \
    signoff top-synth-early early FORCE

THREADS ?= 4
export THREADS
BUILD := build
SYNTH_DIR := $(BUILD)/synth
SLICE_DIR := $(BUILD)/pbc_slice

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_TYPICAL := $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_FAST := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW)
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
KLAYOUT_TECH := $(PLATFORM)/sky130hd.lyt
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export RC_RULES_SLOW := $(RC_RULES).max.calibre
export RC_RULES_TYPICAL := $(RC_RULES).nom.calibre
export RC_RULES_FAST := $(RC_RULES).min.calibre
SIGNOFF_SDC := /opt/signoff/sdc.tcl
SLICE_SDC := constraints/pbc_slice.sdc constraints/pbc_slice_clock.sdc constraints/pbc_slice_ports.sdc
TOP_SDC := constraints/pbc.sdc constraints/pbc_clock.sdc constraints/pbc_ports.sdc

include tools/tools.mk

# STAGES
# Each stage target is a stamp holding one hash of the stage's settings and of the content of its
# inputs. The stage runs again only when that hash changes, whatever the files' dates say.
# run_stage(COMMAND,SETTINGS,INPUTS)
define run_stage
@hash=$$(flow/common/stamp.sh "$(TOOL_VERSIONS) $(2)" $(3)) && \
if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
    echo "$@: inputs unchanged"; \
else \
    rm -f $@ && mkdir -p $(@D) && echo "$@: running" && { $(1); } && echo "$$hash" > $@; \
fi
endef

# RTL
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call rtl_files,pbc_slice)
TOP_RTL := $(call rtl_files,pbc)

all: slice-place

# MACRO VIEWS
# Run-time copies of the SRAM views: Liberty without the address pins' 0.04 ns slew limit, which no
# cell meets, and LEF with a gate area on every input, so that antenna repair protects those pins.
KIT := $(BUILD)/kit
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(SRAMS:%=$(KIT)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(KIT)/%.lef)

kit: $(SRAM_LIBS) $(SRAM_LEFS)

$(KIT)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib flow/common/macro_views.tcl
	@mkdir -p $(@D)
	tclsh flow/common/macro_views.tcl liberty $< $@

$(KIT)/%.lef: $(SRAM_KIT)/lef/%.lef flow/common/macro_views.tcl
	@mkdir -p $(@D)
	tclsh flow/common/macro_views.tcl lef $< $@

# SYNTHESIS
SYNTH_SETTINGS = $(SYNTH_TOP) $(SYNTH_BLACKBOXES) $(SYNTH_KEEP_MODULES) $(DONT_USE_CELLS)

synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/pbc_slice.stamp
synth-top: $(SYNTH_DIR)/pbc.stamp

$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_TOP := pbc_slice
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_FILES := $(SLICE_RTL)
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_SDC := constraints/pbc_slice.sdc
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_BLACKBOXES :=
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_KEEP_MODULES :=
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_MACRO_LIBS :=
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_NETLIST := $(SYNTH_DIR)/pbc_slice.v
$(SYNTH_DIR)/pbc_slice.stamp: export SYNTH_COUNTS := $(SYNTH_DIR)/pbc_slice.counts
$(SYNTH_DIR)/pbc_slice.stamp: FORCE
	$(call run_stage,$(call synthesize,$(SYNTH_DIR)/pbc_slice.log),$(SYNTH_SETTINGS),$(SLICE_RTL) designs/pbc_slice.json $(SYNTH_SCRIPTS) $(SLICE_SDC) $(SIGNOFF_SDC) $(KIT_FILES))

$(SYNTH_DIR)/pbc.stamp: export SYNTH_TOP := pbc
$(SYNTH_DIR)/pbc.stamp: export SYNTH_FILES := $(TOP_RTL)
$(SYNTH_DIR)/pbc.stamp: export SYNTH_SDC := constraints/pbc.sdc
$(SYNTH_DIR)/pbc.stamp: export SYNTH_BLACKBOXES := pbc_slice
# The column modules stay whole, so that each column is built apart and can be placed above
# its slice: flattened, they shared decoders whose outputs crossed the die to every column.
$(SYNTH_DIR)/pbc.stamp: export SYNTH_KEEP_MODULES := pbc_memory_column pbc_map_column pbc_packer_group
$(SYNTH_DIR)/pbc.stamp: export SYNTH_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_DIR)/views/pbc_slice_ss_100C_1v60.lib
$(SYNTH_DIR)/pbc.stamp: export SYNTH_NETLIST := $(SYNTH_DIR)/pbc.v
$(SYNTH_DIR)/pbc.stamp: export SYNTH_COUNTS := $(SYNTH_DIR)/pbc.counts
$(SYNTH_DIR)/pbc.stamp: $(SRAM_LIBS) $(SLICE_DIR)/views.stamp FORCE
	$(call run_stage,$(call synthesize,$(SYNTH_DIR)/pbc.log),$(SYNTH_SETTINGS),$(TOP_RTL) designs/pbc.json $(SYNTH_SCRIPTS) $(TOP_SDC) $(SIGNOFF_SDC) $(KIT_FILES) $(SYNTH_MACRO_LIBS))

# PARTITION LAYOUT
SLICE_COMMON := flow/common/setup.tcl flow/common/extraction.tcl $(SLICE_SDC) $(SIGNOFF_SDC) $(KIT_FILES)
SLICE_STAGES := floorplan place groute cts cts_repair route_global route_detail route_repair final
SLICE_SESSIONS := $(SLICE_STAGES:%=$(SLICE_DIR)/%.stamp) $(SLICE_DIR)/views.stamp $(SLICE_DIR)/clocks.stamp $(SLICE_DIR)/eco.stamp
$(SLICE_SESSIONS): export LEVEL := pbc_slice
$(SLICE_SESSIONS): export LEVEL_DIR := $(SLICE_DIR)
$(SLICE_SESSIONS): export FLOW_SDC := constraints/pbc_slice.sdc
$(SLICE_SESSIONS): export MACRO_LEFS :=
$(SLICE_SESSIONS): export MACRO_LIBS :=
$(SLICE_SESSIONS): export MACRO_LIBS_SLOW :=
$(SLICE_SESSIONS): export MACRO_LIBS_FAST :=

slice-floorplan: $(SLICE_DIR)/floorplan.stamp
slice-place: $(SLICE_DIR)/place.stamp
slice-groute: $(SLICE_DIR)/groute.stamp
slice-cts: $(SLICE_DIR)/cts.stamp
slice-repair: $(SLICE_DIR)/cts_repair.stamp
slice-route: $(SLICE_DIR)/route_detail.stamp
slice-final: $(SLICE_DIR)/final.stamp
slice-gds: $(SLICE_DIR)/gds.stamp
slice-views: $(SLICE_DIR)/views.stamp
slice-clocks: $(SLICE_DIR)/clocks.stamp
slice-eco: $(SLICE_DIR)/eco.stamp

$(SLICE_DIR)/floorplan.stamp: export NETLIST := $(SYNTH_DIR)/pbc_slice.v
$(SLICE_DIR)/floorplan.stamp: $(SYNTH_DIR)/pbc_slice.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc_slice/floorplan.tcl,$(SLICE_DIR)/logs/floorplan.log),,$(NETLIST) $(SLICE_COMMON) flow/common/pins.tcl flow/common/scan.tcl flow/pbc_slice/floorplan.tcl flow/pbc_slice/pins.tcl flow/pbc_slice/pdn.tcl)

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/floorplan.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc_slice/place.tcl,$(SLICE_DIR)/logs/place.log),,$(SLICE_DIR)/floorplan.odb $(SLICE_COMMON) flow/common/scan.tcl flow/common/spares.tcl flow/pbc_slice/place.tcl)

# Global route of the placement, before the tree: a first look at congestion
$(SLICE_DIR)/groute.stamp: $(SLICE_DIR)/place.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc_slice/groute.tcl,$(SLICE_DIR)/logs/groute.log),,$(SLICE_DIR)/place.odb $(SLICE_COMMON) flow/pbc_slice/groute.tcl)

BACK_END_COMMON := flow/common/corners.tcl flow/common/routed_edit.tcl $(LIB_FAST) $(RC_RULES_SLOW) $(RC_RULES_FAST)

# slice_stage(STAGE,INPUT STAGE,EXTRA INPUTS): a back-end stage that opens the database of the stage before
define slice_stage
$(SLICE_DIR)/$(1).stamp: $(SLICE_DIR)/$(2).stamp FORCE
	$$(call run_stage,$$(call layout,flow/pbc_slice/$(1).tcl,$(SLICE_DIR)/logs/$(1).log),,$(SLICE_DIR)/$(2).odb $(SLICE_COMMON) flow/pbc_slice/$(1).tcl $(3))
endef
$(eval $(call slice_stage,cts,place,flow/common/clock_report.tcl $(RC_RULES_SLOW)))
$(eval $(call slice_stage,cts_repair,cts,flow/common/corners.tcl $(LIB_FAST)))
$(eval $(call slice_stage,route_global,cts_repair,flow/common/corners.tcl flow/common/overflow.tcl $(LIB_FAST)))
$(eval $(call slice_stage,route_detail,route_global,flow/common/routed_edit.tcl))
$(eval $(call slice_stage,route_repair,route_detail,$(BACK_END_COMMON)))
$(eval $(call slice_stage,final,route_repair,$(BACK_END_COMMON)))

# GDS of the final layout, with the cells' drawn layouts merged in by the open layout viewer
slice_gds = klayout -zz -r flow/common/gds.py -rd technology=$(KLAYOUT_TECH) -rd def_file=$(SLICE_DIR)/final.def \
    -rd gds_file=$(SLICE_DIR)/final.gds -rd lefs="$(TECH_LEF) $(CELL_LEF)" -rd gds_libraries="$(CELL_GDS)" \
    > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(SLICE_DIR)/logs/gds.log; exit 1; }
$(SLICE_DIR)/gds.stamp: $(SLICE_DIR)/final.stamp FORCE
	$(call run_stage,$(slice_gds),,$(SLICE_DIR)/final.def flow/common/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS))

# Each corner's timing view comes from a session of its own, so that no corner lends another its
# delays. The views are taken from the final layout with extracted wires.
SLICE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
$(SLICE_DIR)/views.stamp: export VIEWS_STAGE := final
$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/final.stamp FORCE
	$(call run_stage,$(foreach corner,$(SLICE_CORNERS),export CORNER=$(corner) && $(call layout,flow/common/views.tcl,$(SLICE_DIR)/logs/views_$(corner).log) &&) tclsh flow/common/macro_views.tcl lef $(SLICE_DIR)/views/pbc_slice.abstract.lef $(SLICE_DIR)/views/pbc_slice.lef,$(SLICE_CORNERS),$(SLICE_DIR)/final.odb $(SLICE_COMMON) $(LIB_TYPICAL) $(LIB_FAST) $(RC_RULES_SLOW) $(RC_RULES_TYPICAL) $(RC_RULES_FAST) flow/common/views.tcl flow/common/macro_views.tcl)

# Clock tree of the final layout in every mode at every corner: latency, skew and the slew of each
# tree pin, which fails the target where one is over the constraints' limit.
SLICE_MODES := func mbist shift
$(SLICE_DIR)/clocks.stamp: export CHECK_STAGE := final
$(SLICE_DIR)/clocks.stamp: $(SLICE_DIR)/final.stamp FORCE
	$(call run_stage,$(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_CORNERS),export MODE=$(mode) CORNER=$(corner) && $(call layout,flow/common/clock_check.tcl,$(SLICE_DIR)/logs/clocks_$(mode)_$(corner).log) &&)) cat $(SLICE_DIR)/reports/clocks_*.rpt > $(SLICE_DIR)/reports/clocks.rpt,$(SLICE_MODES) $(SLICE_CORNERS),$(SLICE_DIR)/final.odb $(SLICE_COMMON) $(SLICE_MODES:%=constraints/pbc_slice_%.sdc) $(LIB_TYPICAL) $(LIB_FAST) $(RC_RULES_SLOW) $(RC_RULES_TYPICAL) $(RC_RULES_FAST) flow/common/clock_check.tcl flow/common/clock_report.tcl)

# ECO on the routed database: ECO_EDITS names a Tcl file of netlist edits, or is empty for a timing
# repair alone. It writes eco.odb, eco.def and eco.v beside the final layout.
ECO_EDITS ?=
$(SLICE_DIR)/eco.stamp: export ECO_EDITS := $(ECO_EDITS)
$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/final.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc_slice/eco.tcl,$(SLICE_DIR)/logs/eco.log),$(ECO_EDITS),$(SLICE_DIR)/final.odb $(SLICE_COMMON) $(BACK_END_COMMON) flow/pbc_slice/eco.tcl $(ECO_EDITS))

# Supply feed points for the IR-drop check, printed as the [power] sources of the sign-off configuration
slice-feeds: $(SLICE_DIR)/final.stamp
	@FEEDS_DEF=$(SLICE_DIR)/final.def $(PNR) -exit -no_init -no_splash flow/pbc_slice/supply_feeds.tcl 2>&1 | grep -E '^(sources|    |\])'

# Picture of the routed slice, drawn by the open viewer from the final DEF
slice-image: doc/images/pbc_slice.png
doc/images/pbc_slice.png: $(SLICE_DIR)/final.stamp flow/pbc_slice/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(SLICE_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc_slice/image.tcl > $(SLICE_DIR)/logs/image.log 2>&1 || { tail -n 30 $(SLICE_DIR)/logs/image.log; exit 1; }

# EARLY SIGN-OFF
slice-early: $(SLICE_DIR)/place.stamp
	signoff run signoff/pbc_slice.toml --early $(SLICE_DIR)/place.def

# The top's netlist, until its own flow places it
top-synth-early: $(SYNTH_DIR)/pbc.stamp $(SLICE_DIR)/views.stamp $(SRAM_LEFS)
	signoff run signoff/pbc.toml --early $(SYNTH_DIR)/pbc.v

early: slice-early

# SIGN-OFF
# The whole sign-off run of each level, and the project's own checks of its layout
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--release applies the release bars in the whole run of every configuration.
SIGNOFF_FLAGS ?=
# Each configuration's run keeps its exit status beside its folder, and its verdict target fails on
# it afterwards, so that a check that reads the run's folder (the top's levels, the clock power
# split, flat timing) runs after it whatever the verdict, also under make -k.
# signoff_run(CONFIGURATION)
signoff_run = mkdir -p $(SIGNOFF_OUT) && { signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1); \
    echo $$? > $(SIGNOFF_OUT)/$(1).status; }
signoff_verdict = @status=$$(cat $(SIGNOFF_OUT)/$(1).status) && exit $$status
.PHONY: slice-signoff-run
slice-signoff-run: $(SLICE_DIR)/gds.stamp $(SLICE_DIR)/clocks.stamp $(SYNTH_DIR)/pbc_slice.stamp
	$(call signoff_run,pbc_slice)
slice-signoff: slice-signoff-run
	$(call signoff_verdict,pbc_slice)

# TESTBENCH
# The lock, the design description, every run of the testbench, its coverage and the mutants, in each
# configuration: the slice and the top.
# The partition is tested where it stands, in the top's testbench, and alone at its ports by its own.
# Coverage is checked from RTL freeze on.
.PHONY: bench bench-slice bench-top floorplan-check floorplan-check-slice floorplan-check-top
BENCH_CHECKS := lock,design,bench,coverage,mutants
bench: bench-slice bench-top
bench-slice:
	signoff run signoff/pbc_slice.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/pbc_slice.bench
bench-top:
	signoff run signoff/pbc.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/pbc.bench

# Every run again with two normalization units per slice, the smallest size the specification
# accepts, so that throttling is exercised; sign-off's bench runs only the default size.
.PHONY: bench-units2
bench-units2:
	scripts/bench_units.sh 2

# FLOORPLAN AND SCAN TARGETS
# The placed layout of each level against the floorplan and scan targets of the specification. A miss
# listed in tb/pending under the configuration's name is reported and passes.
.PHONY: floorplan-check floorplan-check-slice floorplan-check-top
floorplan-check: floorplan-check-slice floorplan-check-top
# floorplan_check(LEVEL,CONFIGURATION,DEF,MACRO LEFS,REPORT)
floorplan_check = LEVEL=$(1) CHECK_NAME=$(2) DEF=$(3) MACRO_LEFS="$(4)" \
    openroad -exit -no_init scripts/check_floorplan.tcl > $(5) 2>&1; \
    status=$$?; grep -E '^(pass|FAIL|PENDING|FLOORPLAN)' $(5); exit $$status
floorplan-check-slice: $(SLICE_DIR)/place.stamp
	$(call floorplan_check,pbc_slice,pbc_slice,$(SLICE_DIR)/place.def,,$(SLICE_DIR)/reports/floorplan_check.rpt)
floorplan-check-top: $(BUILD)/pbc/place.stamp
	$(call floorplan_check,pbc,pbc,$(BUILD)/pbc/place.def,$(SRAM_LEFS) $(SLICE_DIR)/views/pbc_slice.lef,$(BUILD)/pbc/reports/floorplan_check.rpt)

# FLOW RESULTS
# The last stage of each level: slack, placement, supplies and, once routed, wires on every net and the
# overflow of the global route whose guides it followed. A miss listed in tb/pending under the
# configuration's name is reported and passes.
.PHONY: flow-check flow-check-slice flow-check-top
flow-check: flow-check-slice flow-check-top
# flow_check(LEVEL,CONFIGURATION,FOLDER,STAGE,GUIDE STAGE,MACRO LEFS)
flow_check = LEVEL=$(1) CHECK_NAME=$(2) LEVEL_DIR=$(3) STAGE=$(4) GUIDE_STAGE=$(5) MACRO_LEFS="$(6)" \
    openroad -exit -no_init scripts/check_flow.tcl > $(3)/reports/flow_check.rpt 2>&1; \
    status=$$?; grep -E '^(pass|FAIL|PENDING|FLOW)' $(3)/reports/flow_check.rpt; exit $$status
flow-check-slice: $(SLICE_DIR)/final.stamp
	$(call flow_check,pbc_slice,pbc_slice,$(SLICE_DIR),final,route_global,)
flow-check-top: $(BUILD)/pbc/final.stamp
	$(call flow_check,pbc,pbc,$(BUILD)/pbc,$(TOP_LAST_STAGE),$(TOP_GUIDE_STAGE),$(SRAM_LEFS) $(SLICE_DIR)/views/pbc_slice.lef)

# SPARE CELLS
# Count, ties, chains and coverage of each level's spare clusters in its final layout and netlist
# (specification, Spare cells). A miss listed in tb/pending is reported and passes. The slice's
# layout with the cluster whose loss uncovers the most registers taken out must fail the coverage.
.PHONY: spare-check spare-check-slice spare-check-top spare-check-removed
SPARE_LIMIT := 150
SPARE_MIN_pbc_slice := 152
SPARE_MIN_pbc := 629
# spare_check(LEVEL,FOLDER,DEF,REPORT)
spare_check = python3 scripts/spare_cells.py check $(1) $(3) $(2)/final.v $(SPARE_MIN_$(1)) $(SPARE_LIMIT) tb/pending \
    > $(4) 2>&1; status=$$?; grep -E '^(pass|FAIL|PENDING|SPARES)' $(4); exit $$status
spare-check: spare-check-slice spare-check-top spare-check-removed
spare-check-slice: $(SLICE_DIR)/final.stamp
	$(call spare_check,pbc_slice,$(SLICE_DIR),$(SLICE_DIR)/final.def,$(SLICE_DIR)/reports/spare_check.rpt)
spare-check-removed: $(SLICE_DIR)/final.stamp
	python3 scripts/spare_cells.py remove --limit $(SPARE_LIMIT) $(SLICE_DIR)/final.def auto $(SLICE_DIR)/reports/spare_removed.def
	@python3 scripts/spare_cells.py check pbc_slice $(SLICE_DIR)/reports/spare_removed.def $(SLICE_DIR)/final.v \
	    $(SPARE_MIN_pbc_slice) $(SPARE_LIMIT) /dev/null > $(SLICE_DIR)/reports/spare_check_removed.rpt 2>&1; \
	status=$$?; grep -E '^FAIL  coverage' $(SLICE_DIR)/reports/spare_check_removed.rpt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  coverage' $(SLICE_DIR)/reports/spare_check_removed.rpt; then \
	    echo "spare coverage: fails with a cluster taken out, as it must"; \
	else echo "spare coverage: did not fail with a cluster taken out"; exit 1; fi

# CONTINUOUS INTEGRATION
# The flow of every level as far as it goes, and the early sign-off of its placed layout. The top's
# own make file adds its stages to CI_TARGETS.
CI_TARGETS := slice-groute slice-route slice-views slice-early top-synth-early
SIGNOFF_TARGETS := slice-signoff

-include flow/pbc.mk
include flow/scan_sim.mk
include flow/mbist_sim.mk
include flow/flat.mk
include flow/extraction.mk
include flow/current_density.mk
include flow/power.mk

# Every chain of the final netlists shifts in simulation, and a chain broken on purpose is caught.
# March C- passes on every macro of the RTL and the final netlists, and a stuck cell fails its macro alone.
CI_TARGETS += scan-sim scan-sim-broken mbist-sim
SIGNOFF_TARGETS += scan-sim scan-sim-broken flat-timing mbist-sim extraction-agreement extraction-agreement-bad

ci: $(CI_TARGETS)
signoff: $(SIGNOFF_TARGETS)

# EQUIVALENCE
# The last netlist of each level against its RTL. Scan shift is held off and the scan outputs are
# left out, since the chains are stitched only in the layout. At the top that is the final netlist
# (TOP_LAST_NETLIST, with its stamp in TOP_LAST_STAMP, named by flow/pbc.mk).
EQUIV_ROOT := $(BUILD)/equiv
EQUIV_BUDGET := 600
TOP_LAST_NETLIST ?= $(SYNTH_DIR)/pbc.v
TOP_LAST_STAMP ?= $(SYNTH_DIR)/pbc.stamp
export EQUIV_BUDGET

.PHONY: equiv equiv-slice equiv-top xcheck
equiv: equiv-slice equiv-top

equiv-slice: export EQUIV_DIR := $(EQUIV_ROOT)/pbc_slice
equiv-slice: export EQUIV_TOP := pbc_slice
equiv-slice: export EQUIV_RTL := $(SLICE_RTL)
equiv-slice: export EQUIV_NETLIST := $(SLICE_DIR)/final.v
equiv-slice: export EQUIV_BLACKBOXES :=
equiv-slice: export EQUIV_LIBS := $(LIB_SLOW)
equiv-slice: export EQUIV_HOLD := scan_en=0 test_mode=0
equiv-slice: export EQUIV_REMOVED_PORTS := scan_out
equiv-slice: $(SLICE_DIR)/final.stamp
	$(equivalence)

# The slices and the SRAMs are compared at their pins. At both levels test mode is held at 0 too,
# because it selects the internal reset, and the netlist's reset mux may pulse where the RTL's cannot
# while it switches.
equiv-top: export EQUIV_DIR := $(EQUIV_ROOT)/pbc
equiv-top: export EQUIV_TOP := pbc
equiv-top: export EQUIV_RTL := $(TOP_RTL)
equiv-top: export EQUIV_NETLIST := $(TOP_LAST_NETLIST)
equiv-top: export EQUIV_BLACKBOXES := pbc_slice
equiv-top: export EQUIV_LIBS := $(LIB_SLOW) $(SRAM_LIBS)
equiv-top: export EQUIV_HOLD := scan_en=0 test_mode=0
equiv-top: export EQUIV_REMOVED_PORTS := scan_out
equiv-top: $(TOP_LAST_STAMP) $(SRAM_LIBS)
	$(equivalence)

# FOUR-STATE RESET SIMULATION
# The whole top in RTL, from an unknown state and unknown SRAM contents, with a minimum-length reset
# and a tile offered as it ends. A second run draws a random start in two states and must give the same outputs.
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
xcheck: export XCHECK_DIR := $(BUILD)/xcheck
xcheck: export XCHECK_BENCH := pbc_xcheck_tb
xcheck: export XCHECK_PART := pbc
xcheck: export XCHECK_FILES := tb/pbc_tb_pkg.sv $(SRAMS:%=tb/sram/%.v) $(TOP_RTL) tb/pbc_xcheck_tb.sv
xcheck: export XCHECK_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
xcheck: export XCHECK_SEED := 1
xcheck:
	$(reset_simulation)

flow-check: spare-check
ci: equiv xcheck bench bench-units2 floorplan-check flow-check
signoff: xcheck equiv floorplan-check flow-check
