# Scan description, test procedure and stand-alone constraints of the hand-off

# Everything is read from the final layout as it stands, which these rules
# never rebuild: a missing final file stops them.
FINAL_DEF := $(FINAL_DB:.odb=.def)
STITCH_RECORD := $(BUILD_DIR)/scan_stitch/chains.txt

HANDOFF_TEST_DIR := $(HANDOFF_DIR)/test
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_WORK_DIR := $(BUILD_DIR)/handoff_test
SCAN_NETLIST := $(HANDOFF_TEST_DIR)/$(BLOCK)_scan.v
TEST_PROCEDURE := $(HANDOFF_TEST_DIR)/test_procedure.rst
SDC_CORNERS := slow fast
SDC_CASES := $(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC := $(foreach case,$(SDC_CASES),$(HANDOFF_SDC_DIR)/$(BLOCK)_$(case).sdc)
SDC_CHECKS := $(addprefix check-handoff-sdc-,$(SDC_CASES))

# The sign-off timer reads the constraints in openroad, one session a mode and corner
STA = openroad -exit -no_init -no_splash -threads 1

.PHONY: handoff-test handoff-simulations check-handoff-sdc $(SDC_CHECKS)
.SECONDARY: $(foreach case,$(SDC_CASES),$(HANDOFF_WORK_DIR)/$(case).arrivals)

handoff-test: $(SCAN_DESCRIPTION) $(TEST_PROCEDURE) $(HANDOFF_SDC) check-handoff-sdc handoff-simulations

# Every simulation runs, and the target fails if any of them failed. Fault
# coverage reads the patterns and responses of the capture check.
handoff-simulations: $(SCAN_DESCRIPTION) $(TEST_PROCEDURE)
	@status=0; \
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_DESCRIPTION) || status=1; \
	$(MAKE) --no-print-directory check-capture || status=1; \
	$(MAKE) --no-print-directory fault-coverage || status=1; \
	$(MAKE) --no-print-directory check-bist CHECK_NETLIST=$(SCAN_NETLIST) BIST_PROCEDURE=$(TEST_PROCEDURE) || status=1; \
	exit $$status

# Scan netlist and its chains, traced in the netlist
$(SCAN_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(SCAN_DESCRIPTION): $(SCAN_NETLIST) $(STITCH_RECORD) scripts/write_scan_description.py scripts/netlist.py
	python3 scripts/write_scan_description.py $(SCAN_NETLIST) --stitch-record $(STITCH_RECORD) \
	    --source $(FINAL_DB) -o $@

$(TEST_PROCEDURE): doc/test_procedure.rst
	@mkdir -p $(@D)
	cp $< $@

# Constraints by mode and corner. The clock arrivals are measured on the
# final layout with the corner's libraries and hand-off SPEF, then the
# project constraints are written out with them. Every session loads one
# corner, since the arrival procedure mixes the latencies of several.
SDC_LIBS_slow := $(SLOW_LIB_FILES)
SDC_LIBS_fast := $(FAST_LIB_FILES)
SDC_CORNER_slow := slow (1.08 V, 125 C)
SDC_CORNER_fast := fast (1.32 V, -40 C)
SDC_OTHER_slow := fast
SDC_OTHER_fast := slow

# Each written file is timed against the project constraints of its mode at
# its corner on the scan netlist: worst slack, slack at every endpoint of a
# port path and the setup check. SDC_FAULT=offset moves one clock arrival of
# the written file, and SDC_FAULT=corner hands each corner's check the file of
# the other corner. Either must make the comparison fail.
ifneq ($(filter-out offset corner,$(SDC_FAULT)),)
$(error SDC_FAULT is offset or corner, not '$(SDC_FAULT)')
endif

check-handoff-sdc: $(SDC_CHECKS)

define sdc_corner
$(HANDOFF_WORK_DIR)/%_$(1).arrivals: $(FINAL_DEF) $(HANDOFF_STEM)_$(1).spef $(SDC_FILES) scripts/write_sdc.tcl
	@mkdir -p $$(@D)
	SDC_LIBS="$(SDC_LIBS_$(1))" SDC_DEF=$(FINAL_DEF) SDC_SPEF=$(HANDOFF_STEM)_$(1).spef \
	    SDC_PROJECT=constraints/$(BLOCK)_$$*.sdc SDC_ARRIVALS=$$@ \
	    $(STA) scripts/write_sdc.tcl > $(HANDOFF_WORK_DIR)/$$*_$(1)_arrivals.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK_DIR)/$$*_$(1)_arrivals.log; exit 1; }
	@grep ' ns, ' $(HANDOFF_WORK_DIR)/$$*_$(1)_arrivals.log | sed 's/^/$$* $(1): /'

$(HANDOFF_SDC_DIR)/$(BLOCK)_%_$(1).sdc: $(HANDOFF_WORK_DIR)/%_$(1).arrivals scripts/write_sdc.py
	python3 scripts/write_sdc.py constraints/$(BLOCK)_$$*.sdc --arrivals $$< \
	    --layout "$(FINAL_DEF) with $(notdir $(HANDOFF_STEM)_$(1).spef)" --corner "$(SDC_CORNER_$(1))" -o $$@

$(filter %_$(1),$(SDC_CHECKS)): check-handoff-sdc-%_$(1): $(HANDOFF_SDC_DIR)/$(BLOCK)_%_$(1).sdc \
    $(HANDOFF_SDC_DIR)/$(BLOCK)_%_$(SDC_OTHER_$(1)).sdc $(SCAN_NETLIST) $(HANDOFF_STEM)_$(1).spef scripts/check_sdc.tcl
	@mkdir -p $(HANDOFF_WORK_DIR)
	SDC_LIBS="$(SDC_LIBS_$(1))" SDC_NETLIST=$(SCAN_NETLIST) SDC_SPEF=$(HANDOFF_STEM)_$(1).spef \
	    SDC_CHECKED=constraints/$(BLOCK)_$$*.sdc SDC_SUMMARY=$(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_project.txt \
	    $(STA) scripts/check_sdc.tcl > $(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_project.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_project.log; exit 1; }
	@status=0; \
	SDC_LIBS="$(SDC_LIBS_$(1))" SDC_NETLIST=$(SCAN_NETLIST) SDC_SPEF=$(HANDOFF_STEM)_$(1).spef \
	    SDC_CHECKED=$(HANDOFF_SDC_DIR)/$(BLOCK)_$$*_$$(if $$(filter corner,$$(SDC_FAULT)),$(SDC_OTHER_$(1)),$(1)).sdc \
	    SDC_FAULT=$$(SDC_FAULT) SDC_REFERENCE=$(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_project.txt \
	    SDC_SUMMARY=$(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_handoff$$(if $$(SDC_FAULT),_$$(SDC_FAULT)).txt \
	    $(STA) scripts/check_sdc.tcl > $(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_handoff$$(if $$(SDC_FAULT),_$$(SDC_FAULT)).log 2>&1 || status=1; \
	grep -E '^(check_sdc|worst|Error)' $(HANDOFF_WORK_DIR)/sdc_$$*_$(1)_handoff$$(if $$(SDC_FAULT),_$$(SDC_FAULT)).log | sed 's/^/$$* $(1): /'; exit $$$$status
endef
$(foreach corner,$(SDC_CORNERS),$(eval $(call sdc_corner,$(corner))))

include flow/capture.mk flow/faults.mk
