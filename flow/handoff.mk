# Hand-off views of the final layout, in one folder

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff handoff-views handoff-test

handoff: handoff-views handoff-test

# The views are taken from the final layout as it stands and never rebuild
# it: the DEF beside the database stands for it, and make stops if it is
# missing. Each step prints its time.
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_STEM := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 4
FINAL_STEM := $(BUILD_DIR)/final/$(BLOCK)_final
PYTHON_EXE ?= python3
KIT_RCX_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
TYP_LIB_FILES := $(TYPICAL_LIB_FILES)
HANDOFF_ENV = FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
    KIT_RCX_DIR=$(KIT_RCX_DIR) TYP_LIB_FILES="$(TYP_LIB_FILES)"
TIMED = /usr/bin/time -f "handoff: $(1) took %e s"

$(HANDOFF_DIR)/%: TOOL_THREADS = $(HANDOFF_THREADS)

HANDOFF_VIEWS := $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).spef $(HANDOFF_STEM)_$(corner).lib)

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# GDS, already merged with the kit's cell and SRAM layouts
$(HANDOFF_STEM).gds: $(FINAL_STEM).gds
	@mkdir -p $(@D)
	@$(call TIMED,gds) cp $< $@

# Abstracts, netlists and parasitics from the router's database
VIEWS_PRODUCTS := $(HANDOFF_STEM).v $(HANDOFF_STEM)_pg.v $(HANDOFF_STEM)_typ.spef

$(HANDOFF_WORK)/views.done: $(FINAL_STEM).def flow/handoff_views.tcl
	@mkdir -p $(@D)
	@$(HANDOFF_ENV) $(call TIMED,abstracts netlists parasitics) $(LAYOUT) flow/handoff_views.tcl \
	    > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/views.log
	@touch $@ && touch -r $@ $(VIEWS_PRODUCTS)

$(VIEWS_PRODUCTS): $(HANDOFF_WORK)/views.done ;

# Abstract with obstructions per layer and the antenna figures of each pin
$(HANDOFF_STEM).lef: $(HANDOFF_WORK)/views.done flow/handoff_lef.py
	@$(call TIMED,lef) $(PYTHON_EXE) flow/handoff_lef.py --merged $(HANDOFF_WORK)/abstract_merged.lef \
	    --grid $(HANDOFF_WORK)/abstract_grid.lef --def $(FINAL_STEM).def --tech-lef $(TECH_LEF) \
	    --cell-lefs $(SC_LEF) $(ADDITIONAL_LEFS) --out $@

# Slow and fast parasitics: the typical ones scaled by the kit decks' spread
$(HANDOFF_STEM)_slow.spef $(HANDOFF_STEM)_fast.spef &: $(HANDOFF_WORK)/views.done flow/handoff_spef.py
	@$(call TIMED,spef corners) $(PYTHON_EXE) flow/handoff_spef.py $(HANDOFF_STEM)_typ.spef \
	    --decks $(foreach deck,min nom max,$(HANDOFF_WORK)/kit_$(deck).spef) \
	    --slow $(HANDOFF_STEM)_slow.spef --fast $(HANDOFF_STEM)_fast.spef

# Timing models of the functional mode, one session per corner
$(HANDOFF_STEM)_%.lib: $(HANDOFF_STEM)_%.spef flow/handoff_model.tcl flow/setup.tcl $(SDC_FILES)
	@$(HANDOFF_ENV) CORNERS=$* MODEL_SPEF=$< MODEL_LIB=$@ $(call TIMED,model $*) $(LAYOUT) flow/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	@grep -E '^  default|^mean clock|took' $(HANDOFF_WORK)/model_$*.log
