# layout from the floorplan to detailed placement, one laypnr run a stage
BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
SYNTH_DIR ?= $(BUILD)/remosaic/synth
LAYOUT_DIR ?= $(BUILD)/remosaic/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/remosaic.v
LAYOUT_SDC ?= constraints/remosaic.sdc
LAYOUT_THREADS ?= 4
LAYOUT_UTILIZATION ?= 47.0

PLACE_REGIONS ?=
LAYOUT_ENV = FLOW_BUILD_DIR=$(abspath $(LAYOUT_DIR)) FLOW_VIEW_DIR=$(abspath $(KIT_DIR)) \
  FLOW_NETLIST=$(abspath $(LAYOUT_NETLIST)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) FLOW_THREADS=$(LAYOUT_THREADS) \
  $(if $(PLACE_REGIONS),FLOW_REGIONS=$(abspath $(PLACE_REGIONS)))
LAYPNR = $(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_TOOL = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# stage(script, log)
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYPNR) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(2).log; false)
endef

FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
$(LAYOUT_DIR)/1_floorplan.odb: $(FLOORPLAN_SCRIPT) flow/floorplan_common.tcl flow/settings.tcl $(LAYOUT_NETLIST) $(KIT_DIR)/.done $(PLACE_REGIONS)
	$(call layout_stage,$(FLOORPLAN_SCRIPT),1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_scan.odb: flow/scan_insert.tcl $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,flow/scan_insert.tcl,3_scan)

$(LAYOUT_DIR)/4_gplace.odb: flow/place.tcl $(LAYOUT_DIR)/3_scan.odb $(wildcard $(LAYOUT_SDC)) $(PLACE_REGIONS)
	$(call layout_stage,flow/place.tcl,4_gplace)

$(LAYOUT_DIR)/5_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/4_gplace.odb
	$(call layout_stage,flow/scan_stitch.tcl,5_stitch)

$(LAYOUT_DIR)/5_spares.odb: flow/spares.tcl $(LAYOUT_DIR)/5_stitch.odb
	$(call layout_stage,flow/spares.tcl,5_spares)

$(LAYOUT_DIR)/6_dplace.odb $(LAYOUT_DIR)/6_dplace.def &: flow/detail_place.tcl $(LAYOUT_DIR)/5_spares.odb
	$(call layout_stage,flow/detail_place.tcl,6_dplace)

$(LAYOUT_DIR)/6_dplace.png: flow/picture.tcl $(LAYOUT_DIR)/6_dplace.def
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(LAYOUT_DIR)/6_dplace.def) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan_insert: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_gplace.odb
scan_stitch: $(LAYOUT_DIR)/5_stitch.odb
spares: $(LAYOUT_DIR)/5_spares.odb
detail_place: $(LAYOUT_DIR)/6_dplace.odb
layout_picture: $(LAYOUT_DIR)/6_dplace.png

# floorplan and scan check, and its own test on a damaged copy
FLOORPLAN_DB ?= $(LAYOUT_DIR)/6_dplace.odb
floorplan_check: $(FLOORPLAN_DB)
	CHECK_DB=$(abspath $<) CHECK_UTILIZATION=$(LAYOUT_UTILIZATION) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit checks/floorplan_check.tcl

floorplan_check_bad: $(FLOORPLAN_DB)
	CHECK_DB=$(abspath $<) CHECK_UTILIZATION=$(LAYOUT_UTILIZATION) \
	  CHECK_BAD_DB=$(abspath $(LAYOUT_DIR))/damaged.odb \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit tests/cases/floorplan_check_bad.tcl

.PHONY: floorplan pdn scan_insert place scan_stitch spares detail_place layout_picture floorplan_check floorplan_check_bad

# clock tree to GDS
LAYOUT_FINAL_DIR ?= $(BUILD)/remosaic/final
LAYOUT_FINAL = $(LAYOUT_FINAL_DIR)/remosaic
# laypnr's tree builder spends skew on timing unless -max_skew bounds it
LAYOUT_CTS_ARGS ?= -max_skew 0.2

$(LAYOUT_DIR)/7_cts.odb: LAYOUT_ENV += FLOW_CTS_ARGS='$(LAYOUT_CTS_ARGS)'
$(LAYOUT_DIR)/7_cts.odb: flow/cts.tcl $(LAYOUT_DIR)/6_dplace.odb $(wildcard $(LAYOUT_SDC))
	$(call layout_stage,flow/cts.tcl,7_cts)

$(LAYOUT_DIR)/8_route.odb: flow/route.tcl $(LAYOUT_DIR)/7_cts.odb $(wildcard $(LAYOUT_SDC))
	$(call layout_stage,flow/route.tcl,8_route)

$(LAYOUT_DIR)/9_eco.odb: flow/eco.tcl $(LAYOUT_DIR)/8_route.odb $(wildcard $(LAYOUT_SDC))
	$(call layout_stage,flow/eco.tcl,9_eco)

$(LAYOUT_FINAL).odb $(LAYOUT_FINAL).def $(LAYOUT_FINAL).gds: LAYOUT_ENV += FLOW_FINAL_DIR=$(abspath $(LAYOUT_FINAL_DIR))
$(LAYOUT_FINAL).odb $(LAYOUT_FINAL).def $(LAYOUT_FINAL).gds &: flow/finish.tcl flow/stream.py $(LAYOUT_DIR)/9_eco.odb
	mkdir -p $(LAYOUT_FINAL_DIR)
	$(LAYPNR) flow/finish.tcl > $(LAYOUT_FINAL_DIR)/finish.log 2>&1 || (tail -30 $(LAYOUT_FINAL_DIR)/finish.log; false)

$(LAYOUT_FINAL).png: flow/picture.tcl $(LAYOUT_FINAL).def
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(LAYOUT_FINAL).def) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_FINAL_DIR)/picture.log 2>&1

# hand-off views: abstract, netlists and GDS in one run, then each mode's
# constraints and each corner's parasitics and timing model in a run of its own
# VIEW_SOURCE_DIR names the final layout that they are made of
VIEWS_DIR ?= $(BUILD)/remosaic/views
VIEW_SOURCE_DIR ?= $(LAYOUT_FINAL_DIR)
VIEW_SOURCE = $(VIEW_SOURCE_DIR)/remosaic.gds
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_ENV = FLOW_VIEWS_DIR=$(abspath $(VIEWS_DIR)) FLOW_FINAL_DIR=$(abspath $(VIEW_SOURCE_DIR))

$(VIEWS_DIR)/remosaic.lef $(VIEWS_DIR)/remosaic.v $(VIEWS_DIR)/remosaic.gds &: flow/views.tcl $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) $(LAYPNR) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 || (tail -30 $(VIEWS_DIR)/views.log; false)

$(VIEWS_DIR)/remosaic_%.lib $(VIEWS_DIR)/remosaic_%.spef: flow/views.tcl $(VIEW_SOURCE)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) FLOW_VIEW_CORNER=$* $(LAYPNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_DIR)/views_$*.log; false)

$(VIEWS_DIR)/remosaic.%.sdc: flow/views.tcl $(VIEW_SOURCE) $(wildcard $(LAYOUT_SDC))
	mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) FLOW_VIEW_MODE=$* $(LAYPNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_DIR)/views_$*.log; false)

layout_views: $(VIEWS_DIR)/remosaic.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/remosaic_$(corner).lib) \
  $(VIEWS_DIR)/remosaic.func.sdc $(VIEWS_DIR)/remosaic.shift.sdc

cts: $(LAYOUT_DIR)/7_cts.odb
route: $(LAYOUT_DIR)/8_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
finish: $(LAYOUT_FINAL).gds
final_picture: $(LAYOUT_FINAL).png

.PHONY: cts route eco finish final_picture layout_views

# setup endpoints of the pixel clock by unit, below a slack bound: on the
# placed layout with estimated wires, and on the routed one with the sign-off
# command's parasitics at ss
GROUPS_SLACK ?= 0.5
path_groups: $(LAYOUT_DIR)/6_dplace.odb
	$(LAYOUT_ENV) FLOW_GROUPS_DB=$(abspath $<) FLOW_GROUPS_SLACK=$(GROUPS_SLACK) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/path_groups.tcl > $(LAYOUT_DIR)/path_groups.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/path_groups.log; false)
	sed -n '/^pix_clk setup/,$$p' $(LAYOUT_DIR)/path_groups.log

GROUPS_SPEF ?= $(BUILD)/signoff/remosaic_100mhz/parasitics/ss_100C_1v60.spef
path_groups_final: $(LAYOUT_FINAL).odb
	$(LAYOUT_ENV) FLOW_GROUPS_DB=$(abspath $<) FLOW_GROUPS_SPEF=$(abspath $(GROUPS_SPEF)) FLOW_GROUPS_SLACK=$(GROUPS_SLACK) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/path_groups.tcl > $(LAYOUT_FINAL_DIR)/path_groups.log 2>&1 \
	  || (tail -20 $(LAYOUT_FINAL_DIR)/path_groups.log; false)
	sed -n '/^pix_clk setup/,$$p' $(LAYOUT_FINAL_DIR)/path_groups.log

# nets across each section of the band (two macro rows only)
layout_crossings: $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_DIR)/6_dplace.odb
	$(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/crossings.tcl > $(LAYOUT_DIR)/crossings.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/crossings.log; false)
	$(LAYOUT_ENV) FLOW_CROSSINGS_DB=$(abspath $(LAYOUT_DIR)/6_dplace.odb) FLOW_CROSSINGS_PLACED=1 \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/crossings.tcl > $(LAYOUT_DIR)/crossings_placed.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/crossings_placed.log; false)
	grep -v '^\[\|^read \|generated-by' $(LAYOUT_DIR)/crossings.log
	grep -v '^\[\|^read \|generated-by' $(LAYOUT_DIR)/crossings_placed.log

.PHONY: path_groups path_groups_final layout_crossings
