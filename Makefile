SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include model/model.mk
include scripts/own.mk

SIGNOFF ?= signoff
LEVELS := mcp_channel mcp_top
CHECK_DIR := $(BUILD)/check

.PHONY: test function early flow-slack signoff clean

# what every landing runs
test: function place layout-check chains early flow-slack

# lock, design and bench of the sign-off command at both levels
function:
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(CHECK_DIR)/function-$$level || exit 1; \
	done

# constraints and taps on the placed layout of each level
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_place.def)
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/2_place.def --out $(CHECK_DIR)/early-$$level || exit 1; \
	done

# placed slack at the slow corner against the open items
flow-slack: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_place.odb)
	@for level in $(LEVELS); do \
		scripts/check_slack.sh $$level $(BUILD)/$$level/reports/2_place.rpt signoff/pending || exit 1; \
	done

# every level through the whole command, then the project's own checks
signoff: route
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level; \
	done
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/*
