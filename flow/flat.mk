# FLAT TIMING
# The top and its four slices linked as netlists, each level with its own extracted wires, in every
# mode at the slow and fast corners: slack, clock arrival in each level and the slew of every
# clock-tree pin. The two corners of a mode run side by side, four threads each. A miss fails the
# target unless tb/pending lists it, and a miss of the release bounds on the latest clock arrival
# and the skew fails it whatever tb/pending lists. The clock balance between the levels, the worst
# paths between them and the paths through each slice's reset pin are reported beside, and the
# slice's timing views are read for the insertion delay that the top's tree took behind each slice.
FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func mbist shift
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
# The wires are those of sign-off's own extraction of each level (FLAT_PARASITICS=signoff), so that a
# path inside a slice reads as in the slice's sign-off. FLAT_PARASITICS=flow takes the flow's final
# extraction instead, which needs no sign-off run. TOP_SIGNOFF_NAME names the top's sign-off folder.
FLAT_PARASITICS ?= signoff
TOP_SIGNOFF_NAME ?= pbc
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_SPEF := FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/parasitics/CORNER.spef FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/pbc_slice/parasitics/CORNER.spef
FLAT_NEEDS := slice-signoff-run top-signoff-run
else
FLAT_SPEF := FLAT_TOP_SPEF=$(TOP_DIR)/final_KIND.spef FLAT_SLICE_SPEF=$(SLICE_DIR)/final_KIND.spef
FLAT_NEEDS :=
endif
FLAT_ENV := LEVEL=pbc LEVEL_DIR=$(FLAT_DIR) TOP_DIR=$(TOP_DIR) SLICE_DIR=$(SLICE_DIR) $(FLAT_SPEF) \
    MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(SRAM_LIBS)"

.PHONY: flat-timing
flat-timing: private THREADS := 4
flat-timing: $(TOP_DIR)/final.stamp $(SLICE_DIR)/final.stamp $(SLICE_DIR)/views.stamp $(SRAM_LIBS) $(SRAM_LEFS) $(FLAT_NEEDS)
	@rm -rf $(FLAT_DIR)/reports && mkdir -p $(FLAT_DIR)/logs $(FLAT_DIR)/reports
	@for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        ( export $(FLAT_ENV) MODE=$$mode CORNER=$$corner && \
	            $(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/logs/$${mode}_$${corner}.log) ) & \
	    done; \
	    wait; \
	done; \
	tclsh scripts/flat_summary.tcl $(FLAT_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)"
