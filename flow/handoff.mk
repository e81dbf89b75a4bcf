# Hand-off views of the final layout, in one folder

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff handoff-views handoff-test

handoff: handoff-views handoff-test
