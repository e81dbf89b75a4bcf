# Proof that rtl/ equals a reference RTL set, such as the patched copy of a
# release. FOLD_REFERENCE is a folder holding rtl/, design.json and synth/.

FOLD_REFERENCE ?=
FOLD_DIR = $(BUILD_DIR)/fold_proof

# reference files, found below FOLD_REFERENCE whatever root design.json names
FOLD_REFERENCE_FILES = $(if $(FOLD_REFERENCE),$(shell python3 -c 'import json, sys; \
    design = json.load(open(sys.argv[1] + "/design.json")); \
    print(" ".join(sys.argv[1] + "/" + name[name.rfind("rtl/"):] for name in design["files"]))' $(FOLD_REFERENCE)))

.PHONY: equivalence-fold equivalence-fold-netlist equivalence-fold-reference fold-reference-check

fold-reference-check:
	@test -n "$(FOLD_REFERENCE)" || { echo "FOLD_REFERENCE is not set"; exit 1; }
	@test -n "$(FOLD_REFERENCE_FILES)" || { echo "no RTL file listed in $(FOLD_REFERENCE)/design.json"; exit 1; }
	@for file in $(FOLD_REFERENCE_FILES) $(FOLD_REFERENCE)/synth/$(BLOCK)_synth.v; do \
	    test -f $$file || { echo "missing $$file"; exit 1; }; \
	done

# Both directions: our synthesis against the reference RTL, and the
# reference's own synthesis against our RTL
equivalence-fold: equivalence-fold-netlist equivalence-fold-reference

equivalence-fold-netlist: fold-reference-check $(SYNTH_NETLIST)
	$(call run_equivalence,$(FOLD_DIR)/netlist,$(SYNTH_NETLIST),$(BUILD_DIR)/synth/stages,$(FOLD_REFERENCE_FILES))

equivalence-fold-reference: fold-reference-check
	$(call run_equivalence,$(FOLD_DIR)/reference,$(FOLD_REFERENCE)/synth/$(BLOCK)_synth.v,$(FOLD_REFERENCE)/synth/stages,$(RTL_FILES))
