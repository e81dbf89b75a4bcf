# Fill stage: metal and device fill in the final GDS, and the density table

.PHONY: fill density check-fill

PYTHON_EXE ?= python3
FILL_STEM := $(BUILD_DIR)/final/$(BLOCK)_final
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
KIT_EXTRA_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/docs/extra_rules.md
FILL_THREADS = $(if $(filter 1 2 3 4 5,$(TOOL_THREADS)),$(TOOL_THREADS),6)
FILL_LAYOUT_ARGS = --def $(FILL_STEM).def --tech-lef $(TECH_LEF) --cell-lefs $(SC_LEF) --macro-lefs $(ADDITIONAL_LEFS)
FILL_INPUTS := $(FILL_STEM).gds $(FILL_STEM).def flow/fill.py flow/handoff_lef.py scripts/check_fill.py \
    $(KIT_RULES) $(KIT_EXTRA_RULES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) Makefile flow/config.mk

# FILL_FAULT=spacing puts one fill shape under the space rule and
# FILL_FAULT=macro one over a macro. Either must make the check fail; run
# them with FILL_DIR set to a folder of their own.
ifneq ($(filter-out spacing macro,$(FILL_FAULT)),)
$(error FILL_FAULT is spacing or macro, not '$(FILL_FAULT)')
endif

fill: $(FILL_GDS)

$(FILL_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FILL_INPUTS),$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)') $(FILL_FAULT))

# The fill is written under another name and takes its own name only after
# the check has passed
$(FILL_GDS): $(FILL_DIR)/inputs.sha256
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/fill.py --gds $(FILL_STEM).gds $(FILL_LAYOUT_ARGS) --rules $(KIT_RULES) \
	    --threads $(FILL_THREADS) $(if $(FILL_FAULT),--fault $(FILL_FAULT)) --out $(FILL_DIR)/$(BLOCK)_unchecked.gds \
	    > $(FILL_DIR)/fill.log 2>&1 || { tail -20 $(FILL_DIR)/fill.log; exit 1; }; \
	grep '^fill:' $(FILL_DIR)/fill.log; \
	echo "fill: took $$(( $$(date +%s) - start )) s with $(FILL_THREADS) threads"
	@$(MAKE) --no-print-directory check-fill CHECK_FILL_GDS=$(FILL_DIR)/$(BLOCK)_unchecked.gds
	@mv $(FILL_DIR)/$(BLOCK)_unchecked.gds $@

# The project's own fill check: place, size and spacing of every fill shape
CHECK_FILL_GDS ?= $(FILL_GDS)

check-fill:
	@mkdir -p $(FILL_DIR)
	@echo "check-fill: $(CHECK_FILL_GDS), log in $(FILL_DIR)/check_fill.log"
	@$(PYTHON_EXE) scripts/check_fill.py $(CHECK_FILL_GDS) $(FILL_LAYOUT_ARGS) --rules $(KIT_RULES) \
	    --extra-rules $(KIT_EXTRA_RULES) --threads $(FILL_THREADS) > $(FILL_DIR)/check_fill.log 2>&1 \
	    || { tail -30 $(FILL_DIR)/check_fill.log; exit 1; }
	@grep -E '^(PASS|FAIL|check-fill)' $(FILL_DIR)/check_fill.log

# Density of each counted layer before and after fill, against the kit's
# limits. The final GDS is only reported; the filled one must meet every
# limit. DENSITY_FAULT=LAYER leaves that layer's fill out of the table.
DENSITY_DIR ?= $(FILL_DIR)
DENSITY = $(PYTHON_EXE) scripts/density_table.py --rules $(KIT_RULES) --threads $(FILL_THREADS)

density:
	@test -f $(FILL_STEM).gds || { echo "FAIL density: no $(FILL_STEM).gds"; exit 1; }
	@test -f $(FILL_GDS) || { echo "FAIL density: no $(FILL_GDS), run make fill"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	@$(DENSITY) $(FILL_STEM).gds --title "(before fill)" --out $(DENSITY_DIR)/density_before --report-only
	@echo
	@$(DENSITY) $(FILL_GDS) --title "(after fill)" --out $(DENSITY_DIR)/density_after $(if $(DENSITY_FAULT),--fault $(DENSITY_FAULT))
