# SIM, SIM_FLAGS and VERILATOR come from tools/tools.mk
BUILD ?= build
VERILATOR ?= verilator
BENCH_DIR ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= 0.851
BENCH_RUNS ?= workload latency order backpressure errors linkdrop core_reset ring_reset mbist shift settings starve \
	ring_release refresh_resets refresh_link_blip mbist_reset mbist_core_reset mbist_restart mbist_enable \
	link_cut link_short link_ready link_late_request aged_write throughput

BENCH_RTL := rtl/mcp_pkg.sv $(filter-out rtl/mcp_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.v)) \
	$(sort $(wildcard tb/models/*.sv))
BENCH_TB := tb/mcp_axi_request.sv tb/mcp_ref_model.sv tb/mcp_device_model.sv tb/mcp_scoreboard.sv tb/mcp_axi_driver.sv \
	tb/mcp_ring_driver.sv tb/mcp_latency_monitor.sv tb/mcp_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

# a run passes when its last line before the simulator's own report is BENCH PASS
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)

# build folder and extra options
define bench_build
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module mcp_tb \
		+incdir+tb $(2) -Mdir $(1)/verilated -o mcp_tb $(BENCH_RTL) $(BENCH_TB) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

# build folder and runs
define bench_runs
	@failed=0; \
	for run in $(2); do \
		start=$$(date +%s.%N); \
		$(1)/verilated/mcp_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$run.log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		if [ $$status -eq 0 ] && $(call bench_verdict,$(1)/$$run.log); then verdict=pass; \
		else verdict=FAIL; failed=1; fi; \
		printf '%-18s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $(1)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

$(BENCH_DIR)/verilated/mcp_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_INCLUDES) tb/bench.mk
	$(call bench_build,$(BENCH_DIR),+define+MCP_RTL_PROBES)

.PHONY: bench
bench: $(BENCH_DIR)/verilated/mcp_tb
	$(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS))

# one pseudo-channel per channel, with the runs that do not aim commands at a pseudo-channel through the address
BENCH_PCS1_DIR ?= $(BUILD)/bench-pcs1
BENCH_PCS1_RUNS ?= line_map throughput workload refresh_link_blip mbist_core_reset

$(BENCH_PCS1_DIR)/verilated/mcp_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_INCLUDES) tb/bench.mk
	$(call bench_build,$(BENCH_PCS1_DIR),+define+MCP_PCS_PER_CHANNEL=1)

.PHONY: bench-pcs1
bench-pcs1: $(BENCH_PCS1_DIR)/verilated/mcp_tb
	$(call bench_runs,$(BENCH_PCS1_DIR),$(BENCH_PCS1_RUNS))

# four-state run: no control output of mcp_top may be unknown once reset has acted
.PHONY: xcheck
xcheck:
	@test -n "$(SIM)" || { echo "SIM is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@$(SIM) $(SIM_FLAGS) --timescale 1ns/1ps +incdir+tb $(BENCH_RTL) $(BENCH_TB) --top mcp_tb +test=xcheck \
		+period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/xcheck.log 2>&1 \
		&& $(call bench_verdict,$(BENCH_DIR)/xcheck.log) \
		|| { grep 'BENCH\|rror' $(BENCH_DIR)/xcheck.log | head -20; echo "xcheck failed, log in $(BENCH_DIR)/xcheck.log"; exit 1; }
	@echo "xcheck passed"

# every run at both sizes except the runs that miss their figure, which the README lists as open
BENCH_MISSES ?= throughput

.PHONY: bench-regress
bench-regress: $(BENCH_DIR)/verilated/mcp_tb $(BENCH_PCS1_DIR)/verilated/mcp_tb
	$(call bench_runs,$(BENCH_DIR),$(filter-out $(BENCH_MISSES),$(BENCH_RUNS)))
	$(call bench_runs,$(BENCH_PCS1_DIR),$(filter-out $(BENCH_MISSES),$(BENCH_PCS1_RUNS)))

