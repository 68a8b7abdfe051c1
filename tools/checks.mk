# flow check on the placed design, and its own test on damaged copies
BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/remosaic/layout
LAYOUT_THREADS ?= 4

flow_check: $(LAYOUT_DIR)/6_dplace.odb $(LAYOUT_SDC)
	$(LAYOUT_ENV) CHECK_DB=$(abspath $<) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit checks/flow_check.tcl

flow_check_bad: $(LAYOUT_DIR)/6_dplace.odb $(LAYOUT_SDC)
	$(LAYOUT_ENV) CHECK_DB=$(abspath $<) CHECK_BAD_DIR=$(abspath $(LAYOUT_DIR))/damaged \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit tests/cases/flow_check_bad.tcl

.PHONY: flow_check flow_check_bad
