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
$(shell mkdir -p $(BUILD))

.PHONY: test function early flow-slack route-check signoff clean

# what every landing runs: both levels through routing and repair, with their checks
test: function bench-regress route-mcp_channel route-mcp_top layout-check chains early route-check flow-slack

# lock, design, bench and coverage of the sign-off command at both levels, with the bench goals and mutants at the top
FUNCTION_CHECKS_mcp_top := lock,design,bench,goals,coverage,mutants
FUNCTION_CHECKS_mcp_channel := lock,design,bench,coverage
function:
	@$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only $(FUNCTION_CHECKS_$(level)) -j $(THREADS) \
		--out $(CHECK_DIR)/function-$(level) > $(CHECK_DIR)-function-$(level).log 2>&1 & ) \
	failed=0; \
	for level in $(LEVELS); do wait -n || failed=1; done; \
	cat $(CHECK_DIR)-function-*.log; \
	exit $$failed

# constraints and taps on the placed layout of each level
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_place.def)
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/2_place.def -j $(THREADS) \
			--out $(CHECK_DIR)/early-$$level > $(CHECK_DIR)-early-$$level.log 2>&1 & \
	done; \
	failed=0; \
	for level in $(LEVELS); do wait -n || failed=1; done; \
	cat $(CHECK_DIR)-early-*.log; \
	exit $$failed

# slack and router violations of the last stage that CI reaches, against the open items
SLACK_STAGE_mcp_channel := 5_eco
SLACK_STAGE_mcp_top := 5_eco
flow-slack:
	@$(foreach level,$(LEVELS),scripts/check_slack.sh $(level) $(BUILD)/$(level)/reports/$(SLACK_STAGE_$(level)).rpt \
		signoff/pending && ) true

route-check:
	@$(foreach level,$(LEVELS),scripts/check_route.sh $(level) $(BUILD)/$(level)/reports/5_eco_drc.rpt signoff/pending && ) true

# every level through the whole command and its shift-mode IR drop, then the project's own checks
signoff: route gds
	@for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level; \
		$(SIGNOFF) run signoff/$$level-shift.toml --only power,ir --out $(BUILD)/signoff/$$level-shift; \
	done
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/*
