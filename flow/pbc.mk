# TOP LAYOUT
# The top places the four slices by their abstract (LEF and slow Liberty) and the twelve SRAMs by
# their run-time views.
TOP_DIR := $(BUILD)/pbc
SLICE_VIEWS := $(SLICE_DIR)/views
TOP_MACRO_LEFS := $(SRAM_LEFS) $(SLICE_VIEWS)/pbc_slice.lef
TOP_MACRO_LIBS := $(SRAM_LIBS) $(SLICE_VIEWS)/pbc_slice_ss_100C_1v60.lib
TOP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/pbc/blocks.tcl flow/pbc/utilization.tcl $(TOP_SDC) \
    $(SIGNOFF_SDC) $(KIT_FILES) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
TOP_STAGES := floorplan pins pdn place groute

$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export LEVEL := pbc
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export LEVEL_DIR := $(TOP_DIR)
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export FLOW_SDC := constraints/pbc.sdc
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP_STAGES:%=$(TOP_DIR)/%.stamp) $(TOP_DIR)/place.png: export MACRO_LIBS := $(TOP_MACRO_LIBS)

.PHONY: top-floorplan top-pins top-pdn top-place top-groute top-image top-early
top-floorplan: $(TOP_DIR)/floorplan.stamp
top-pins: $(TOP_DIR)/pins.stamp
top-pdn: $(TOP_DIR)/pdn.stamp
top-place: $(TOP_DIR)/place.stamp
top-groute: $(TOP_DIR)/groute.stamp
top-image: $(TOP_DIR)/place.png

$(TOP_DIR)/floorplan.stamp: export NETLIST := $(SYNTH_DIR)/pbc.v
$(TOP_DIR)/floorplan.stamp: $(SYNTH_DIR)/pbc.stamp $(SLICE_DIR)/views.stamp $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call run_stage,$(call layout,flow/pbc/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log),,$(NETLIST) $(TOP_COMMON) flow/pbc/floorplan.tcl)

$(TOP_DIR)/pins.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pins.tcl,$(TOP_DIR)/logs/pins.log),,$(TOP_DIR)/floorplan.odb $(TOP_COMMON) flow/common/pins.tcl flow/pbc/pins.tcl)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/pins.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/pdn.tcl,$(TOP_DIR)/logs/pdn.log),,$(TOP_DIR)/pins.odb $(TOP_COMMON) flow/pbc/pdn.tcl)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/place.tcl,$(TOP_DIR)/logs/place.log),,$(TOP_DIR)/pdn.odb $(TOP_COMMON) flow/pbc/place.tcl)

$(TOP_DIR)/groute.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call run_stage,$(call layout,flow/pbc/groute.tcl,$(TOP_DIR)/logs/groute.log),,$(TOP_DIR)/place.odb $(TOP_COMMON) flow/pbc/groute.tcl)

# Picture of the placed top, drawn by the open viewer from the placed DEF
$(TOP_DIR)/place.png: $(TOP_DIR)/place.stamp flow/pbc/image.tcl
	IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/pbc/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/image.log; exit 1; }

# EARLY SIGN-OFF
top-early: $(TOP_DIR)/place.stamp
	signoff run signoff/pbc.toml --early $(TOP_DIR)/place.def

early: top-early
CI_TARGETS += top-groute top-early
