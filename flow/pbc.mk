# TOP LAYOUT
# The top places the four slices by their abstract (LEF and slow Liberty) and the twelve SRAMs by
# their run-time views. This is the frozen design: its netlist and final DEF must be those of commit
# b6ff805 byte for byte, since the ECO (flow/pbc_eco.mk) is made on this routed layout.
TOP_DIR := $(BUILD)/pbc
SLICE_VIEWS := $(SLICE_DIR)/views
TOP_MACRO_LEFS := $(SRAM_LEFS) $(SLICE_VIEWS)/pbc_slice.lef
TOP_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ss_100C_1v60.lib
TOP_MACRO_LIBS_FAST := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ff_n40C_1v95.lib
TOP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/pbc/blocks.tcl flow/pbc/utilization.tcl $(TOP_SDC) \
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
# The netlist of b6ff805 (make synth-top there) and the final DEF of its layout
BASE_NETLIST_SHA256 := 5e9f8e5d0bbbfa54f57fa53f20a798d607164f4af32644a305cf52a7b6e44280
BASE_DEF_SHA256 := e27e8cdb71ae7215377aea40c6486e79d39d0bfece9c8c3304a63626920a52e4
define sha256_check
echo "$(1)  $(2)" | sha256sum --check --quiet || { echo "$(2): not the SHA-256 of $(3)"; exit 1; }
endef

$(TOP_DIR)/floorplan.stamp: export NETLIST := $(SYNTH_DIR)/pbc.v
$(TOP_DIR)/floorplan.stamp: $(SYNTH_DIR)/pbc.stamp $(SLICE_DIR)/views.stamp $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call run_stage,$(call sha256_check,$(BASE_NETLIST_SHA256),$(NETLIST),the netlist of b6ff805) && \
	    $(call layout,flow/pbc/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log),$(TOP_GAPS) $(TOP_CHANNEL_A) $(TOP_CHANNEL_B) $(TOP_STRIP),$(NETLIST) $(TOP_COMMON) flow/pbc/floorplan.tcl)

$(TOP_DIR)/pins.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pins.tcl,$(TOP_DIR)/logs/pins.log),,$(TOP_DIR)/floorplan.odb $(TOP_COMMON) flow/common/pins.tcl flow/pbc/pins.tcl)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/pins.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pdn.tcl,$(TOP_DIR)/logs/pdn.log),,$(TOP_DIR)/pins.odb $(TOP_COMMON) flow/pbc/pdn.tcl)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/place.tcl,$(TOP_DIR)/logs/place.log),$(TOP_CONTROL_WIDTH),$(TOP_DIR)/pdn.odb $(TOP_COMMON) flow/pbc/regions.tcl flow/pbc/place.tcl)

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
$(eval $(call top_stage,cts,place,flow/common/clock_report.tcl))
$(eval $(call top_stage,cts_repair,cts,$(TOP_BACK_END_COMMON)))
$(eval $(call top_stage,route_global,cts_repair,$(TOP_BACK_END_COMMON) flow/common/overflow.tcl))
$(eval $(call top_stage,route_detail,route_global,flow/common/routed_edit.tcl))
$(TOP_DIR)/route_repair.stamp: export ROUTED_CLOCK_BALANCE := $(ROUTED_CLOCK_BALANCE)
$(eval $(call top_stage,route_repair,route_detail,$(TOP_BACK_END_COMMON) flow/common/antenna_check.tcl flow/common/clock_report.tcl flow/common/view_delays.tcl $(ROUTED_CLOCK_BALANCE)))
$(eval $(call top_stage,final,route_repair,$(TOP_BACK_END_COMMON), && \
    $$(call sha256_check,$(BASE_DEF_SHA256),$(TOP_DIR)/final.def,the final DEF of b6ff805)))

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
# The whole sign-off run of the frozen top, on its final layout and GDS. It reads the slices by their
# views and needs their own run to have passed.
.PHONY: top-signoff
top-signoff: $(TOP_DIR)/gds.stamp $(SYNTH_DIR)/pbc.stamp
	signoff run signoff/pbc.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pbc
SIGNOFF_TARGETS += top-signoff

# EARLY SIGN-OFF
top-early: $(TOP_DIR)/place.stamp
	signoff run signoff/pbc.toml --early $(TOP_DIR)/place.def

early: top-early
CI_TARGETS += top-groute top-final top-early

