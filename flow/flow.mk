FLOW_BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEWER ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_HOOKS ?= $(wildcard tools/pnr_hooks.tcl)

FLOW_SDC_mcp_channel ?= constraints/mcp_channel.sdc
FLOW_SDC_mcp_top ?= constraints/mcp_top.sdc
FLOW_NETLIST_mcp_channel ?= $(FLOW_BUILD)/mcp_channel/synth.v
FLOW_NETLIST_mcp_top ?= $(FLOW_BUILD)/mcp_top/synth.v

PARTITION_DIR = $(FLOW_BUILD)/mcp_channel
PARTITION_VIEWS = $(PARTITION_DIR)/mcp_channel.lef $(foreach corner,slow typical fast,$(PARTITION_DIR)/mcp_channel_$(corner).lib)
FINAL_STAGE = 5_eco
CHECK_STAGE ?= 2_place

flow_env = LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
  PARTITION_LEF=$(PARTITION_DIR)/mcp_channel.lef PARTITION_LIB=$(PARTITION_DIR)/mcp_channel_CORNER.lib

# run_stage level stage script [environment]
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	$(call flow_env,$(1)) $(4) $(PNR) $(PNR_FLAGS) $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -hs '^[0-9]_[a-z_]*: ' $(FLOW_BUILD)/$(1)/reports/$(2).rpt || true
endef

# every stage's database stays, so that a run starts again from the stage that changed
.PRECIOUS: $(foreach stage,1_floorplan 2_place 3_cts 4_route 5_eco,$(FLOW_BUILD)/%/$(stage).odb $(FLOW_BUILD)/%/$(stage).def)
.PHONY: floorplan place cts route eco gds views picture layout-check chains power-sources

floorplan: floorplan-mcp_channel floorplan-mcp_top
place: place-mcp_channel place-mcp_top
cts: cts-mcp_channel cts-mcp_top
route: route-mcp_channel route-mcp_top
gds: gds-mcp_channel gds-mcp_top
views: $(PARTITION_VIEWS)
layout-check: layout-check-mcp_channel layout-check-mcp_top
chains: chains-mcp_channel chains-mcp_top
picture: picture-mcp_channel picture-mcp_top
	cp $(FLOW_BUILD)/mcp_top/mcp_top.png $(FLOW_BUILD)/layout.png

floorplan-mcp_channel floorplan-mcp_top: floorplan-%: $(FLOW_BUILD)/%/1_floorplan.odb
place-mcp_channel place-mcp_top: place-%: $(FLOW_BUILD)/%/2_place.odb
cts-mcp_channel cts-mcp_top: cts-%: $(FLOW_BUILD)/%/3_cts.odb
route-mcp_channel route-mcp_top: route-%: $(FLOW_BUILD)/%/$(FINAL_STAGE).odb
gds-mcp_channel: $(FLOW_BUILD)/mcp_channel/mcp_channel.gds
gds-mcp_top: $(FLOW_BUILD)/mcp_top/mcp_top.gds

# stages
$(FLOW_BUILD)/mcp_channel/1_floorplan.odb: $(FLOW_NETLIST_mcp_channel) $(FLOW_SDC_mcp_channel) \
    flow/common.tcl flow/scan.tcl $(wildcard flow/mcp_channel/*.tcl)
	$(call run_stage,mcp_channel,1_floorplan,flow/mcp_channel/floorplan.tcl)

$(FLOW_BUILD)/mcp_top/1_floorplan.odb: $(FLOW_NETLIST_mcp_top) $(FLOW_SDC_mcp_top) $(PARTITION_VIEWS) \
    flow/common.tcl flow/scan.tcl $(wildcard flow/mcp_top/*.tcl)
	$(call run_stage,mcp_top,1_floorplan,flow/mcp_top/floorplan.tcl)

$(FLOW_BUILD)/%/2_place.odb: $(FLOW_BUILD)/%/1_floorplan.odb flow/place.tcl
	$(call run_stage,$*,2_place,flow/place.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_BUILD)/$*/logs/2_place.log \
	  > $(FLOW_BUILD)/$*/reports/2_place_congestion.rpt
	@tail -n 3 $(FLOW_BUILD)/$*/reports/2_place_congestion.rpt

$(FLOW_BUILD)/%/3_cts.odb: $(FLOW_BUILD)/%/2_place.odb flow/cts.tcl
	$(call run_stage,$*,3_cts,flow/cts.tcl)

$(FLOW_BUILD)/%/4_route.odb: $(FLOW_BUILD)/%/3_cts.odb flow/route.tcl
	$(call run_stage,$*,4_route,flow/route.tcl)

# repair on the extracted routed design
$(FLOW_BUILD)/%/5_eco.odb: $(FLOW_BUILD)/%/4_route.odb flow/eco.tcl constraints/%/shift.sdc constraints/%/mbist.sdc
	$(call run_stage,$*,5_eco,flow/eco.tcl)

$(FLOW_BUILD)/%/2_place.def: $(FLOW_BUILD)/%/2_place.odb ;
$(FLOW_BUILD)/%/$(FINAL_STAGE).def $(FLOW_BUILD)/%/$(FINAL_STAGE).spef: $(FLOW_BUILD)/%/$(FINAL_STAGE).odb ;

# layout streams
# The memories have no layout in the platform and stay black boxes. The top takes the partition's stream.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_BUILD)/mcp_channel/mcp_channel.gds: $(FLOW_BUILD)/mcp_channel/$(FINAL_STAGE).def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ LEFS="$(STREAM_LEFS)" CELL_GDS="$(CELL_GDS)" BLACK_BOXES='^fake' \
	  $(PYTHON) flow/gds.py > $(FLOW_BUILD)/mcp_channel/logs/gds.log 2>&1 || { tail $(FLOW_BUILD)/mcp_channel/logs/gds.log; exit 1; }

$(FLOW_BUILD)/mcp_top/mcp_top.gds: $(FLOW_BUILD)/mcp_top/$(FINAL_STAGE).def $(PARTITION_DIR)/mcp_channel.gds flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ LEFS="$(STREAM_LEFS) $(PARTITION_DIR)/mcp_channel.lef" \
	  CELL_GDS="$(CELL_GDS) $(PARTITION_DIR)/mcp_channel.gds" BLACK_BOXES='^fake' \
	  $(PYTHON) flow/gds.py > $(FLOW_BUILD)/mcp_top/logs/gds.log 2>&1 || { tail $(FLOW_BUILD)/mcp_top/logs/gds.log; exit 1; }

# partition views for the top, one corner a session, from the final routed partition
$(PARTITION_DIR)/mcp_channel.lef: $(PARTITION_DIR)/$(FINAL_STAGE).odb flow/views.tcl flow/lef_pins.py
	$(call run_stage,mcp_channel,views_slow,flow/views.tcl,CORNER=slow VIEW_STAGE=$(FINAL_STAGE))
	@touch $(PARTITION_DIR)/mcp_channel_slow.lib

$(PARTITION_DIR)/mcp_channel_slow.lib: $(PARTITION_DIR)/mcp_channel.lef ;

$(PARTITION_DIR)/mcp_channel_typical.lib $(PARTITION_DIR)/mcp_channel_fast.lib: $(PARTITION_DIR)/mcp_channel_%.lib: \
    $(PARTITION_DIR)/$(FINAL_STAGE).odb flow/views.tcl
	$(call run_stage,mcp_channel,views_$*,flow/views.tcl,CORNER=$* VIEW_STAGE=$(FINAL_STAGE))

# checks, bump feed points and pictures
layout-check-mcp_channel layout-check-mcp_top: layout-check-%: $(FLOW_BUILD)/%/$(CHECK_STAGE).odb
	$(call flow_env,$*) DB=$< $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

chains-mcp_channel chains-mcp_top: chains-%: $(FLOW_BUILD)/%/$(CHECK_STAGE).odb
	$(call flow_env,$*) DB=$< $(PNR) $(PNR_FLAGS) scripts/chain_report.tcl

power-sources: $(FLOW_BUILD)/mcp_top/1_floorplan.odb
	$(call flow_env,mcp_top) DB=$< OUT=signoff/mcp_top.power.toml $(PNR) $(PNR_FLAGS) \
	  scripts/power_sources.tcl

picture-mcp_channel picture-mcp_top: picture-%: $(FLOW_BUILD)/%/2_place.def
	QT_QPA_PLATFORM=offscreen $(call flow_env,$*) $(VIEWER) -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/$*/logs/picture.log 2>&1
