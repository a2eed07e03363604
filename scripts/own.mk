# PNR, SIM, SIM_FLAGS, VERILATOR and THREADS come from tools/tools.mk
BUILD ?= build
OWN_DIR ?= $(BUILD)/own
OWN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# final views of each level
OWN_STAGE ?= 5_eco
OWN_TOP_NETLIST ?= $(BUILD)/mcp_top/$(OWN_STAGE).v
OWN_TOP_SPEF ?= $(BUILD)/mcp_top/$(OWN_STAGE).spef
OWN_TOP_DB ?= $(BUILD)/mcp_top/$(OWN_STAGE).odb
OWN_PARTITION_NETLIST ?= $(BUILD)/mcp_channel/$(OWN_STAGE).v
OWN_PARTITION_SPEF ?= $(BUILD)/mcp_channel/$(OWN_STAGE).spef
OWN_PARTITION_DB ?= $(BUILD)/mcp_channel/$(OWN_STAGE).odb
OWN_TOP_CHAINS ?= $(BUILD)/mcp_top/scan_chains.tsv
OWN_PARTITION_CHAINS ?= $(BUILD)/mcp_channel/scan_chains.tsv

# sign-off reports for the IR budget
OWN_SIGNOFF ?= $(BUILD)/signoff
OWN_IR_TOP ?= $(OWN_SIGNOFF)/mcp_top/report.json
OWN_IR_PARTITION ?= $(OWN_SIGNOFF)/mcp_channel/report.json
OWN_IR_TOP_SHIFT ?= $(OWN_SIGNOFF)/mcp_top-shift/report.json
OWN_IR_PARTITION_SHIFT ?= $(OWN_SIGNOFF)/mcp_channel-shift/report.json

OWN_MODES ?= func shift mbist
OWN_CORNERS ?= slow fast

.PHONY: own-checks own-flat-timing own-port-crpr own-cell-shares own-ir-budget own-scan-shift

# every check runs, and the aggregate fails if one of them does
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	@failed=0; \
	for check in own-flat-timing own-port-crpr own-cell-shares own-ir-budget own-scan-shift; do \
		$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed=1; \
	done; \
	exit $$failed

# one session a mode and corner: $(1) names the folder, the logs and the summary lines, $(2) is the script,
# $(3) the partition's files
define own_timing
	@mkdir -p $(OWN_DIR)/$(1)
	@failed=0; \
	for mode in $(OWN_MODES); do \
		for corner in $(OWN_CORNERS); do \
			CORNER=$$corner MODE=$$mode REPORT_DIR=$(OWN_DIR)/$(1) SDC_DIR=constraints/mcp_top THREADS=$(THREADS) \
			PLATFORM_DIR=$(OWN_PLATFORM) TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) $(3) \
			$(PNR) $(2) > $(OWN_DIR)/$(1)/$(1)_$${mode}_$${corner}.log 2>&1; \
			status=$$?; \
			grep -h '^$(1) ' $(OWN_DIR)/$(1)/$(1)_$${mode}_$${corner}.log || \
				{ echo "$(1) $$mode $$corner: did not run, log in $(OWN_DIR)/$(1)/$(1)_$${mode}_$${corner}.log"; status=1; }; \
			[ $$status -eq 0 ] || failed=1; \
		done; \
	done; \
	exit $$failed
endef

# flat setup and hold of the top with its four partitions
own-flat-timing:
	$(call own_timing,flat,scripts/flat_timing.tcl,PARTITION_NETLIST=$(OWN_PARTITION_NETLIST) PARTITION_SPEF=$(OWN_PARTITION_SPEF))

# the top's port slack with the clock trunk that a port's reference register shares with the port's own
# register credited, which the sign-off command's timer leaves out
OWN_PARTITION_LIB ?= $(BUILD)/mcp_channel/mcp_channel_CORNER.lib

own-port-crpr:
	$(call own_timing,ports,scripts/port_crpr.tcl,PARTITION_LIB=$(OWN_PARTITION_LIB))

# SLVT and hold-buffer shares of each level's final netlist
OWN_LEFS = $(foreach vt,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OWN_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64

own-cell-shares:
	@failed=0; \
	python3 scripts/cell_shares.py --level mcp_channel --netlist $(OWN_PARTITION_NETLIST) --lef $(OWN_LEFS) \
		--block $(OWN_MACROS) || failed=1; \
	python3 scripts/cell_shares.py --level mcp_top --netlist $(OWN_TOP_NETLIST) --lef $(OWN_LEFS) \
		--block $(OWN_MACROS) mcp_channel || failed=1; \
	exit $$failed

# IR drop of both levels added per rail, at 1.25 times the measured power, in both modes, and the partition
# power that the top's shift-mode configuration states against the partition's shift-mode run
own-ir-budget:
	@python3 scripts/ir_budget.py --mode func $(OWN_IR_TOP) $(OWN_IR_PARTITION) \
		--mode shift $(OWN_IR_TOP_SHIFT) $(OWN_IR_PARTITION_SHIFT) \
		--block-power signoff/mcp_top-shift.toml mcp_channel $(OWN_IR_PARTITION_SHIFT)

# random pattern through all 40 chains on the final netlists, in the four-state simulator and in Verilator
own-scan-shift:
	@SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" VERILATOR="$(VERILATOR)" THREADS=$(THREADS) scripts/scan_shift.sh \
		$(OWN_DIR)/scan $(OWN_TOP_NETLIST) $(OWN_PARTITION_NETLIST) $(OWN_TOP_CHAINS) $(OWN_PARTITION_CHAINS) \
		$(OWN_PLATFORM)/verilog/stdcell sim verilator
