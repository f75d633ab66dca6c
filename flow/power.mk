# POWER
# Both levels' power by unit and class, from sign-off's power runs and the final netlists, and the
# release bounds on the block's power. TOP_SIGNOFF_NAME names the top's sign-off folder and layout
# folder, which a metal-only ECO names after its own configuration (pbc_metal_eco).
TOP_SIGNOFF_NAME ?= pbc
TOP_LAYOUT_DIR ?= $(BUILD)/$(TOP_SIGNOFF_NAME)
POWER_DIR ?= $(BUILD)/power
POWER_TOP_RUN = $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)
POWER_SLICE_RUN = $(SIGNOFF_OUT)/pbc_slice

# Bounds of the specification's Power section: the block at most POWER_BLOCK_BOUND mW at the
# workload, and at most POWER_SPLIT_BOUND mW once the SRAMs' share is taken off. Both fail whatever
# tb/pending lists.
POWER_SPLIT_BOUND := 162
POWER_BLOCK_BOUND := 245
# The SRAM adders come from the top's configuration, signoff/pbc.toml or the ECO's, as the run had it.
POWER_CONFIG ?= signoff/$(TOP_SIGNOFF_NAME).toml
power_split = python3 scripts/power_split.py --top $(1) --slice $(POWER_SLICE_RUN) --config $(POWER_CONFIG) \
    --split-bound $(POWER_SPLIT_BOUND) --block-bound $(POWER_BLOCK_BOUND)

.PHONY: power-report power-split power-split-bad clock-power-bound-bad flat-bound-bad

power-report:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_report.py --level pbc_slice $(POWER_SLICE_RUN) $(SLICE_DIR)/final.v \
	    --level $(TOP_SIGNOFF_NAME) $(POWER_TOP_RUN) $(TOP_LAYOUT_DIR)/final.v --output $(POWER_DIR)/power_report.rpt \
	    > $(POWER_DIR)/power_report.log 2>&1 || { tail -n 20 $(POWER_DIR)/power_report.log; exit 1; }
	@sed -n -e '/^LEVEL/p' -e '/^By class/,/^total/p' $(POWER_DIR)/power_report.rpt

power-split:
	@mkdir -p $(POWER_DIR)
	@$(call power_split,$(POWER_TOP_RUN)) | tee $(POWER_DIR)/power_split.rpt; exit $${PIPESTATUS[0]}

# The split on a copy of the top's figures with the block's power raised by 100 mW must fail on
# its bound.
power-split-bad:
	@rm -rf $(POWER_DIR)/raised && mkdir -p $(POWER_DIR)/raised/power
	@ln -s $(abspath $(POWER_TOP_RUN))/power/instances.tsv $(POWER_DIR)/raised/power/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 100; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_TOP_RUN)/report.json $(POWER_DIR)/raised/report.json
	@$(call power_split,$(POWER_DIR)/raised) > $(POWER_DIR)/power_split_raised.rpt; \
	status=$$?; grep -E '^FAIL  power split:' $(POWER_DIR)/power_split_raised.rpt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  power split: .* mW against' $(POWER_DIR)/power_split_raised.rpt; then \
	    echo "power split: fails with the block's power raised, as it must"; \
	else echo "power split: did not fail with the block's power raised"; exit 1; fi

# The clock trees' total on a copy of the top's split with its buffers raised to 99 mW must fail
# on the release bound, although tb/pending lists the plan's target.
clock-power-bound-bad:
	@rm -rf $(POWER_DIR)/clock_raised && mkdir -p $(POWER_DIR)/clock_raised
	@sed -E 's/^\(b\) tree buffers internal [0-9.]+ mW/(b) tree buffers internal 99.000 mW/' \
	    $(CLOCK_TREE_DIR)/clock_power_$(TOP_SIGNOFF_NAME).rpt > $(POWER_DIR)/clock_raised/clock_power_$(TOP_SIGNOFF_NAME).rpt
	@python3 scripts/clock_power_total.py $(POWER_DIR)/clock_raised/clock_power_$(TOP_SIGNOFF_NAME).rpt \
	    $(CLOCK_TREE_DIR)/clock_power_pbc_slice.rpt $(CLOCK_POWER_LIMIT) tb/pending $(CLOCK_POWER_BOUND) \
	    > $(POWER_DIR)/clock_raised/total.rpt; \
	status=$$?; cat $(POWER_DIR)/clock_raised/total.rpt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  clock power bound' $(POWER_DIR)/clock_raised/total.rpt; then \
	    echo "clock power bound: fails with the top's buffers raised, as it must"; \
	else echo "clock power bound: did not fail with the top's buffers raised"; exit 1; fi

# Flat timing's summary on a copy of the figures in which the func mode's latest top register and
# skew are raised at both corners must fail on the three release bounds, although tb/pending lists
# the plan's targets.
FLAT_RAISED_DIR ?= $(POWER_DIR)/flat_raised
flat-bound-bad:
	@rm -rf $(FLAT_RAISED_DIR) && mkdir -p $(FLAT_RAISED_DIR)/reports
	@cp $(FLAT_DIR)/reports/*.figures $(FLAT_RAISED_DIR)/reports/
	@sed -i -E -e 's/^arrival \{top \{([0-9.]+) ([0-9.]+) [0-9.]+ /arrival {top {\1 \2 9.900 /' -e 's/^skew [0-9.]+$$/skew 0.900/' \
	    $(FLAT_RAISED_DIR)/reports/func_ss_100C_1v60.figures $(FLAT_RAISED_DIR)/reports/func_ff_n40C_1v95.figures
	@tclsh scripts/flat_summary.tcl $(FLAT_RAISED_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)" > $(FLAT_RAISED_DIR)/summary.log; \
	status=$$?; grep -E '^FAIL' $(FLAT_RAISED_DIR)/summary.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  insertion bound func_ss_100C_1v60' $(FLAT_RAISED_DIR)/summary.log \
	    && grep -q '^FAIL  skew bound func_ss_100C_1v60' $(FLAT_RAISED_DIR)/summary.log \
	    && grep -q '^FAIL  skew bound func_ff_n40C_1v95' $(FLAT_RAISED_DIR)/summary.log; then \
	    echo "flat bounds: fail with the arrival and skew raised, as they must"; \
	else echo "flat bounds: did not fail with the arrival and skew raised"; exit 1; fi

# In a whole sign-off these wait for the runs that they read. Called alone they read the folders as
# they stand, such as a release's build (BUILD=...).
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
power-report power-split power-split-bad: slice-signoff-run top-signoff-run
clock-power-bound-bad: clock-power-runs
flat-bound-bad: flat-timing
endif
SIGNOFF_TARGETS += power-report power-split power-split-bad clock-power-bound-bad flat-bound-bad
