# layout from the floorplan to detailed placement, one laypnr run a stage
BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
SYNTH_DIR ?= $(BUILD)/remosaic/synth
LAYOUT_DIR ?= $(BUILD)/remosaic/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/remosaic.v
LAYOUT_SDC ?= constraints/remosaic.sdc
LAYOUT_THREADS ?= 4
LAYOUT_UTILIZATION ?= 47.0

LAYOUT_ENV = FLOW_BUILD_DIR=$(abspath $(LAYOUT_DIR)) FLOW_VIEW_DIR=$(abspath $(KIT_DIR)) \
  FLOW_NETLIST=$(abspath $(LAYOUT_NETLIST)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) FLOW_THREADS=$(LAYOUT_THREADS)
LAYPNR = $(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# stage(script, log)
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYPNR) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(2).log; false)
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/settings.tcl $(LAYOUT_NETLIST) $(KIT_DIR)/.done
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_scan.odb: flow/scan_insert.tcl $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,flow/scan_insert.tcl,3_scan)

$(LAYOUT_DIR)/4_gplace.odb: flow/place.tcl $(LAYOUT_DIR)/3_scan.odb $(wildcard $(LAYOUT_SDC))
	$(call layout_stage,flow/place.tcl,4_gplace)

$(LAYOUT_DIR)/5_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/4_gplace.odb
	$(call layout_stage,flow/scan_stitch.tcl,5_stitch)

$(LAYOUT_DIR)/6_dplace.odb $(LAYOUT_DIR)/6_dplace.def &: flow/detail_place.tcl $(LAYOUT_DIR)/5_stitch.odb
	$(call layout_stage,flow/detail_place.tcl,6_dplace)

$(LAYOUT_DIR)/6_dplace.png: flow/picture.tcl $(LAYOUT_DIR)/6_dplace.def
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(LAYOUT_DIR)/6_dplace.def) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan_insert: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_gplace.odb
scan_stitch: $(LAYOUT_DIR)/5_stitch.odb
detail_place: $(LAYOUT_DIR)/6_dplace.odb
layout_picture: $(LAYOUT_DIR)/6_dplace.png

# floorplan and scan check, and its own test on a damaged copy
floorplan_check: $(LAYOUT_DIR)/6_dplace.odb
	CHECK_DB=$(abspath $<) CHECK_UTILIZATION=$(LAYOUT_UTILIZATION) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit checks/floorplan_check.tcl

floorplan_check_bad: $(LAYOUT_DIR)/6_dplace.odb
	CHECK_DB=$(abspath $<) CHECK_UTILIZATION=$(LAYOUT_UTILIZATION) \
	  CHECK_BAD_DB=$(abspath $(LAYOUT_DIR))/damaged.odb \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit checks/floorplan_check_bad.tcl

.PHONY: floorplan pdn scan_insert place scan_stitch detail_place layout_picture floorplan_check floorplan_check_bad
