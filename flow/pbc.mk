# TOP LAYOUT
# The top places the four slices by their abstract (LEF and slow Liberty) and the twelve SRAMs by
# their run-time views. The frozen layout of commit b6ff805 is built again from its own netlist in
# BASE_DIR, and the ECO takes that routed layout onto the netlist of today's RTL in TOP_DIR, which
# sign-off, the hand-off and the project's checks read.
TOP_DIR := $(BUILD)/pbc
BASE_DIR := $(BUILD)/pbc_base
SLICE_VIEWS := $(SLICE_DIR)/views
TOP_MACRO_LEFS := $(SRAM_LEFS) $(SLICE_VIEWS)/pbc_slice.lef
TOP_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ss_100C_1v60.lib
TOP_MACRO_LIBS_FAST := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ff_n40C_1v95.lib
TOP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/pbc/blocks.tcl flow/pbc/utilization.tcl $(TOP_SDC) \
    $(SIGNOFF_SDC) $(KIT_FILES) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
TOP_BACK_END := cts cts_repair route_global route_detail route_repair final
TOP_STAGES := floorplan pins pdn place groute $(TOP_BACK_END)
ECO_STAGES := eco route_detail route_repair final
TOP_SESSIONS := $(TOP_STAGES:%=$(BASE_DIR)/%.stamp) $(ECO_STAGES:%=$(TOP_DIR)/%.stamp)

$(TOP_SESSIONS) $(BASE_DIR)/place.png: export LEVEL := pbc
$(TOP_STAGES:%=$(BASE_DIR)/%.stamp) $(BASE_DIR)/place.png: export LEVEL_DIR := $(BASE_DIR)
$(ECO_STAGES:%=$(TOP_DIR)/%.stamp): export LEVEL_DIR := $(TOP_DIR)
$(TOP_SESSIONS) $(BASE_DIR)/place.png: export FLOW_SDC := constraints/pbc.sdc
$(TOP_SESSIONS) $(BASE_DIR)/place.png: export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP_SESSIONS) $(BASE_DIR)/place.png: export MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP_SESSIONS): export MACRO_LIBS_SLOW := $(TOP_MACRO_LIBS)
$(TOP_SESSIONS): export MACRO_LIBS_FAST := $(TOP_MACRO_LIBS_FAST)

.PHONY: top-floorplan top-pins top-pdn top-place top-groute top-image top-early top-cts top-repair top-route \
    top-final top-gds top-image-final top-base top-eco
top-floorplan: $(BASE_DIR)/floorplan.stamp
top-pins: $(BASE_DIR)/pins.stamp
top-pdn: $(BASE_DIR)/pdn.stamp
top-place: $(BASE_DIR)/place.stamp
top-groute: $(BASE_DIR)/groute.stamp
top-image: $(BASE_DIR)/place.png

# BASE NETLIST
# The frozen layout's netlist is synthesized again from a copy of today's RTL with the ECO's RTL
# patch taken back out, and must be the netlist of commit b6ff805 (make synth-top there) byte for
# byte, since the base layout is rebuilt from it.
BASE_NETLIST_SHA256 := 5e9f8e5d0bbbfa54f57fa53f20a798d607164f4af32644a305cf52a7b6e44280
ECO_RTL_PATCHES := eco/builder_abandon.patch
BASE_SYNTH_DIR := $(BASE_DIR)/synth
BASE_RTL := $(TOP_RTL:%=$(BASE_SYNTH_DIR)/%)
base_rtl = rm -rf $(BASE_SYNTH_DIR)/rtl && mkdir -p $(BASE_SYNTH_DIR) && cp -r rtl $(BASE_SYNTH_DIR)/rtl && \
    $(foreach patch,$(ECO_RTL_PATCHES),patch -R -s -p1 -d $(BASE_SYNTH_DIR) < $(patch) &&) true
define sha256_check
echo "$(1)  $(2)" | sha256sum --check --quiet || { echo "$(2): not the SHA-256 of $(3)"; exit 1; }
endef

$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_TOP := pbc
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_FILES := $(BASE_RTL)
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_SDC := constraints/pbc.sdc
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_BLACKBOXES := pbc_slice
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_KEEP_MODULES := pbc_memory_column pbc_map_column pbc_packer_group
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_DIR)/views/pbc_slice_ss_100C_1v60.lib
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_NETLIST := $(BASE_SYNTH_DIR)/pbc.v
$(BASE_SYNTH_DIR)/pbc.stamp: export SYNTH_COUNTS := $(BASE_SYNTH_DIR)/pbc.counts
$(BASE_SYNTH_DIR)/pbc.stamp: $(SRAM_LIBS) $(SLICE_DIR)/views.stamp FORCE
	$(call run_stage,$(base_rtl) && $(call synthesize,$(BASE_SYNTH_DIR)/pbc.log) && \
	    $(call sha256_check,$(BASE_NETLIST_SHA256),$(SYNTH_NETLIST),the netlist of b6ff805),$(SYNTH_SETTINGS) $(BASE_NETLIST_SHA256),$(TOP_RTL) $(ECO_RTL_PATCHES) designs/pbc.json $(SYNTH_SCRIPTS) $(TOP_SDC) $(SIGNOFF_SDC) $(KIT_FILES) $(SYNTH_MACRO_LIBS))

# BASE LAYOUT
# A trial outline sets TOP_GAPS, TOP_CHANNEL_A, TOP_CHANNEL_B and TOP_STRIP in um (flow/pbc/floorplan.tcl).
export TOP_GAPS TOP_CHANNEL_A TOP_CHANNEL_B TOP_STRIP
# TOP_CONTROL_WIDTH widens the control's guide in the channels about a narrow spine (flow/pbc/regions.tcl).
export TOP_CONTROL_WIDTH
$(BASE_DIR)/floorplan.stamp: export NETLIST := $(BASE_SYNTH_DIR)/pbc.v
$(BASE_DIR)/floorplan.stamp: $(BASE_SYNTH_DIR)/pbc.stamp $(SLICE_DIR)/views.stamp $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call run_stage,$(call layout,flow/pbc/floorplan.tcl,$(BASE_DIR)/logs/floorplan.log),$(TOP_GAPS) $(TOP_CHANNEL_A) $(TOP_CHANNEL_B) $(TOP_STRIP),$(NETLIST) $(TOP_COMMON) flow/pbc/floorplan.tcl)

$(BASE_DIR)/pins.stamp: $(BASE_DIR)/floorplan.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pins.tcl,$(BASE_DIR)/logs/pins.log),,$(BASE_DIR)/floorplan.odb $(TOP_COMMON) flow/common/pins.tcl flow/pbc/pins.tcl)

$(BASE_DIR)/pdn.stamp: $(BASE_DIR)/pins.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pdn.tcl,$(BASE_DIR)/logs/pdn.log),,$(BASE_DIR)/pins.odb $(TOP_COMMON) flow/pbc/pdn.tcl)

$(BASE_DIR)/place.stamp: $(BASE_DIR)/pdn.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/place.tcl,$(BASE_DIR)/logs/place.log),$(TOP_CONTROL_WIDTH),$(BASE_DIR)/pdn.odb $(TOP_COMMON) flow/pbc/regions.tcl flow/pbc/place.tcl)

$(BASE_DIR)/groute.stamp: $(BASE_DIR)/place.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/groute.tcl,$(BASE_DIR)/logs/groute.log),,$(BASE_DIR)/place.odb $(TOP_COMMON) flow/pbc/groute.tcl)

# BACK END
# Clock tree, repair with it, global route with antenna repair, detailed route, repair on extracted
# wires and fill, as the partition has them, each stage opening the database of the one before.
top-cts: $(BASE_DIR)/cts.stamp
top-repair: $(BASE_DIR)/cts_repair.stamp
top-route: $(TOP_DIR)/route_detail.stamp
top-final: $(TOP_DIR)/final.stamp
top-gds: $(TOP_DIR)/gds.stamp
top-base: $(BASE_DIR)/final.stamp
top-eco: $(TOP_DIR)/eco.stamp

TOP_BACK_END_COMMON := flow/common/corners.tcl flow/common/routed_edit.tcl $(LIB_FAST) $(TOP_MACRO_LIBS_FAST) \
    $(RC_RULES_SLOW) $(RC_RULES_FAST)
# top_stage(FOLDER,STAGE,INPUT STAGE,EXTRA INPUTS,EXTRA COMMAND)
define top_stage
$(1)/$(2).stamp: $(1)/$(3).stamp FORCE
	$$(call run_stage,$$(call layout,flow/pbc/$(2).tcl,$(1)/logs/$(2).log)$(5),,$(1)/$(3).odb $(TOP_COMMON) flow/pbc/$(2).tcl $(4))
endef
ROUTE_REPAIR_INPUTS := $(TOP_BACK_END_COMMON) flow/common/antenna_check.tcl flow/common/clock_report.tcl \
    flow/common/view_delays.tcl flow/pbc/route_clock.tcl $(ROUTED_CLOCK_BALANCE)
$(TOP_STAGES:%=$(BASE_DIR)/%.stamp): export ROUTED_CLOCK_BALANCE := $(ROUTED_CLOCK_BALANCE)
$(BASE_DIR)/route_detail.stamp: export ROUTE_INPUT := route_global
$(eval $(call top_stage,$(BASE_DIR),cts,place,flow/common/clock_report.tcl))
$(eval $(call top_stage,$(BASE_DIR),cts_repair,cts,$(TOP_BACK_END_COMMON)))
$(eval $(call top_stage,$(BASE_DIR),route_global,cts_repair,$(TOP_BACK_END_COMMON) flow/common/overflow.tcl))
$(eval $(call top_stage,$(BASE_DIR),route_detail,route_global,flow/common/routed_edit.tcl))
$(eval $(call top_stage,$(BASE_DIR),route_repair,route_detail,$(ROUTE_REPAIR_INPUTS)))

# The base's final DEF must be that of b6ff805, on which the ECO was made.
BASE_DEF_SHA256 := e27e8cdb71ae7215377aea40c6486e79d39d0bfece9c8c3304a63626920a52e4
$(eval $(call top_stage,$(BASE_DIR),final,route_repair,$(TOP_BACK_END_COMMON), && \
    $$(call sha256_check,$(BASE_DEF_SHA256),$(BASE_DIR)/final.def,the final DEF of b6ff805)))

# ECO
# The routed base takes on the netlist of today's RTL. That netlist first gets what the base's
# layout added to its own: scan flops at their sizes in the base, and the base's chains with each
# new flop beside the flop of the base that it feeds, cut again into chains of equal length. The
# update then keeps every cell and wire of the base that still serves. The ECO keeps the base's
# clock tree, so its route_repair runs without the routed clock balance.
ECO_CHAINS := 16 17 18 19 20 21 22 23
$(TOP_DIR)/eco.stamp: export BASE_DIR := $(BASE_DIR)
$(TOP_DIR)/eco.stamp: export ECO_BASE := $(BASE_DIR)/final.odb
$(TOP_DIR)/eco.stamp: export ECO_CHAINS := $(ECO_CHAINS)
$(TOP_DIR)/eco.stamp: export ECO_BASE_SCAN := $(TOP_DIR)/eco_base_scan.tcl
$(TOP_DIR)/eco.stamp: export NETLIST := $(SYNTH_DIR)/pbc.v
$(TOP_DIR)/eco.stamp: export ECO_NETLIST := $(TOP_DIR)/eco_netlist.v
$(TOP_DIR)/eco.stamp: export ECO_UPDATE := $(ECO_UPDATE)
$(TOP_DIR)/eco.stamp: $(BASE_DIR)/final.stamp $(SYNTH_DIR)/pbc.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/eco_chains.tcl,$(TOP_DIR)/logs/eco_chains.log) && \
	    $(call layout,flow/pbc/eco_netlist.tcl,$(TOP_DIR)/logs/eco_netlist.log) && \
	    $(call layout,flow/pbc/eco.tcl,$(TOP_DIR)/logs/eco.log),$(ECO_CHAINS),$(BASE_DIR)/final.odb $(NETLIST) \
	    $(TOP_COMMON) $(TOP_BACK_END_COMMON) flow/common/clock_report.tcl flow/pbc/eco_chains.tcl \
	    flow/pbc/eco_netlist.tcl flow/pbc/eco.tcl $(ECO_UPDATE))

$(ECO_STAGES:%=$(TOP_DIR)/%.stamp): export ROUTED_CLOCK_BALANCE :=
$(TOP_DIR)/route_detail.stamp: export ROUTE_INPUT := eco
$(eval $(call top_stage,$(TOP_DIR),route_detail,eco,flow/common/routed_edit.tcl))
$(eval $(call top_stage,$(TOP_DIR),route_repair,route_detail,$(ROUTE_REPAIR_INPUTS)))
$(eval $(call top_stage,$(TOP_DIR),final,route_repair,$(TOP_BACK_END_COMMON)))

# ECO REPORT
# What the ECO changed between the final layouts of the base and of the ECO: cells added, removed,
# resized and moved, nets routed again, the stages' worst slack, and flat timing of both in func
# mode at ss and ff with the clock skew across the levels (scripts/flat_timing.tcl). The two
# corners of a layout run side by side, four threads each.
ECO_REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
ECO_FLAT_DIR := $(TOP_DIR)/eco_flat
.PHONY: top-eco-report
top-eco-report: $(TOP_DIR)/eco_report.stamp
eco_flat = export LEVEL=pbc LEVEL_DIR=$(ECO_FLAT_DIR)/$(1) TOP_DIR=$(2) SLICE_DIR=$(SLICE_DIR) MACRO_LEFS="$(SRAM_LEFS)" \
    MACRO_LIBS="$(SRAM_LIBS)" MODE=func; sessions=""; for corner in $(ECO_REPORT_CORNERS); do \
    ( export CORNER=$$corner && $(call layout,scripts/flat_timing.tcl,$(ECO_FLAT_DIR)/$(1)/logs/func_$$corner.log) ) & \
    sessions="$$sessions $$!"; done; for session in $$sessions; do wait $$session || exit 1; done
$(TOP_DIR)/eco_report.stamp: private THREADS := 4
$(TOP_DIR)/eco_report.stamp: $(BASE_DIR)/final.stamp $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp $(SLICE_DIR)/views.stamp FORCE
	$(call run_stage,rm -rf $(ECO_FLAT_DIR) && ( $(call eco_flat,base,$(BASE_DIR)) ) && ( $(call eco_flat,eco,$(TOP_DIR)) ) && \
	    python3 scripts/eco_report.py $(BASE_DIR) $(TOP_DIR) $(ECO_FLAT_DIR)/base $(ECO_FLAT_DIR)/eco "$(ECO_REPORT_CORNERS)" \
	    $(TOP_DIR)/reports/eco_summary.rpt,$(ECO_REPORT_CORNERS),$(BASE_DIR)/final.def $(TOP_DIR)/final.def $(BASE_DIR)/final.v \
	    $(TOP_DIR)/final.v $(SLICE_DIR)/final.v $(TOP_DIR)/reports/final.rpt scripts/eco_report.py scripts/flat_timing.tcl \
	    flow/common/setup.tcl flow/common/clock_report.tcl flow/common/view_delays.tcl constraints/pbc_func.sdc)

# GDS of the final layout: the cells', SRAMs' and slices' drawn layouts merged in by the open layout
# viewer. The slices' GDS already carries its pin shapes on the drawing datatype.
SRAM_GDS := $(SRAMS:%=$(SRAM_KIT)/gds/%.gds)
top_gds = klayout -zz -r flow/common/gds.py -rd technology=$(KLAYOUT_TECH) -rd def_file=$(TOP_DIR)/final.def \
    -rd gds_file=$(TOP_DIR)/final.gds -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" \
    -rd gds_libraries="$(CELL_GDS) $(SRAM_GDS) $(SLICE_DIR)/final.gds" \
    > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/gds.log; exit 1; }
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.stamp $(SLICE_DIR)/gds.stamp FORCE
	$(call run_stage,$(top_gds),,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SRAM_GDS) flow/common/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(TOP_MACRO_LEFS))

# Picture of the routed top, drawn by the open viewer from the final DEF
top-image-final: doc/images/pbc.png
doc/images/pbc.png: $(TOP_DIR)/final.stamp flow/pbc/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=4 MACRO_LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc/image.tcl > $(TOP_DIR)/logs/image_final.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/image_final.log; exit 1; }

# Supply feed points for the IR-drop check, printed as the [power] sources of the sign-off configuration
.PHONY: top-feeds
top-feeds: $(TOP_DIR)/final.stamp
	@FEEDS_DEF=$(TOP_DIR)/final.def MACRO_LEFS="$(TOP_MACRO_LEFS)" $(PNR) -exit -no_init -no_splash flow/pbc/supply_feeds.tcl 2>&1 | grep -E '^(sources|    |\]|\[ERROR|Error)'

# Picture of the placed top, drawn by the open viewer from the placed DEF
$(BASE_DIR)/place.png: $(BASE_DIR)/place.stamp flow/pbc/image.tcl
	IMAGE_DEF=$(BASE_DIR)/place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc/image.tcl > $(BASE_DIR)/logs/image.log 2>&1 || { tail -n 30 $(BASE_DIR)/logs/image.log; exit 1; }

# SIGN-OFF
# The whole sign-off run of the top, on its final layout and GDS. It reads the slices by their views
# and needs their own run to have passed.
.PHONY: top-signoff
top-signoff: $(TOP_DIR)/gds.stamp $(SYNTH_DIR)/pbc.stamp
	signoff run signoff/pbc.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbc
SIGNOFF_TARGETS += top-signoff top-eco-report

# EARLY SIGN-OFF
top-early: $(BASE_DIR)/place.stamp
	signoff run signoff/pbc.toml --early $(BASE_DIR)/place.def

early: top-early
CI_TARGETS += top-groute top-final top-eco-report top-early

# The last stage of the top's flow, for the flow check and the equivalence proof. The ECO's layout
# follows the guides of its own stage, and the floorplan and scan check reads its final DEF.
TOP_LAST_STAGE := final
TOP_GUIDE_STAGE := eco
TOP_CHECKED_STAGE := final
flow-check-top floorplan-check-top: $(TOP_DIR)/final.stamp
TOP_LAST_NETLIST := $(TOP_DIR)/final.v
TOP_LAST_STAMP := $(TOP_DIR)/final.stamp

# HAND-OFF
# The top's views for chip integration, each made from the final layouts of both levels: GDS,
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
handoff: $(TOP_DIR)/gds.stamp $(SLICE_DIR)/views.stamp
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	@failed=0; running=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        ( export LEVEL=pbc LEVEL_DIR=$(TOP_DIR) HANDOFF_DIR=$(HANDOFF_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	            MACRO_LIBS="$(call handoff_libs,$$corner)" CORNER=$$corner MODE=$$mode && \
	            $(call layout,flow/pbc/handoff.tcl,$(HANDOFF_DIR)/logs/$${corner}_$${mode}.log) ) & \
	        running=$$((running + 1)); \
	        if [ $$running -ge $(HANDOFF_JOBS) ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
	    done; \
	done; \
	while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done; \
	[ $$failed -eq 0 ] || { echo "hand-off: a session failed, see $(HANDOFF_DIR)/logs"; exit 1; }
	cat $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/work/pbc_clock_%.rpt) > $(HANDOFF_DIR)/pbc_clock.rpt
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/pbc.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/pbc.v
	cp $(SLICE_DIR)/final.v $(HANDOFF_DIR)/pbc_slice.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SLICE_VIEWS)/pbc_slice_$(corner).spef $(HANDOFF_DIR)/pbc_slice_$(corner).spef &&) true
	python3 scripts/pin_order.py $(TOP_DIR)/final.def $(HANDOFF_DIR)/pbc_pin_order.txt > $(HANDOFF_DIR)/logs/pin_order.log \
	    || { cat $(HANDOFF_DIR)/logs/pin_order.log; exit 1; }
	python3 scripts/scan_chains.py list $(HANDOFF_DIR)/pbc.v $(HANDOFF_DIR)/pbc_slice.v \
	    $(HANDOFF_DIR)/pbc_scan_chains.txt > $(HANDOFF_DIR)/logs/scan_chains.log || { cat $(HANDOFF_DIR)/logs/scan_chains.log; exit 1; }
	python3 scripts/scan_chains.py describe $(HANDOFF_DIR)/pbc.v $(HANDOFF_DIR)/pbc_slice.v \
	    $(HANDOFF_DIR)/pbc_scan_order.txt > $(HANDOFF_DIR)/logs/scan_order.log || { cat $(HANDOFF_DIR)/logs/scan_order.log; exit 1; }

# LABELS
	$(call handoff_label,pbc.lef,#,flow/pbc/handoff.tcl from $(TOP_DIR)/final.odb)
	$(call handoff_label,pbc.v,//,flow/pbc/final.tcl)
	$(call handoff_label,pbc_slice.v,//,flow/pbc_slice/final.tcl)
	$(call handoff_label,pbc_clock.rpt,#,flow/pbc/handoff.tcl from $(TOP_DIR)/final.odb)
	$(call handoff_label,pbc_scan_chains.txt,#,scripts/scan_chains.py from pbc.v and pbc_slice.v)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_label,pbc_$(corner).spef,//,flow/pbc/handoff.tcl from $(TOP_DIR)/final.odb) && \
	    $(call handoff_label,pbc_slice_$(corner).spef,//,flow/common/views.tcl from $(SLICE_DIR)/final.odb) && \
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_label,pbc_$(mode)_$(corner).lib,/*,flow/pbc/handoff.tcl from $(TOP_DIR)/final.odb and constraints/pbc_$(mode).sdc without set_driving_cell, */) && \
	        $(call handoff_label,pbc_$(mode)_$(corner).sdc,#,flow/pbc/handoff.tcl from constraints/pbc_$(mode).sdc) &&)) true

# MANIFEST
	cd $(HANDOFF_DIR) && { echo "# Moorhen-PBC hand-off views from the sources of $(HANDOFF_SOURCES), made by make handoff"; \
	    echo "# pbc.gds: flow/common/gds.py from $(TOP_DIR)/final.def, with the slices' and SRAMs' layouts merged in"; \
	    sha256sum $(HANDOFF_FILES); } > pbc_manifest.txt
	@$(handoff_check)

handoff-check:
	@$(handoff_check)
SIGNOFF_TARGETS += handoff
