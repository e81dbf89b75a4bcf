# Stuck-at coverage of the capture patterns on the hand-off scan netlist

# The patterns and the expected responses are those of the capture check,
# which this target never runs: a missing file fails it. The used spares are
# those of the metal-only ECO when its hand-off is checked, and none on the
# base layout's.
FAULT_PATTERNS ?= $(HANDOFF_WORK_DIR)/capture/patterns.json
FAULT_EXPECTED ?= $(HANDOFF_WORK_DIR)/capture/expected.json
FAULT_LIBERTY ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAULT_SPARES ?= $(BUILD_DIR)/spares/spares.txt
FAULT_SPARES_USED ?= $(if $(filter $(ECO_DIR)/handoff,$(HANDOFF_DIR)),$(ECO_DIR)/spares_used.txt)
FAULT_SAMPLE ?= 1000
FAULT_SEED ?= 1307
FAULT_THREADS ?= 4
FAULT_TIME_LIMIT ?= 3600
FAULT_DIR ?= $(HANDOFF_WORK_DIR)/faults$(if $(COVERAGE_FAULT),_$(COVERAGE_FAULT))
FAULT_SIMULATOR := $(BUILD_DIR)/faults/fault_sim

.PHONY: fault-coverage

$(FAULT_SIMULATOR): scripts/fault_sim.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

# COVERAGE_FAULT=order swaps two neighbouring flops of chain 0 as the
# simulator reads the description, so the fault-free run must differ from the
# reference and the target must fail.
ifneq ($(filter-out order,$(COVERAGE_FAULT)),)
$(error COVERAGE_FAULT is order, not '$(COVERAGE_FAULT)')
endif

# Every sampled fault is simulated in the test procedure's cycles, beside
# faults that the check must judge right: stuck-at faults on a chain's SCD net
# and pin, on the scan output buffer and on a toggling D net must be detected,
# and those on an unused spare's output must not be.
fault-coverage: $(FAULT_SIMULATOR)
	python3 scripts/fault_coverage.py --netlist $(SCAN_NETLIST) --chains $(SCAN_DESCRIPTION) \
	    --liberty $(FAULT_LIBERTY) --spares $(FAULT_SPARES) $(if $(FAULT_SPARES_USED),--spares-used $(FAULT_SPARES_USED)) \
	    --patterns $(FAULT_PATTERNS) --expected $(FAULT_EXPECTED) --simulator $(FAULT_SIMULATOR) \
	    --sample $(FAULT_SAMPLE) --seed $(FAULT_SEED) --threads $(FAULT_THREADS) --time-limit $(FAULT_TIME_LIMIT) \
	    --work $(FAULT_DIR) $(if $(COVERAGE_FAULT),--fault $(COVERAGE_FAULT))
