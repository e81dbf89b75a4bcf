# Build of vdb_top: synthesis, floorplan, scan and placement, with checks

include flow/config.mk
include tools/tools.mk

THREADS := 8
TOOL_THREADS := $(THREADS)
BUILD_DIR ?= build/vdb
DESIGN_JSON ?= design.json
export BUILD_DIR THREADS

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_COMMON := flow/config.mk flow/setup.tcl Makefile tools/tools.mk

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(BLOCK)_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/$(BLOCK)_floorplan.odb
SCAN_REPLACE_DB := $(BUILD_DIR)/scan_replace/$(BLOCK)_scan_replace.odb
PDN_DB := $(BUILD_DIR)/pdn/$(BLOCK)_pdn.odb
PLACE_INITIAL_DB := $(BUILD_DIR)/place_initial/$(BLOCK)_place_initial.odb
SPARES_DB := $(BUILD_DIR)/spares/$(BLOCK)_spares.odb
SCAN_STITCH_DB := $(BUILD_DIR)/scan_stitch/$(BLOCK)_scan_stitch.odb
PLACE_DB := $(BUILD_DIR)/place/$(BLOCK)_place.odb
PLACE_DEF := $(PLACE_DB:.odb=.def)
PLACE_NETLIST := $(PLACE_DB:.odb=.v)
CTS_DB := $(BUILD_DIR)/cts/$(BLOCK)_cts.odb
ROUTE_DB := $(BUILD_DIR)/route/$(BLOCK)_route.odb
ECO_DB := $(BUILD_DIR)/eco/$(BLOCK)_eco.odb
FINAL_DB := $(BUILD_DIR)/final/$(BLOCK)_final.odb
# GDS with metal and device fill (flow/fill.mk)
FILL_DIR ?= $(BUILD_DIR)/fill
FILL_GDS = $(FILL_DIR)/$(BLOCK)_filled.gds

.PHONY: test function synth floorplan spares place cts route eco final signoff checks-base chains-final ci chains check-floorplan equivalence early stage-figures FORCE

# The test command of CI: the function checks, the review bench on the RTL,
# then the flow through placement
test: function review-rtl ci

# Lock, design description, testbench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/vdb.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/function

synth: $(SYNTH_NETLIST)
	@python3 scripts/chain_balance.py --report-only $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

spares: $(SPARES_DB)

place: $(PLACE_DB)

cts: $(CTS_DB)

route: $(ROUTE_DB)

eco: $(ECO_DB)

# Final database, DEF, netlist, SPEF, GDS and picture
final: $(FINAL_DB)

# The release is the base layout: make signoff builds it and its fill, runs
# its whole sign-off on the filled GDS, every own check and hand-off check
# on it, and the metal-only ECO stage with no patch, which must leave the
# base as it is, and on its test patch with new registers (flow/metal_eco.mk).
# Then every check must fail on its bad input (flow/bad_inputs.mk).
# The sign-off runs beside the other parts on SIGNOFF_JOBS threads, since
# most of its time goes into the kit's DRC on one core, and its report is
# printed when it ends. Every part runs, and the target fails if any of them
# failed. At the end it lists each part's verdict with the folder that holds
# its results, also kept in RELEASE_SUMMARY.
FINAL_NETLIST := $(FINAL_DB:.odb=.v)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 6
SIGNOFF_LOG = build/signoff/vdb.log
RELEASE_SUMMARY = $(LAYOUT_CHECK_DIR)/release.txt

signoff: $(FINAL_DB) $(FILL_GDS)
	@mkdir -p $(LAYOUT_CHECK_DIR) $(dir $(SIGNOFF_LOG))
	@rm -f $(RELEASE_SUMMARY); status=0; \
	part() { what=$$1; results=$$2; shift 2; \
	    if "$$@"; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '%-32s %-5s %s\n' "$$what" $$verdict "$$results" >> $(RELEASE_SUMMARY); }; \
	part "sign-off, base layout" "build/signoff/vdb $(SIGNOFF_LOG)" \
	    signoff run signoff/vdb.toml -j $(SIGNOFF_JOBS) --out build/signoff/vdb $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & \
	sign_off=$$!; \
	part "own checks, base layout" "$(LAYOUT_CHECK_DIR) $(HANDOFF_DIR) $(HANDOFF_WORK_DIR)" \
	    $(MAKE) --no-print-directory checks-base; \
	part "ECO stage with no patch" $(ECO_DIR) $(MAKE) --no-print-directory check-eco-unchanged; \
	part "ECO stage on its test patch" "$(ECO_TEST_DIR)/metal_eco $(ECO_TEST_CHECK_DIR)" \
	    $(MAKE) --no-print-directory check-eco-spare-test; \
	part "bad inputs, base layout" $(BAD_INPUT_DIR) $(MAKE) --no-print-directory check-bad-inputs; \
	wait $$sign_off; \
	echo "Sign-off of the base layout ($(SIGNOFF_LOG)):"; \
	cat $(SIGNOFF_LOG); \
	grep -q ' FAIL ' $(RELEASE_SUMMARY) && status=1; \
	echo "Release run of $(FINAL_DB):"; \
	cat $(RELEASE_SUMMARY); \
	echo "Own checks of the base layout ($(LAYOUT_CHECK_DIR)/verdicts.txt):"; \
	cat $(LAYOUT_CHECK_DIR)/verdicts.txt; \
	exit $$status

# The project's own checks and the hand-off views of the base layout. Every
# check runs, and its verdict goes into verdicts.txt of the layout's check
# folder, $(2).
OWN_CHECKS := check-floorplan chains-final check-reset check-review check-ir-shift check-clocks density fill-timing handoff

define own_checks
	@mkdir -p $(2)
	@+rm -f $(2)/verdicts.txt; status=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(1); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '%-16s %s\n' $$check $$verdict >> $(2)/verdicts.txt; \
	done; \
	cat $(2)/verdicts.txt; exit $$status
endef

checks-base: $(FINAL_DB)
	$(call own_checks,CHECK_NETLIST=$(FINAL_NETLIST),$(LAYOUT_CHECK_DIR))

chains-final: $(FINAL_DB)
	python3 scripts/chain_balance.py $(FINAL_NETLIST)

ci: place check-floorplan equivalence early

chains: $(SYNTH_NETLIST)
	python3 scripts/chain_balance.py $(SYNTH_NETLIST)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	START_DEF=$(PDN_DB:.odb=.def) SPARES_RECORD=$(BUILD_DIR)/spares/spares.txt openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	PLACE_DEF=$(PLACE_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	python3 scripts/chain_balance.py $(PLACE_NETLIST)

# Results of every check of a layout go below LAYOUT_CHECK_DIR, by default
# the check folder of the build. The metal-only ECO and its spare test pass
# folders of their own (flow/metal_eco.mk), so they never overwrite the base
# layout's results.
LAYOUT_CHECK_DIR ?= $(BUILD_DIR)/check

# Simulation checks: scan shift and memory BIST on a netlist, reset on the RTL
# and a netlist. CHECK_NETLIST may name the routed netlist. The scan shift
# takes its chains from the hand-off scan description, which is written from
# the final netlist, and memory BIST runs the sequence of the test procedure.
# SCAN_FAULT (chain, enable or order), BIST_FAULT=1 and RESET_FAULT (a patch
# of tests/faults) run a check on a deliberately bad input, which it must fail.
CHECK_NETLIST ?= $(PLACE_NETLIST)
SCAN_CHAINS ?= $(BUILD_DIR)/handoff/test/$(BLOCK)_scan_chains.json
BIST_PROCEDURE ?= doc/test_procedure.rst
CHECK_SIMULATION = python3 scripts/check_simulation.py --simulate '$(call SIMULATE_BENCH,{sources},{top})'

.PHONY: check-scan check-bist check-reset

check-scan: $(CHECK_NETLIST) $(SCAN_CHAINS)
	$(CHECK_SIMULATION) --out $(LAYOUT_CHECK_DIR)/scan$(if $(SCAN_FAULT),_fault) \
	    scan --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

check-bist: $(CHECK_NETLIST) $(BIST_PROCEDURE)
	$(CHECK_SIMULATION) --out $(LAYOUT_CHECK_DIR)/bist$(if $(BIST_FAULT),_fault) \
	    bist --netlist $(CHECK_NETLIST) --procedure $(BIST_PROCEDURE) $(if $(BIST_FAULT),--fault)

check-reset: $(CHECK_NETLIST)
	$(CHECK_SIMULATION) --out $(LAYOUT_CHECK_DIR)/reset$(if $(RESET_FAULT),_fault) \
	    reset --netlist $(CHECK_NETLIST) $(if $(RESET_FAULT),--fault $(RESET_FAULT))

# Review bench on a netlist, by default the final one as it stands, which
# this check never rebuilds, and on the RTL (rtl/, or with REVIEW_RTL=FOLDER
# the copy in that folder, such as $(BUILD_DIR)/metal_eco). The cases are
# those of the bench's case list, and every one runs and must pass.
REVIEW_ALL_CASES := $(shell sed -n 's/^ *"\([a-z0-9_]*\)": run_.*/\1/p' tb/vdb_review_tb.sv)
REVIEW_CASES ?= $(REVIEW_ALL_CASES)
REVIEW_RTL ?=
REVIEW_DIR = $(LAYOUT_CHECK_DIR)/review

.PHONY: check-review review-rtl

check-review: CHECK_NETLIST = $(FINAL_NETLIST)
check-review:
	$(CHECK_SIMULATION) --out $(REVIEW_DIR)_netlist review --netlist $(CHECK_NETLIST) --cases $(REVIEW_CASES)

review-rtl:
	$(CHECK_SIMULATION) --out $(REVIEW_DIR)_rtl$(if $(REVIEW_RTL),_copy) review --rtl $(or $(REVIEW_RTL),.) --cases $(REVIEW_CASES)

# Layout checks on the final layout as it stands, which they never rebuild.
# IR drop in shift with random scan data at the typical corner, then a
# vectorless functional estimate that is printed but not judged, and the
# clock trees per root in both modes at both corners. IR_LIMIT_PCT tightens
# the 2% limit and CLOCK_SKEW_PS the 300 ps skew bound, and CLOCK_FAULT=buffer
# removes one leaf buffer of the group A tree in memory. Each of them must
# make its check fail. IR_TAPS=N feeds each rail from its first N taps only,
# the north ones first and from the west.
LAYOUT_CHECK = openroad -exit -no_init -no_splash -threads 4
CHECK_DEF ?= $(BUILD_DIR)/final/$(BLOCK)_final.def
CHECK_SPEF ?= $(BUILD_DIR)/final/$(BLOCK)_final.spef
TYPICAL_LIB_FILES ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(KIT_DIR)/sg13g2_sram/lib/$(MACRO_MASTER)_typ_1p20V_25C.lib
CHECK_RESULTS = grep -E '^(PASS|FAIL|ir-|estimate|clocks)'

.PHONY: check-ir-shift check-clocks

check-ir-shift:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@echo "IR drop of $(CHECK_DEF) with $(CHECK_SPEF), logs in $(LAYOUT_CHECK_DIR)/ir_*.log"
	@status=0; for mode in shift func; do \
	    IR_MODE=$$mode IR_DEF=$(CHECK_DEF) IR_SPEF=$(CHECK_SPEF) IR_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	    IR_TAPS=$(IR_TAPS) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_OUT=$(LAYOUT_CHECK_DIR)/ir_$$mode \
	    $(LAYOUT_CHECK) scripts/check_ir_shift.tcl > $(LAYOUT_CHECK_DIR)/ir_$$mode.log 2>&1 || [ $$mode = func ] || status=1; \
	    $(CHECK_RESULTS) $(LAYOUT_CHECK_DIR)/ir_$$mode.log; \
	done; exit $$status

check-clocks:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@echo "Clock trees of $(CHECK_DEF) with $(CHECK_SPEF), logs in $(LAYOUT_CHECK_DIR)/clocks_*.log"
	@status=0; for corner in $(TIMING_CORNERS); do for mode in func shift; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(CHECK_SPEF) \
	    CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_FAULT=$(CLOCK_FAULT) \
	    $(LAYOUT_CHECK) scripts/check_clock_tree.tcl > $(LAYOUT_CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    $(CHECK_RESULTS) $(LAYOUT_CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

# Cells by kind, area, slack and a power estimate of one stage's database,
# for judging a change before routing
STAGE ?= cts
stage-figures:
	python3 scripts/cell_kinds.py $(BUILD_DIR)/$(STAGE)/$(BLOCK)_$(STAGE).def
	INPUT_DB=$(BUILD_DIR)/$(STAGE)/$(BLOCK)_$(STAGE).odb CORNERS="$(TIMING_CORNERS)" $(LAYOUT) scripts/stage_figures.tcl \
	    > $(BUILD_DIR)/$(STAGE)/figures.log 2>&1 || { tail -20 $(BUILD_DIR)/$(STAGE)/figures.log; exit 1; }
	@sed -n '/^stage /,$$p' $(BUILD_DIR)/$(STAGE)/figures.log | grep -v WARNING

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(PLACE_NETLIST)
	$(call run_equivalence,$(BUILD_DIR)/equivalence,$(PLACE_NETLIST),$(BUILD_DIR)/synth/stages,$(RTL_FILES))

# Constraints and taps of the placed design in every mode
early: $(PLACE_DEF)
	signoff run signoff/vdb.toml --early $(PLACE_DEF) --out build/signoff/early

# Content stamps: a stage runs again only when the content of its inputs,
# its settings or a tool version changes
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTHESIS_VERSION) $(THREADS))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	$(SYNTHESIZE) $(DESIGN_JSON) $@ $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/domains.rpt

# Layout stages, one script each, with a checkpoint in build/vdb/STAGE
define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha256: $(3) FORCE
	$$(call stamp,$(3) $(2) $(STAGE_COMMON) $(SDC_FILES),$(LAYOUT_VERSION) $(THREADS) $(5))

$(BUILD_DIR)/$(1)/$(BLOCK)_$(1).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	$(4) $(LAYOUT) $(2) > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST) $(PIN_POSITIONS),NETLIST=$(SYNTH_NETLIST)))
$(eval $(call layout_stage,scan_replace,flow/scan_replace.tcl,$(FLOORPLAN_DB),INPUT_DB=$(FLOORPLAN_DB)))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(SCAN_REPLACE_DB),INPUT_DB=$(SCAN_REPLACE_DB)))
$(eval $(call layout_stage,place_initial,flow/place.tcl,$(PDN_DB),INPUT_DB=$(PDN_DB) STAGE=place_initial))
$(eval $(call layout_stage,spares,flow/spares.tcl,$(PLACE_INITIAL_DB),INPUT_DB=$(PLACE_INITIAL_DB),spare clusters $(SPARE_CLUSTERS)))
$(eval $(call layout_stage,scan_stitch,flow/scan_stitch.tcl,$(SPARES_DB),INPUT_DB=$(SPARES_DB)))
$(eval $(call layout_stage,place,flow/place.tcl,$(SCAN_STITCH_DB),INPUT_DB=$(SCAN_STITCH_DB) STAGE=place))

# From the clock tree on, every mode is timed at the slow and fast corners
$(eval $(call layout_stage,cts,flow/cts.tcl,$(PLACE_DB),INPUT_DB=$(PLACE_DB) CORNERS="$(TIMING_CORNERS)"))
$(eval $(call layout_stage,route,flow/route.tcl,$(CTS_DB),INPUT_DB=$(CTS_DB) CORNERS="$(TIMING_CORNERS)"))
$(eval $(call layout_stage,eco,flow/eco.tcl,$(ROUTE_DB),INPUT_DB=$(ROUTE_DB) CORNERS="$(TIMING_CORNERS)"))
$(eval $(call layout_stage,final,flow/finish.tcl,$(ECO_DB) flow/stream.py flow/layout_view.py,INPUT_DB=$(ECO_DB) CORNERS="$(TIMING_CORNERS)"))

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DB) ;

include flow/fill.mk flow/handoff.mk flow/handoff_test.mk flow/metal_eco.mk flow/compare.mk flow/fold_proof.mk flow/fill_timing.mk \
    flow/bad_inputs.mk

FORCE:
