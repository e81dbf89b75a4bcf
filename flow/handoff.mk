# Hand-off views of the final layout, in one folder

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff handoff-views handoff-test check-views check-lef-views check-timing-views

handoff: handoff-views handoff-test check-views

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

# Checks of the views. The LEF's pins against the GDS's pin shapes and
# labels, its outline against the die and its obstructions against the drawn
# metal. Then the port slacks of a wrapper that holds the block as a cell of
# its LEF and Liberty against those of the flat netlist with its parasitics,
# at each corner under the functional constraints. LEF_VIEW_FAULT (shift,
# layer, outline or obstruction) spoils the LEF in memory, and
# TIMING_VIEW_FAULT=1 gives each corner's wrapper another corner's model;
# each must make its check fail.
HANDOFF_CHECK := $(HANDOFF_DIR)/check

# A model error within the 50 ps hold uncertainty of the constraints stays
# covered at the chip, and it is under 1% of either clock period
VIEW_TOLERANCE_PS ?= 50
VIEW_LIBS_slow := $(SLOW_LIB_FILES)
VIEW_LIBS_typ := $(TYP_LIB_FILES)
VIEW_LIBS_fast := $(FAST_LIB_FILES)
VIEW_CHECK_ENV = DESIGN_NAME=$(DESIGN_NAME) SDC_FILE=$(SDC_FILE) VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS)

check-views: check-lef-views check-timing-views

check-lef-views: $(HANDOFF_STEM).lef $(HANDOFF_STEM).gds
	@$(call TIMED,lef check) $(PYTHON_EXE) scripts/check_lef_gds.py --lef $(HANDOFF_STEM).lef \
	    --gds $(HANDOFF_STEM).gds --def $(FINAL_STEM).def --map $(PLATFORM_DIR)/sg13g2.map \
	    $(if $(LEF_VIEW_FAULT),--fault $(LEF_VIEW_FAULT))

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF_STEM).v $(HANDOFF_STEM)_%.spef scripts/check_timing_views.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@$(VIEW_CHECK_ENV) VIEW_ROLE=flat VIEW_CORNER=$* VIEW_TABLE=$@.new \
	    VIEW_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    VIEW_NETLIST=$(HANDOFF_STEM).v VIEW_SPEF=$(HANDOFF_STEM)_$*.spef \
	    $(call TIMED,flat timing $*) $(LAYOUT_CHECK) scripts/check_timing_views.tcl \
	    > $(HANDOFF_CHECK)/flat_$*.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/flat_$*.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/flat_$*.log
	@mv $@.new $@

# The wrapper reads the corner's cell library for the ports' driving cell
check-timing-views: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_STEM)_$(corner).lib)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    model=$$corner; \
	    if [ -n "$(TIMING_VIEW_FAULT)" ]; then model=$$([ $$corner = slow ] && echo fast || echo slow); fi; \
	    case $$corner in slow) libs="$(VIEW_LIBS_slow)";; typ) libs="$(VIEW_LIBS_typ)";; fast) libs="$(VIEW_LIBS_fast)";; esac; \
	    $(VIEW_CHECK_ENV) VIEW_ROLE=model VIEW_CORNER=$$corner VIEW_TABLE=$(HANDOFF_CHECK)/flat_$$corner.txt \
	        VIEW_LEFS="$(TECH_LEF) $(HANDOFF_STEM).lef" VIEW_LIBS="$${libs%% *} $(HANDOFF_STEM)_$$model.lib" \
	        $(LAYOUT_CHECK) scripts/check_timing_views.tcl > $(HANDOFF_CHECK)/model_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|timing-views)' $(HANDOFF_CHECK)/model_$$corner.log | grep -v '^FAIL port'; \
	    echo "timing-views $$corner: $$(grep -c '^FAIL port' $(HANDOFF_CHECK)/model_$$corner.log) port checks outside the tolerance"; \
	done; exit $$status
