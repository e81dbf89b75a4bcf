# Every check's bad input, run once on one build

# Results go below the build's check folder, one folder per switch, so a
# good check's results are never overwritten. The ECO layout is checked with
# make check-bad-inputs-eco, which passes ECO_CHECKS as checks-eco does.
BAD_INPUT_DIR ?= $(LAYOUT_CHECK_DIR)/bad_inputs
BAD_OUT = $(BAD_INPUT_DIR)/$*

# Each check below runs on at most 4 threads, so THREADS / 4 of them run
# side by side
BAD_INPUT_THREADS := 4
BAD_INPUT_JOBS := $(shell expr $(THREADS) / $(BAD_INPUT_THREADS) \| 1)

# One line per switch: name, make goal with the switch, the failure line the
# check prints itself (extended regular expression without commas), and the
# files it needs. Each needed file must exist beforehand and is passed to make
# with -o, so a bad-input run never rebuilds anything of the good flow.
# $$(BAD_OUT) is the switch's own folder. BAD_INPUTS="scan-chain bist" on the
# command line runs only those.
BAD_INPUTS :=
define bad_input_lines
BAD_INPUTS += $(1)
bad_goal.$(1) = $(2)
bad_shows.$(1) = $(3)
bad_needs.$(1) = $(4)
endef
bad_input = $(eval $(call bad_input_lines,$(1),$(2),$(3),$(4)))

# Files the switches need
SCAN_NEEDS = $(SCAN_NETLIST) $(SCAN_DESCRIPTION)
SCAN_GOAL = check-scan CHECK_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_DESCRIPTION)
VIEW_NEEDS = $(foreach case,$(VIEW_CASES),$(HANDOFF_CHECK)/flat_$(case).txt) $(HANDOFF_MODELS) \
    $(HANDOFF_STEM).lef $(SCAN_DESCRIPTION)
SDC_NEEDS = $(HANDOFF_SDC) $(SCAN_NETLIST) $(foreach corner,$(SDC_CORNERS),$(HANDOFF_STEM)_$(corner).spef)
LEF_NEEDS = $(HANDOFF_STEM).lef $(HANDOFF_STEM).gds $(FINAL_STEM).def
COVERAGE_NEEDS = $(SCAN_NEEDS) $(FAULT_PATTERNS) $(FAULT_EXPECTED) $(FAULT_SIMULATOR) $(FAULT_SPARES) $(FAULT_SPARES_USED)
FLOORPLAN_DEF := $(FLOORPLAN_DB:.odb=.def)
UNIT_NETLIST ?= $(CAPTURE_REFERENCE)

# Longest first, so the last ones to finish are short. The stand-alone
# constraints are compared one session a thread.
$(call bad_input,sdc-offset,check-handoff-sdc -j $(BAD_INPUT_THREADS) SDC_FAULT=offset HANDOFF_WORK_DIR=$$(BAD_OUT),check_sdc: FAIL,$(SDC_NEEDS))
$(call bad_input,sdc-corner,check-handoff-sdc -j $(BAD_INPUT_THREADS) SDC_FAULT=corner HANDOFF_WORK_DIR=$$(BAD_OUT),check_sdc: FAIL,$(SDC_NEEDS))

# Fill check and density table. The fill runs write into the switch's own
# folder, and the density table gets the fill without its Metal3 shapes, or
# parasitics in place of a layout.
FILL_NEEDS = $(FINAL_DB) $(FILL_STEM).gds $(FILL_STEM).def
$(call bad_input,fill-spacing,fill FILL_FAULT=spacing FILL_DIR=$$(BAD_OUT),^FAIL check-fill: .*Metal2 M2Fil\.b,$(FILL_NEEDS))
$(call bad_input,fill-macro,fill FILL_FAULT=macro FILL_DIR=$$(BAD_OUT),^FAIL check-fill: .*Metal3 over a macro,$(FILL_NEEDS))
$(call bad_input,density-layer,density DENSITY_FAULT=Metal3 DENSITY_DIR=$$(BAD_OUT),^FAIL density: Metal3 outside,$(FILL_STEM).gds $(FILL_GDS))
$(call bad_input,density-file,density FILL_GDS=$(FILL_STEM).spef DENSITY_DIR=$$(BAD_OUT),^FAIL density: cannot read,$(FILL_STEM).gds $(FILL_STEM).spef)

# Layout checks of the final layout
$(call bad_input,ir-limit,check-ir-shift IR_LIMIT_PCT=0.2 LAYOUT_CHECK_DIR=$$(BAD_OUT),^FAIL ir-shift: V(DD|SS) worst drop,$(CHECK_DEF) $(CHECK_SPEF))
$(call bad_input,clock-skew,check-clocks CLOCK_SKEW_PS=50 LAYOUT_CHECK_DIR=$$(BAD_OUT),^FAIL skew ,$(CHECK_DEF) $(CHECK_SPEF))
$(call bad_input,clock-buffer,check-clocks CLOCK_FAULT=buffer LAYOUT_CHECK_DIR=$$(BAD_OUT),^FAIL clocks .* flops on a root,$(CHECK_DEF) $(CHECK_SPEF))

# Timing with the GDS's fill, with no fill loaded and with a slack bar above
# the fast corner's hold slack
$(call bad_input,fill-unseen,fill-timing FILL_TIMING_FAULT=unseen FILL_TIMING_DIR=$$(BAD_OUT),^FAIL fill-timing: the extraction did not see the fill,$(FILL_GDS) $(FINAL_DB))
$(call bad_input,fill-slack,fill-timing FILL_SLACK_MIN_NS=1 FILL_TIMING_DIR=$$(BAD_OUT),^FAIL fill-timing: [1-9][0-9]* slacks with fill below,$(FILL_GDS) $(FINAL_DB))

# Metal-only ECO stage. With no patch in eco/ no load moves, so the patch
# check gets a one-gate test patch in a stage folder of its own. With no
# patch at all the load fault has nothing to leave behind and must say so.
# Held to the unfilled base GDS, the ECO's fill must be found to differ.
$(call bad_input,eco-load,metal-eco-patch ECO_FAULT=load ECO_DIR=$$(BAD_OUT) ECO_PATCHES=tests/faults/eco_read_idle.patch THREADS=$(BAD_INPUT_THREADS),spares: the mapped patch leaves [1-9][0-9]* points,$(ECO_BASE_FILES) tests/faults/eco_read_idle.patch)
$(call bad_input,eco-load-empty,metal-eco-patch ECO_FAULT=load ECO_DIR=$$(BAD_OUT) ECO_PATCHES= THREADS=$(BAD_INPUT_THREADS),spares: the load fault needs a patch that moves a load,$(ECO_BASE_FILES))
$(call bad_input,eco-flops,eco-spare-test ECO_TEST_FAULT=flops THREADS=$(BAD_INPUT_THREADS),^find: [0-9]+ new registers on clk_pix. but the base has only,$(ECO_BASE_FILES) tests/cases/eco_spare_flops_short.patch)
$(call bad_input,eco-move,metal-eco-step ECO_FAULT=move ECO_STEP_DB=$$(BAD_OUT)/$(BLOCK)_metal_eco_routed.odb,metal_eco: [1-9][0-9]* cells added,$(ECO_BASE_DB) $(ECO_SPARE_GATES))
$(call bad_input,eco-base,check-eco-unchanged ECO_BASE_DB=$(PLACE_DB),differ: (byte|char),$(ECO_STEM).odb $(ECO_STEM).v $(ECO_STEM).def $(ECO_DIR)/proof.done $(ECO_FILL_GDS) $(PLACE_DB) $(PLACE_NETLIST) $(PLACE_DEF))
$(call bad_input,eco-fill,check-eco-unchanged ECO_BASE_FILLED=$(FINAL_STEM).gds,^ERROR: Layer [0-9]+/22 is not present,$(ECO_STEM).odb $(ECO_STEM).v $(ECO_STEM).def $(ECO_DIR)/proof.done $(ECO_FILL_GDS) $(FINAL_STEM).gds)

# Simulations on the hand-off scan netlist and the final netlist. They write
# below LAYOUT_CHECK_DIR, so each is given the switch's folder there and its
# inputs by name.
$(call bad_input,coverage-order,fault-coverage COVERAGE_FAULT=order FAULT_DIR=$$(BAD_OUT),^fault-coverage: FAIL: fault-free run: [1-9],$(COVERAGE_NEEDS))
$(call bad_input,bist,check-bist CHECK_NETLIST=$(SCAN_NETLIST) BIST_PROCEDURE=$(TEST_PROCEDURE) BIST_FAULT=1 LAYOUT_CHECK_DIR=$$(BAD_OUT),^bist FAIL,$(SCAN_NETLIST) $(TEST_PROCEDURE))
$(call bad_input,capture-edges,check-capture CAPTURE_FAULT=edges HANDOFF_WORK_DIR=$$(BAD_OUT),^capture FAIL,$(SCAN_NEEDS) $(CAPTURE_REFERENCE))
$(call bad_input,capture-order,check-capture CAPTURE_FAULT=order HANDOFF_WORK_DIR=$$(BAD_OUT),^capture FAIL,$(SCAN_NEEDS) $(CAPTURE_REFERENCE))
$(call bad_input,scan-chain,$(SCAN_GOAL) SCAN_FAULT=chain LAYOUT_CHECK_DIR=$$(BAD_OUT),^scan FAIL,$(SCAN_NEEDS))
$(call bad_input,scan-enable,$(SCAN_GOAL) SCAN_FAULT=enable LAYOUT_CHECK_DIR=$$(BAD_OUT),^scan FAIL,$(SCAN_NEEDS))
$(call bad_input,scan-order,$(SCAN_GOAL) SCAN_FAULT=order LAYOUT_CHECK_DIR=$$(BAD_OUT),^scan FAIL,$(SCAN_NEEDS))
$(call bad_input,reset,check-reset CHECK_NETLIST=$(FINAL_NETLIST) RESET_FAULT=tests/faults/reset_mbist_fail.patch LAYOUT_CHECK_DIR=$$(BAD_OUT),^reset FAIL,$(FINAL_NETLIST) tests/faults/reset_mbist_fail.patch)

# Hand-off views. The timing-view check keeps its fault logs and wrappers
# beside the good ones, under names of their own
# (model_func_slow_corner_fault.log), so its two faults can run side by side.
$(call bad_input,lef-shift,check-lef-views LEF_VIEW_FAULT=shift,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-layer,check-lef-views LEF_VIEW_FAULT=layer,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-outline,check-lef-views LEF_VIEW_FAULT=outline,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-obstruction,check-lef-views LEF_VIEW_FAULT=obstruction,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-uncover,check-lef-views LEF_VIEW_FAULT=uncover,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-cover-pin,check-lef-views LEF_VIEW_FAULT=cover-pin,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-antenna-area,check-lef-views LEF_VIEW_FAULT=antenna-area,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,lef-antenna-layer,check-lef-views LEF_VIEW_FAULT=antenna-layer,^FAIL lef-gds: [1-9],$(LEF_NEEDS))
$(call bad_input,timing-view-corner,check-timing-views TIMING_VIEW_FAULT=corner,^timing-views [a-z_]+: [1-9][0-9]* port checks outside,$(VIEW_NEEDS))
$(call bad_input,timing-view-mode,check-timing-views TIMING_VIEW_FAULT=mode,^timing-views [a-z_]+: [1-9][0-9]* port checks outside,$(VIEW_NEEDS))
$(call bad_input,compare-pin,compare-release COMPARE_FAULT=pin RELEASE_VIEWS=$(HANDOFF_DIR) COMPARE_VIEWS=$(HANDOFF_DIR) COMPARE_REPORT=$$(BAD_OUT)/release.txt,^FAIL compare-views: [1-9],$(HANDOFF_STEM).lef $(HANDOFF_MODELS) $(HANDOFF_SDC) $(SCAN_DESCRIPTION) $(TEST_PROCEDURE))

# Floorplan stage, floorplan check, chain balance and unit sizes
$(call bad_input,floorplan-side,floorplan-fault FLOORPLAN_FAULT=side FLOORPLAN_FAULT_DIR=$$(BAD_OUT),pin adc_hsync is off its side,$(SYNTH_NETLIST) $(PIN_POSITIONS))
$(call bad_input,floorplan-drop,floorplan-fault FLOORPLAN_FAULT=drop FLOORPLAN_FAULT_DIR=$$(BAD_OUT),port adc_hsync has no position in,$(SYNTH_NETLIST) $(PIN_POSITIONS))
$(call bad_input,floorplan-start,check-floorplan-def START_DEF=$(FLOORPLAN_DEF) SPARES_RECORD=$(BUILD_DIR)/spares/spares.txt,^FAIL scan: ,$(FLOORPLAN_DEF) $(BUILD_DIR)/spares/spares.txt)
$(call bad_input,floorplan-placed,check-floorplan-def PLACE_DEF=$(FLOORPLAN_DEF),^FAIL grid: ,$(FLOORPLAN_DEF))
$(call bad_input,chain-limit,chains-limit CHAIN_LIMIT_PCT=2,^FAIL chains [0-9.]+% apart,$(FINAL_NETLIST))
$(call bad_input,unit-drop,unit-sizes UNIT_FAULT=drop,^FAIL units hold,$(UNIT_NETLIST))
$(call bad_input,unit-master,unit-sizes UNIT_FAULT=master,^FAIL [0-9]+ cells of masters without a LEF size,$(UNIT_NETLIST))

# Left out: the fold proof against a wrong reference (flow/fold_proof.mk)
# takes about 28 minutes and ends undecided, not on a counterexample.

.PHONY: check-bad-inputs check-bad-inputs-eco floorplan-fault check-floorplan-def chains-limit unit-sizes metal-eco-step

# Every switch runs, and the target fails if one of them passed, stopped
# without its check's own failure line or lacked a file
check-bad-inputs:
	@rm -rf $(BAD_INPUT_DIR)
	@mkdir -p $(BAD_INPUT_DIR)
	@echo "Bad inputs of $(FINAL_DB), $(BAD_INPUT_JOBS) at a time, logs in $(BAD_INPUT_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(BAD_INPUT_JOBS) $(addprefix bad-input-,$(BAD_INPUTS)); \
	failed=0; for name in $(BAD_INPUTS); do \
	    grep -q ' failed as expected ' $(BAD_INPUT_DIR)/$$name.verdict 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	echo "check-bad-inputs: $$(( $(words $(BAD_INPUTS)) - failed )) of $(words $(BAD_INPUTS)) switches failed as expected," \
	    "$$failed did not, in $$(( $$(date +%s) - start )) s with $(BAD_INPUT_JOBS) at a time"; \
	test $$failed = 0

check-bad-inputs-eco:
	@$(MAKE) --no-print-directory check-bad-inputs $(ECO_CHECKS)

# One switch. A run that exits 0 passed, and one that fails without the
# check's own failure line (a crash, a missing tool) counts as not seen.
bad-input-%:
	@test -n "$(bad_goal.$*)" || { echo "check-bad-inputs: no switch $*"; exit 1; }
	@rm -rf $(BAD_OUT)
	@mkdir -p $(BAD_OUT)
	@start=$$(date +%s); log=$(BAD_OUT).log; \
	missing=$$(for file in $(bad_needs.$*); do test -e $$file || echo $$file; done); \
	if [ -n "$$missing" ]; then \
	    echo "missing:" $$missing > $$log; \
	    verdict="could not run, no $$(echo $$missing | cut -d ' ' -f 1)"; \
	elif $(MAKE) --no-print-directory -k $(addprefix -o ,$(bad_needs.$*)) TOOL_THREADS=$(BAD_INPUT_THREADS) \
	    $(bad_goal.$*) > $$log 2>&1; then \
	    verdict="NOT seen, the check passed"; \
	elif grep -q -E '$(bad_shows.$*)' $$log; then \
	    verdict="failed as expected"; \
	else \
	    verdict="NOT seen, stopped without its failure line"; \
	fi; \
	printf '%-20s %-44s %5d s\n' $* "$$verdict" $$(( $$(date +%s) - start )) | tee $(BAD_OUT).verdict

# The floorplan stage on spoiled pin positions, with the synthesized netlist
# of this build, in a folder of its own. FLOORPLAN_FAULT=side moves adc_hsync
# to the east edge and FLOORPLAN_FAULT=drop leaves it without a position
# (tests/faults/pin_positions_*.tcl), and the stage must stop on either. The
# good stage script runs unchanged, so its stamp stays as it is.
ifneq ($(filter-out side drop,$(FLOORPLAN_FAULT)),)
$(error FLOORPLAN_FAULT is side or drop, not '$(FLOORPLAN_FAULT)')
endif
FLOORPLAN_FAULT_DIR ?= $(BUILD_DIR)/floorplan_fault

floorplan-fault:
	@test -n "$(FLOORPLAN_FAULT)" || { echo "floorplan-fault: set FLOORPLAN_FAULT to side or drop"; exit 1; }
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	BUILD_DIR=$(FLOORPLAN_FAULT_DIR) NETLIST=$(SYNTH_NETLIST) PIN_POSITIONS=tests/faults/pin_positions_$(FLOORPLAN_FAULT).tcl \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/floorplan.log 2>&1 || { tail -5 $(FLOORPLAN_FAULT_DIR)/floorplan.log; exit 1; }

# Scripts without a make switch of their own. The floorplan check is handed
# the floorplan stage's DEF, taken before scan replacement and the grid, as
# the start of placement and as the placed layout.
check-floorplan-def:
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

CHAIN_LIMIT_PCT ?= 5

chains-limit:
	python3 scripts/chain_balance.py --limit-pct $(CHAIN_LIMIT_PCT) $(FINAL_NETLIST)

# Unit sizes of the synthesized netlist of the layout's RTL, which the
# capture check takes as its reference
unit-sizes:
	python3 scripts/unit_sizes.py $(UNIT_NETLIST) $(if $(UNIT_FAULT),--fault $(UNIT_FAULT))

# Layout step of the ECO stage into ECO_STEP_DB, away from the stage's own
# database
metal-eco-step:
	@test -n "$(ECO_STEP_DB)" || { echo "metal-eco-step: set ECO_STEP_DB"; exit 1; }
	INPUT_DB=$(ECO_BASE_DB) SPARE_GATES=$(ECO_SPARE_GATES) OUTPUT_DB=$(ECO_STEP_DB) CORNERS="$(TIMING_CORNERS)" \
	    $(LAYOUT) flow/metal_eco.tcl
