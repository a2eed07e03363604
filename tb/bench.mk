# SIM, SIM_FLAGS and VERILATOR come from tools/tools.mk
BUILD ?= build
VERILATOR ?= verilator
BENCH_DIR ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= 0.851
BENCH_RUNS ?= workload latency order backpressure errors linkdrop core_reset ring_reset mbist shift settings starve \
	ring_release refresh_resets mbist_reset mbist_restart mbist_enable

BENCH_RTL := rtl/mcp_pkg.sv $(filter-out rtl/mcp_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.v)) \
	$(sort $(wildcard tb/models/*.sv))
BENCH_TB := tb/mcp_axi_request.sv tb/mcp_ref_model.sv tb/mcp_device_model.sv tb/mcp_scoreboard.sv tb/mcp_axi_driver.sv \
	tb/mcp_ring_driver.sv tb/mcp_latency_monitor.sv tb/mcp_tb.sv

# a run passes when its last line before the simulator's own report is BENCH PASS
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)

# MCP_RTL_PROBES adds checks that look inside the RTL, so the sign-off command, which also runs netlists, leaves it out
$(BENCH_DIR)/verilated/mcp_tb: $(BENCH_RTL) $(BENCH_TB) $(wildcard tb/*.svh) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module mcp_tb +define+MCP_RTL_PROBES \
		-Mdir $(BENCH_DIR)/verilated -o mcp_tb $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench
bench: $(BENCH_DIR)/verilated/mcp_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if [ $$status -eq 0 ] && $(call bench_verdict,$(BENCH_DIR)/$$run.log); then verdict=pass; \
		else verdict=FAIL; failed=1; fi; \
		printf '%-14s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# four-state run: no control output of mcp_top may be unknown once reset has acted
.PHONY: xcheck
xcheck:
	@test -n "$(SIM)" || { echo "SIM is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@$(SIM) $(SIM_FLAGS) --timescale 1ns/1ps $(BENCH_RTL) $(BENCH_TB) --top mcp_tb +test=xcheck \
		+period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/xcheck.log 2>&1 \
		&& $(call bench_verdict,$(BENCH_DIR)/xcheck.log) \
		|| { grep 'BENCH\|rror' $(BENCH_DIR)/xcheck.log | head -20; echo "xcheck failed, log in $(BENCH_DIR)/xcheck.log"; exit 1; }
	@echo "xcheck passed"
