# Hand-off views against those of another release

.PHONY: compare-release

# RELEASE_VIEWS names the hand-off folder of the earlier release, and
# COMPARE_VIEWS the folder compared with it (the base layout's views by
# default, as those are released). Only a change of the LEF beyond its antenna figures
# fails, since the outline and pins are frozen. COMPARE_FAULT=pin moves one
# pin of the compared LEF in memory, and the target must then fail.
RELEASE_VIEWS ?=
COMPARE_VIEWS ?= $(BUILD_DIR)/handoff
COMPARE_REPORT ?= $(BUILD_DIR)/compare/release.txt
PYTHON_EXE ?= python3

compare-release:
	@test -n "$(RELEASE_VIEWS)" || { echo "compare-release: set RELEASE_VIEWS to the earlier release's hand-off folder"; exit 1; }
	@mkdir -p $(dir $(COMPARE_REPORT))
	@$(PYTHON_EXE) scripts/compare_views.py --old $(RELEASE_VIEWS) --new $(COMPARE_VIEWS) \
	    --design $(DESIGN_NAME) --block $(BLOCK) --report $(COMPARE_REPORT) $(if $(COMPARE_FAULT),--fault $(COMPARE_FAULT))

# The README's layout picture, drawn from the final GDS
include flow/picture.mk
