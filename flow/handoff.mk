# Hand-off views of the final layout, in one folder

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff handoff-views check-views check-lef-views check-timing-views

# Views, models and stand-alone constraints are built and compared two jobs
# at a time, each job on HANDOFF_THREADS. The simulations of handoff-test
# follow without its constraint comparison, which the first step has run.
# Every part runs, and the target fails if any of them failed.
HANDOFF_JOBS := 2

handoff:
	@status=0; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory handoff-simulations || status=1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) check-views || status=1; \
	exit $$status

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

HANDOFF_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).spef) $(HANDOFF_MODELS)

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# GDS with its fill, already merged with the kit's cell and SRAM layouts. The
# ECO's checks name the ECO's filled GDS.
HANDOFF_GDS ?= $(BUILD_DIR)/fill/$(BLOCK)_filled.gds

$(HANDOFF_STEM).gds: $(HANDOFF_GDS)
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
	    --def $(FINAL_STEM).def --tech-lef $(TECH_LEF) \
	    --cell-lefs $(SC_LEF) $(ADDITIONAL_LEFS) --out $@

# Slow and fast parasitics: the typical ones scaled by the kit decks' spread
$(HANDOFF_STEM)_slow.spef $(HANDOFF_STEM)_fast.spef &: $(HANDOFF_WORK)/views.done flow/handoff_spef.py
	@$(call TIMED,spef corners) $(PYTHON_EXE) flow/handoff_spef.py $(HANDOFF_STEM)_typ.spef \
	    --decks $(foreach deck,min nom max,$(HANDOFF_WORK)/kit_$(deck).spef) \
	    --slow $(HANDOFF_STEM)_slow.spef --fast $(HANDOFF_STEM)_fast.spef

# Timing models by mode, one session per mode and corner, from the mode's own
# constraints. test_mode stays at 1 in both test models: it selects the clock
# at every root, so it is a static pin without timing arcs.
define model_corner
$(HANDOFF_STEM)_%_$(1).lib: $(HANDOFF_STEM)_$(1).spef flow/handoff_model.tcl flow/setup.tcl $(SDC_FILES)
	@$$(HANDOFF_ENV) CORNERS=$(1) MODEL_MODE=$$* MODEL_SPEF=$$< MODEL_LIB=$$@ \
	    $$(call TIMED,model $$* $(1)) $$(LAYOUT) flow/handoff_model.tcl \
	    > $$(HANDOFF_WORK)/model_$$*_$(1).log 2>&1 || { tail -20 $$(HANDOFF_WORK)/model_$$*_$(1).log; exit 1; }
	@grep -E '^  default|^mean clock|took' $$(HANDOFF_WORK)/model_$$*_$(1).log | sed 's/^/$$* $(1): /'
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_corner,$(corner))))

# Checks of the views. The LEF's pins against the GDS's pin shapes and
# labels, its outline against the die, its cover of Metal1 to Metal5 against
# the drawn metal and fill and the access of every signal pin from its edge,
# and the cover of the grid layers against their straps and fill. Then, for every mode
# and corner, the port slacks of a wrapper that holds the block as a cell of
# its LEF and that mode's Liberty against those of the flat netlist with its
# parasitics, both under the mode's own constraints that the model was
# written from, and the model's arcs against the scan chains.
# LEF_VIEW_FAULT (shift, layer, outline, obstruction, uncover, cover-pin,
# antenna-area or antenna-layer) spoils the LEF in memory: uncover opens the
# Metal3 cover over one wire and cover-pin closes the first signal pin's
# access. TIMING_VIEW_FAULT=corner gives each wrapper the model of another
# corner and TIMING_VIEW_FAULT=mode that of another mode. Each must make its
# check fail.
HANDOFF_CHECK := $(HANDOFF_DIR)/check
SCAN_DESCRIPTION := $(HANDOFF_DIR)/test/$(BLOCK)_scan_chains.json

ifneq ($(filter-out corner mode,$(TIMING_VIEW_FAULT)),)
$(error TIMING_VIEW_FAULT is corner or mode, not '$(TIMING_VIEW_FAULT)')
endif

# A model error within the 50 ps hold uncertainty of the constraints stays
# covered at the chip, and it is under 1% of either clock period
VIEW_TOLERANCE_PS ?= 50
VIEW_LIBS_slow := $(SLOW_LIB_FILES)
VIEW_LIBS_typ := $(TYP_LIB_FILES)
VIEW_LIBS_fast := $(FAST_LIB_FILES)
VIEW_CHECK_ENV = DESIGN_NAME=$(DESIGN_NAME) VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS)
VIEW_CASES := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
VIEW_FAULT_CORNER_slow := fast
VIEW_FAULT_CORNER_typ := slow
VIEW_FAULT_CORNER_fast := slow
# The func and mbist models agree within the tolerance, so the mode fault
# swaps a functional mode with a test mode
VIEW_FAULT_MODE_func := shift
VIEW_FAULT_MODE_mbist := capture
VIEW_FAULT_MODE_shift := func
VIEW_FAULT_MODE_capture := mbist

.PHONY: $(addprefix check-timing-view-,$(VIEW_CASES))

check-views: check-lef-views check-timing-views

check-lef-views: $(HANDOFF_STEM).lef $(HANDOFF_STEM).gds
	@$(call TIMED,lef check) $(PYTHON_EXE) scripts/check_lef_gds.py --lef $(HANDOFF_STEM).lef \
	    --gds $(HANDOFF_STEM).gds --def $(FINAL_STEM).def --map $(PLATFORM_DIR)/sg13g2.map \
	    --tech-lef $(TECH_LEF) --cell-lefs $(SC_LEF) $(ADDITIONAL_LEFS) $(if $(LEF_VIEW_FAULT),--fault $(LEF_VIEW_FAULT))

# Each case writes its verdict, so that every case runs and reports under
# make -j before the summary judges them all. A case that can't run leaves
# FAIL.
VIEW_SUFFIX := $(if $(TIMING_VIEW_FAULT),_$(TIMING_VIEW_FAULT)_fault)
view_model = $(HANDOFF_STEM)_$(if $(filter mode,$(TIMING_VIEW_FAULT)),$(VIEW_FAULT_MODE_$(1)),$(1))_$(if \
    $(filter corner,$(TIMING_VIEW_FAULT)),$(VIEW_FAULT_CORNER_$(2)),$(2)).lib

define view_case
$(HANDOFF_CHECK)/flat_$(1)_$(2).txt: $(HANDOFF_STEM).v $(HANDOFF_STEM)_$(2).spef scripts/check_timing_views.tcl \
    $(SDC_FILES)
	@mkdir -p $$(@D)
	@$$(VIEW_CHECK_ENV) VIEW_ROLE=flat VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_TABLE=$$@.new \
	    VIEW_SDC=constraints/$(BLOCK)_$(1).sdc \
	    VIEW_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)" VIEW_LIBS="$$(VIEW_LIBS_$(2))" \
	    VIEW_NETLIST=$$(HANDOFF_STEM).v VIEW_SPEF=$$(HANDOFF_STEM)_$(2).spef \
	    $$(call TIMED,flat timing $(1) $(2)) $$(LAYOUT_CHECK) scripts/check_timing_views.tcl \
	    > $$(HANDOFF_CHECK)/flat_$(1)_$(2).log 2>&1 || { tail -20 $$(HANDOFF_CHECK)/flat_$(1)_$(2).log; exit 1; }
	@tail -1 $$(HANDOFF_CHECK)/flat_$(1)_$(2).log
	@mv $$@.new $$@

# The wrapper, written beside its log, reads the corner's cell library for
# the ports' driving cell
check-timing-view-$(1)_$(2): VIEW_MODEL = $(call view_model,$(1),$(2))
check-timing-view-$(1)_$(2): VIEW_LOG = $$(HANDOFF_CHECK)/model_$(1)_$(2)$$(VIEW_SUFFIX).log
check-timing-view-$(1)_$(2): $(HANDOFF_CHECK)/flat_$(1)_$(2).txt $(call view_model,$(1),$(2)) $$(SCAN_DESCRIPTION) \
    scripts/model_arcs.py
	@echo FAIL > $$(VIEW_LOG:.log=.verdict)
	@status=0; libs="$$(VIEW_LIBS_$(2))"; \
	$$(VIEW_CHECK_ENV) VIEW_ROLE=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_TABLE=$$< \
	    VIEW_SDC=constraints/$(BLOCK)_$(1).sdc VIEW_WRAPPER=$$(VIEW_LOG:.log=_wrapper.v) \
	    VIEW_LEFS="$$(TECH_LEF) $$(HANDOFF_STEM).lef" VIEW_LIBS="$$$${libs%% *} $$(VIEW_MODEL)" \
	    $$(call TIMED,model check $(1) $(2)) $$(LAYOUT_CHECK) scripts/check_timing_views.tcl > $$(VIEW_LOG) 2>&1 || status=1; \
	$$(PYTHON_EXE) scripts/model_arcs.py $$(VIEW_MODEL) --mode $(1) --chains $$(SCAN_DESCRIPTION) >> $$(VIEW_LOG) 2>&1 || status=1; \
	if [ $$$$status = 0 ]; then echo PASS > $$(VIEW_LOG:.log=.verdict); fi
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_case,$(mode),$(corner)))))

check-timing-views: $(addprefix check-timing-view-,$(VIEW_CASES))
	@status=0; for case in $(VIEW_CASES); do \
	    log=$(HANDOFF_CHECK)/model_$${case}$(VIEW_SUFFIX).log; \
	    grep -E '^(PASS|FAIL|timing-views|model-arcs|handoff)' $$log | grep -v -E '^FAIL port|^model-arcs .*\.lib'; \
	    echo "timing-views $$case: $$(grep -c '^FAIL port' $$log) port checks outside the tolerance, $$(cat $${log%.log}.verdict)"; \
	    grep -q PASS $${log%.log}.verdict || status=1; \
	done; exit $$status
