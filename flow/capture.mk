# Capture test of the hand-off scan netlist. The expected response comes from
# the synthesized netlist of the layout's RTL, so the ECO layout passes
# CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST). This check never synthesizes: a
# missing reference fails it. CAPTURE_FAULT=edges swaps the group edges in the
# reference, and CAPTURE_FAULT=order swaps two neighbouring flops of one chain
# in the description. Either must make it fail.
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_SEED ?= 1303
CAPTURE_DIR = $(HANDOFF_WORK_DIR)/capture$(if $(CAPTURE_FAULT),_$(CAPTURE_FAULT))

ifneq ($(filter-out edges order,$(CAPTURE_FAULT)),)
$(error CAPTURE_FAULT is edges or order, not '$(CAPTURE_FAULT)')
endif

.PHONY: check-capture

check-capture: $(SCAN_NETLIST) $(SCAN_DESCRIPTION)
	python3 scripts/capture_patterns.py --chains $(SCAN_DESCRIPTION) --seed $(CAPTURE_SEED) -o $(CAPTURE_DIR)/patterns.json
	$(CHECK_SIMULATION) --out $(CAPTURE_DIR) capture --netlist $(SCAN_NETLIST) --chains $(SCAN_DESCRIPTION) \
	    --reference $(CAPTURE_REFERENCE) --patterns $(CAPTURE_DIR)/patterns.json $(if $(CAPTURE_FAULT),--fault $(CAPTURE_FAULT))
