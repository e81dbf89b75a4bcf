# Timing of the final layout with the metal fill that only the GDS carries

FILL_TIMING_DB ?= $(FINAL_DB)
FILL_TIMING_DIR ?= $(BUILD_DIR)/fill_timing
FILL_TIMING_FAULT ?=
FILL_SLACK_MIN_NS ?= 0
PYTHON_EXE ?= python3

.PHONY: fill-timing

# The DEF and database have no fill, so the fill rectangles of Metal1 to
# Metal5 are read from the GDS and added to a copy of the final database in
# memory before extraction. The final layout is taken as it stands and never
# rebuilt. Every slack with fill must be at least FILL_SLACK_MIN_NS.
# FILL_TIMING_FAULT=unseen loads no fill, and FILL_SLACK_MIN_NS=1 asks more
# than the fast corner's hold slack, and the target must then fail.
fill-timing: $(FILL_GDS)
	@test -e $(FILL_TIMING_DB) || { echo "FAIL fill-timing: no $(FILL_TIMING_DB)"; exit 1; }
	@mkdir -p $(FILL_TIMING_DIR)
	@rm -f $(FILL_TIMING_DIR)/fill_timing.txt
	@echo "Slack of $(FILL_TIMING_DB) with the fill of $(FILL_GDS), log in $(FILL_TIMING_DIR)/fill_timing.log"
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/fill_rectangles.py $(FILL_GDS) --top $(DESIGN_NAME) --out $(FILL_TIMING_DIR)/fill_rectangles.txt \
	    > $(FILL_TIMING_DIR)/fill_timing.log 2>&1 && \
	INPUT_DB=$(FILL_TIMING_DB) FILL_GDS=$(FILL_GDS) FILL_RECTANGLES=$(FILL_TIMING_DIR)/fill_rectangles.txt \
	    FILL_TIMING_DIR=$(FILL_TIMING_DIR) FILL_TIMING_FAULT=$(FILL_TIMING_FAULT) \
	    FILL_SLACK_MIN_NS=$(FILL_SLACK_MIN_NS) CORNERS="$(TIMING_CORNERS)" \
	    $(LAYOUT) flow/fill_timing.tcl >> $(FILL_TIMING_DIR)/fill_timing.log 2>&1; status=$$?; \
	grep -E '^fill-rectangles' $(FILL_TIMING_DIR)/fill_timing.log; \
	test ! -e $(FILL_TIMING_DIR)/fill_timing.txt || cat $(FILL_TIMING_DIR)/fill_timing.txt; \
	grep -E '^(PASS|FAIL)' $(FILL_TIMING_DIR)/fill_timing.log; \
	echo "fill-timing: $$(( $$(date +%s) - start )) s"; \
	test $$status = 0 && grep -q '^PASS fill-timing' $(FILL_TIMING_DIR)/fill_timing.log || \
	    { grep -q '^FAIL' $(FILL_TIMING_DIR)/fill_timing.log || tail -20 $(FILL_TIMING_DIR)/fill_timing.log; exit 1; }
