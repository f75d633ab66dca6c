# EXTRACTION AGREEMENT
# The slice's final layout timed on the flow's extraction, which its timing views and the hand-off's
# SPEF carry, and on sign-off's, in every mode at the slow and fast corners. The worst setup and hold
# paths, of the whole slice and between its own registers, must agree within the limit that
# scripts/extraction_agreement.tcl sets.
AGREEMENT_DIR := $(BUILD)/extraction_agreement
AGREEMENT_MODES := func mbist shift
AGREEMENT_CORNERS := ss_100C_1v60 ff_n40C_1v95
# Sign-off's SPEF comes from the slice's whole sign-off run, or from the folder of another run of
# the slice's configuration that held the timing checks, named by AGREEMENT_SIGNOFF.
AGREEMENT_SIGNOFF ?= $(SIGNOFF_OUT)/pbc_slice
AGREEMENT_NEEDS := $(if $(filter $(SIGNOFF_OUT)/pbc_slice,$(AGREEMENT_SIGNOFF)),slice-signoff-run)

# agreement(MODE,CORNER,FLOW SPEF,RESULT)
agreement = LEVEL=pbc_slice MACRO_LEFS= MACRO_LIBS= AGREE_MODE=$(1) AGREE_CORNER=$(2) AGREE_DEF=$(SLICE_DIR)/final.def \
    AGREE_FLOW_SPEF=$(3) AGREE_SIGNOFF_SPEF=$(AGREEMENT_SIGNOFF)/parasitics/$(2).spef AGREE_REPORT=$(4).rpt \
    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/extraction_agreement.tcl > $(4).log 2>&1

.PHONY: extraction-agreement extraction-agreement-bad
extraction-agreement: $(SLICE_DIR)/views.stamp $(AGREEMENT_NEEDS)
	@rm -rf $(AGREEMENT_DIR)/good && mkdir -p $(AGREEMENT_DIR)/good
	@failed=0; \
	for mode in $(AGREEMENT_MODES); do \
	    for corner in $(AGREEMENT_CORNERS); do \
	        result=$(AGREEMENT_DIR)/good/$${mode}_$${corner}; \
	        $(call agreement,$$mode,$$corner,$(SLICE_DIR)/views/pbc_slice_$$corner.spef,$$result) \
	            || { failed=1; tail -n 3 $$result.log; }; \
	        [ -f $$result.rpt ] && sed -n '1p;/^check/,$$p' $$result.rpt; \
	    done; \
	done; \
	exit $$failed

# The fast corner's SPEF given as the slow corner's must fail on the limit, not on a missing file.
extraction-agreement-bad: $(SLICE_DIR)/views.stamp $(AGREEMENT_NEEDS)
	@rm -rf $(AGREEMENT_DIR)/bad && mkdir -p $(AGREEMENT_DIR)/bad
	@result=$(AGREEMENT_DIR)/bad/func_ss_100C_1v60; \
	if $(call agreement,func,ss_100C_1v60,$(SLICE_DIR)/views/pbc_slice_ff_n40C_1v95.spef,$$result); then \
	    echo "extraction agreement: the fast corner's SPEF passed at ss"; exit 1; \
	fi; \
	grep -q "differ by more than" $$result.log || { echo "extraction agreement: failed otherwise than on the limit"; tail -n 5 $$result.log; exit 1; }; \
	sed -n '1p;/^check/,$$p' $$result.rpt; \
	echo "extraction agreement: the fast corner's SPEF at ss fails, as it must"
