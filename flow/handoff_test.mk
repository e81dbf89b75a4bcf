# Scan description, test procedure and stand-alone constraints of the hand-off

# Everything is read from the final layout as it stands, which these rules
# never rebuild: a missing final file stops them.
FINAL_DEF := $(FINAL_DB:.odb=.def)
FINAL_SPEF := $(FINAL_DB:.odb=.spef)
STITCH_RECORD := $(BUILD_DIR)/scan_stitch/chains.txt

HANDOFF_TEST_DIR := $(HANDOFF_DIR)/test
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_WORK_DIR := $(BUILD_DIR)/handoff_test
SCAN_NETLIST := $(HANDOFF_TEST_DIR)/$(BLOCK)_scan.v
SCAN_DESCRIPTION := $(HANDOFF_TEST_DIR)/$(BLOCK)_scan_chains.json
TEST_PROCEDURE := $(HANDOFF_TEST_DIR)/test_procedure.rst
HANDOFF_SDC := $(foreach mode,$(MODES),$(HANDOFF_SDC_DIR)/$(BLOCK)_$(mode).sdc)
SDC_CHECKS := $(addprefix check-handoff-sdc-,$(MODES))

# The sign-off timer reads the constraints in openroad, one session a mode
STA = openroad -exit -no_init -no_splash -threads 1

.PHONY: check-handoff-sdc $(SDC_CHECKS)
.SECONDARY: $(foreach mode,$(MODES),$(HANDOFF_WORK_DIR)/$(mode).arrivals)

handoff-test: $(SCAN_DESCRIPTION) $(TEST_PROCEDURE) $(HANDOFF_SDC) check-handoff-sdc
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_DESCRIPTION)
	$(MAKE) --no-print-directory check-bist CHECK_NETLIST=$(SCAN_NETLIST) BIST_PROCEDURE=$(TEST_PROCEDURE)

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

# Constraints by mode: clock arrivals measured on the final layout at the
# slow corner, then the project constraints written out with them
$(HANDOFF_WORK_DIR)/%.arrivals: $(FINAL_DEF) $(FINAL_SPEF) $(SDC_FILES) scripts/write_sdc.tcl
	@mkdir -p $(@D)
	SDC_DEF=$(FINAL_DEF) SDC_SPEF=$(FINAL_SPEF) SDC_PROJECT=constraints/$(BLOCK)_$*.sdc SDC_ARRIVALS=$@ \
	    $(STA) scripts/write_sdc.tcl > $(HANDOFF_WORK_DIR)/$*_arrivals.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK_DIR)/$*_arrivals.log; exit 1; }
	@grep ' ns, ' $(HANDOFF_WORK_DIR)/$*_arrivals.log

$(HANDOFF_SDC_DIR)/$(BLOCK)_%.sdc: $(HANDOFF_WORK_DIR)/%.arrivals scripts/write_sdc.py
	python3 scripts/write_sdc.py constraints/$(BLOCK)_$*.sdc --arrivals $< \
	    --layout "$(FINAL_DEF) with $(notdir $(FINAL_SPEF))" --corner "slow (1.08 V, 125 C)" -o $@

# Each written file against the project constraints on the scan netlist:
# worst slack, slack at every endpoint of a port path and the setup check.
# SDC_FAULT=offset moves one clock arrival of the written file, which must
# make the comparison fail.
check-handoff-sdc: $(SDC_CHECKS)

$(SDC_CHECKS): check-handoff-sdc-%: $(HANDOFF_SDC_DIR)/$(BLOCK)_%.sdc $(SCAN_NETLIST) $(FINAL_SPEF) scripts/check_sdc.tcl
	@mkdir -p $(HANDOFF_WORK_DIR)
	SDC_NETLIST=$(SCAN_NETLIST) SDC_SPEF=$(FINAL_SPEF) SDC_FILE=constraints/$(BLOCK)_$*.sdc \
	    SDC_SUMMARY=$(HANDOFF_WORK_DIR)/sdc_$*_project.txt \
	    $(STA) scripts/check_sdc.tcl > $(HANDOFF_WORK_DIR)/sdc_$*_project.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK_DIR)/sdc_$*_project.log; exit 1; }
	@status=0; \
	SDC_NETLIST=$(SCAN_NETLIST) SDC_SPEF=$(FINAL_SPEF) SDC_FILE=$< SDC_FAULT=$(SDC_FAULT) \
	    SDC_REFERENCE=$(HANDOFF_WORK_DIR)/sdc_$*_project.txt \
	    SDC_SUMMARY=$(HANDOFF_WORK_DIR)/sdc_$*_handoff$(if $(SDC_FAULT),_fault).txt \
	    $(STA) scripts/check_sdc.tcl > $(HANDOFF_WORK_DIR)/sdc_$*_handoff.log 2>&1 || status=1; \
	grep -E '^(check_sdc|worst|Error)' $(HANDOFF_WORK_DIR)/sdc_$*_handoff.log | sed 's/^/$*: /'; exit $$status
