# CURRENT DENSITY
# Supply wires and vias of each level at sign-off's static currents, at the workload and scaled by the
# standard cells' power at ff over tt, and the clock nets and the nets of x4 and larger drivers at
# their charge and routed slew, against the technology LEF's limits. Any item over its limit fails.
# The check reads a level's sign-off folder and final DEF, so make signoff runs it after the
# sign-off runs. Called alone it reads whatever those folders hold, so that another build can be
# checked (make BUILD=... current-density, and CURRENT_DENSITY_TOP=pbc_metal_eco for an ECO's top).
CURRENT_DENSITY_DIR ?= $(BUILD)/current_density
CURRENT_DENSITY_SLICE ?= pbc_slice
CURRENT_DENSITY_TOP ?= pbc
CURRENT_DENSITY_MODE := func
CURRENT_DENSITY_CORNERS := tt_025C_1v80 ff_n40C_1v95
CURRENT_DENSITY_TECH_LEF := $(TECH_LEF)
# The map builders' and the BIST's gated branches are printed, to show them at the full clock
CURRENT_DENSITY_FLAGS ?= --show 'u_builder\.u_gate' 'u_mbist\.u_gate'

# current_density(CONFIGURATION,SIGN-OFF FOLDER,DEF,REPORT FOLDER): the power and net tables of both
# corners, a corner's two sessions after each other and the corners side by side, then the check
current_density_session = CURRENT_SIGNOFF_DIR=$(abspath $(2)) CURRENT_CORNER=$$corner CURRENT_MODE=$(CURRENT_DENSITY_MODE) \
    CURRENT_PART=$(5) CURRENT_OUT=$(abspath $(4))/$(5)_$$corner.tsv \
    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/current_density_nets.tcl > $(4)/$(5)_$$corner.log 2>&1 && \
    grep -q '^current density $(5):' $(4)/$(5)_$$corner.log
define current_density
@rm -rf $(4) && mkdir -p $(4)
@failed=0; \
for corner in $(CURRENT_DENSITY_CORNERS); do \
    { $(call current_density_session,$(1),$(2),$(3),$(4),power) && \
      $(call current_density_session,$(1),$(2),$(3),$(4),nets); } & \
done; \
for corner in $(CURRENT_DENSITY_CORNERS); do wait -n || failed=1; done; \
[ $$failed -eq 0 ] || { tail -n 5 $(4)/*.log; echo "FAIL  current density of $(1): a table was not written"; \
    echo "CURRENT DENSITY FAIL $(1)"; exit 1; }
@python3 scripts/current_density.py --level $(1) --signoff $(2) --def $(3) --tech-lef $(CURRENT_DENSITY_TECH_LEF) \
    --tables $(foreach part,power nets,$(CURRENT_DENSITY_CORNERS:%=$(4)/$(part)_%.tsv)) --report $(4)/current_density.rpt \
    $(CURRENT_DENSITY_FLAGS) > $(4)/check.log 2>&1; \
status=$$?; grep -E '^(FAIL|CURRENT DENSITY)' $(4)/check.log | head -n 40; echo "report: $(4)/current_density.rpt"; exit $$status
endef

# Under make signoff the check waits for the sign-off runs
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
CURRENT_DENSITY_SLICE_NEEDS := slice-signoff-run
CURRENT_DENSITY_TOP_NEEDS := top-signoff-run
endif

.PHONY: current-density current-density-slice current-density-top current-density-bad
current-density: current-density-slice current-density-top current-density-bad

current-density-slice: $(CURRENT_DENSITY_SLICE_NEEDS)
	$(call current_density,$(CURRENT_DENSITY_SLICE),$(SIGNOFF_OUT)/$(CURRENT_DENSITY_SLICE),$(BUILD)/$(CURRENT_DENSITY_SLICE)/final.def,$(CURRENT_DENSITY_DIR)/$(CURRENT_DENSITY_SLICE))

current-density-top: $(CURRENT_DENSITY_TOP_NEEDS)
	$(call current_density,$(CURRENT_DENSITY_TOP),$(SIGNOFF_OUT)/$(CURRENT_DENSITY_TOP),$(BUILD)/$(CURRENT_DENSITY_TOP)/final.def,$(CURRENT_DENSITY_DIR)/$(CURRENT_DENSITY_TOP))

# The slice's VDD currents with the first via's raised to 20 mA, far over any via's limit: the check
# must fail on that via and on nothing else.
CURRENT_DENSITY_BAD := $(CURRENT_DENSITY_DIR)/bad
current-density-bad: current-density-slice
	@rm -rf $(CURRENT_DENSITY_BAD) && mkdir -p $(CURRENT_DENSITY_BAD)/ir
	@cp $(SIGNOFF_OUT)/$(CURRENT_DENSITY_SLICE)/ir/VSS.current.csv $(CURRENT_DENSITY_BAD)/ir/
	@awk -F, -v OFS=, 'NR > 1 && !raised && $$1 != $$4 { $$7 = "2.0e-02"; raised = 1; \
	    printf "%.2f %.2f\n", $$5, $$6 > "$(CURRENT_DENSITY_BAD)/raised.txt" } { print }' \
	    $(SIGNOFF_OUT)/$(CURRENT_DENSITY_SLICE)/ir/VDD.current.csv > $(CURRENT_DENSITY_BAD)/ir/VDD.current.csv
	@python3 scripts/current_density.py --level $(CURRENT_DENSITY_SLICE) --signoff $(SIGNOFF_OUT)/$(CURRENT_DENSITY_SLICE) \
	    --currents $(CURRENT_DENSITY_BAD)/ir --def $(BUILD)/$(CURRENT_DENSITY_SLICE)/final.def \
	    --tech-lef $(CURRENT_DENSITY_TECH_LEF) \
	    --tables $(foreach part,power nets,$(CURRENT_DENSITY_CORNERS:%=$(CURRENT_DENSITY_DIR)/$(CURRENT_DENSITY_SLICE)/$(part)_%.tsv)) \
	    --report $(CURRENT_DENSITY_BAD)/current_density.rpt > $(CURRENT_DENSITY_BAD)/check.log 2>&1; \
	status=$$?; read x y < $(CURRENT_DENSITY_BAD)/raised.txt; grep -E '^(FAIL|CURRENT DENSITY)' $(CURRENT_DENSITY_BAD)/check.log; \
	failures=$$(grep -c '^FAIL' $(CURRENT_DENSITY_BAD)/check.log); \
	if [ $$status -eq 1 ] && [ $$failures -eq 2 ] && \
	    [ $$(grep -c "^FAIL  via.*: 1 supply items over the limit.*VDD via .* at ($$x, $$y)" $(CURRENT_DENSITY_BAD)/check.log) -eq 2 ]; then \
	    echo "current density: fails on the via raised at ($$x, $$y), as it must"; \
	else echo "current density: did not fail on the via raised at ($$x, $$y) alone"; exit 1; fi

signoff: current-density
