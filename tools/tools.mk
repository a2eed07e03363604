THREADS ?= 4
BUILD ?= build

SYNTH := gatesyn
PNR := laypnr -no_splash -exit -threads $(THREADS)
SIM := poppy sim
SIM_FLAGS := --threads $(THREADS)
VERILATOR := poppy verilate
EQ := eqcheck
EQ_FLAGS := --threads $(THREADS)

# slow corner libraries
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT ?= RVT LVT SLVT
vt_suffix = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))

SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
SYNTH_MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
SYNTH_TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
SYNTH_LEFS := $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(call vt_suffix,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(ASAP7_LEF)/$(macro).lef)

# DFFHQx4 and DFFLQx4 have no scan twin, scan cells and latches come with scan insertion
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHLx* DLLx*

design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(f for f in d["files"] if not f.startswith("rtl/macros/")))' $(1) 2>/dev/null)
design_resets = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(r["port"] for r in [d.get("reset")] + (d.get("more_resets") or []) if r))' $(1) 2>/dev/null)
design_includes = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(1) 2>/dev/null)

define synth_level
$(BUILD)/$(1)/synth.v: tools/synth.tcl tools/tools.mk constraints/$(1)/func.sdc $(2) $(call design_files,$(2))
	@test -n "$(call design_files,$(2))" || { echo "$(2) lists no RTL"; exit 1; }
	rm -rf $(BUILD)/$(1)/synth $(BUILD)/$(1)/synth.v
	mkdir -p $(BUILD)/$(1)/synth
	@printf '%s\n' $(call design_files,$(2)) > $(BUILD)/$(1)/synth/rtl.f
	@echo "synthesis of $(1), log in $(BUILD)/$(1)/synth/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_NETLIST=$$@ SYNTH_FILES=$(BUILD)/$(1)/synth/rtl.f \
	SYNTH_INCLUDES="$(call design_includes,$(2))" SYNTH_BLACKBOXES="$(3)" SYNTH_RESETS="$(call design_resets,$(2))" \
	SYNTH_SDC=constraints/$(1)/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS) $(4)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/cells.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef

DESIGN_mcp_channel ?= designs/mcp_channel.json
DESIGN_mcp_top ?= design.json
$(eval $(call synth_level,mcp_channel,$(DESIGN_mcp_channel),))
# The partition stays a black box without timing, as in a clean build, where its view does not exist yet.
# Taking the view whenever an older layout had left one made the top's netlist depend on the build's history.
$(eval $(call synth_level,mcp_top,$(DESIGN_mcp_top),mcp_channel,))

# equivalence of each synthesized netlist with its RTL, run in the real build folder because the checker refuses
# paths through links and inputs beside its job
comma := ,
quoted = [$(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))]

define equiv_level
.PHONY: equiv-$(1)
equiv-$(1):
	@test -f $(BUILD)/$(1)/synth.v || { echo "synthesize $(1) first"; exit 1; }
	@rm -rf $(BUILD)/$(1)/synth/equiv
	@mkdir -p $(BUILD)/$(1)/synth/equiv
	@cp $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth/equiv/net.v
	@echo "equivalence of $(1), log in $(BUILD)/$(1)/synth/equiv/eq.log"
	@$(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
	    $(foreach folder,$(call design_includes,$(2)),-I $(folder)) --threads $(THREADS) \
	    -o $(BUILD)/$(1)/synth/equiv/ref.v --findings $(BUILD)/$(1)/synth/equiv/findings.txt \
	    $(call design_files,$(2)) > $(BUILD)/$(1)/synth/equiv/ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/equiv/ref.log; exit 1; }
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	    "  - ['equiv/net.v', 'equiv/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: $(call quoted,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS))" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $(call quoted,$(4))" \
	    "control_rule: off" \
	    "hints: ['stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: equiv/report.json" > $(BUILD)/$(1)/synth/equiv.yaml
	@cd $(realpath $(BUILD))/$(1)/synth && $(EQ) --config equiv.yaml > equiv/eq.log 2>&1; status=$$$$?; \
	    tail -5 equiv/eq.log; exit $$$$status
endef

$(eval $(call equiv_level,mcp_channel,$(DESIGN_mcp_channel),,clk ring_clk))
$(eval $(call equiv_level,mcp_top,$(DESIGN_mcp_top),mcp_channel,clk ring_clk scan_clk[0] scan_clk[1] scan_clk[2] scan_clk[3]))

.PHONY: synth synth-report
synth: synth-mcp_channel synth-mcp_top

synth-report: synth
	@head -1 $(BUILD)/mcp_channel/synth/cells.txt
	@tail -n +2 -q $(BUILD)/mcp_channel/synth/cells.txt $(BUILD)/mcp_top/synth/cells.txt
