# Release 4.0's committed interface and grid record are written from its
# routed layout by the base revision's scripts. LAYOUT_TOOL, the layout
# tool's command line, is defined with the tools' own settings.
LOW_DIR ?= $(BUILD)/low
LOW_DEF ?= $(LOW_DIR)/final/remosaic.def
LOW_DB ?= $(LOW_DIR)/final/remosaic.odb
LOW_INTERFACE ?= flow/low_interface.def
LOW_GRID ?= flow/low_grid.txt
LOW_REGIONS ?= flow/low_regions.tcl
LOW_LABEL := release 4.0's routed layout
LOW_CHECK_DIR ?= $(BUILD)/low_checks

# The generated files record the commit that the layout was built from, HEAD
# unless given. The interface check takes the commit from the committed
# header, so that a later commit alone does not fail it. The DEF's digest
# still ties the interface to the layout.
LOW_COMMIT ?= $(shell git rev-parse HEAD)
LOW_INTERFACE_COMMIT = $(shell sed -n 's/^# Source: .*commit \([0-9a-f]*\), DEF md5 .*/\1/p' $(LOW_INTERFACE))
LOW_LAYOUT_TOOL = $(or $(LAYOUT_TOOL),$(error LAYOUT_TOOL is not defined))

low_interface: $(LOW_DEF)
	python3 scripts/base_interface.py $(LOW_DEF) $(LOW_COMMIT) $(LOW_INTERFACE) --label "$(LOW_LABEL)"

low_interface_check: $(LOW_DEF)
	python3 scripts/base_interface.py $(LOW_DEF) "$(LOW_INTERFACE_COMMIT)" $(LOW_INTERFACE) --label "$(LOW_LABEL)" --check

# the bad input changes the first pin's place
low_interface_check_bad: $(LOW_DEF)
	mkdir -p $(LOW_CHECK_DIR)
	sed '0,/+ PLACED ( \(-\?[0-9]*\) /s//+ PLACED ( \1 5/' $(LOW_INTERFACE) > $(LOW_CHECK_DIR)/interface_bad.def
	! cmp -s $(LOW_INTERFACE) $(LOW_CHECK_DIR)/interface_bad.def
	! python3 scripts/base_interface.py $(LOW_DEF) "$(LOW_INTERFACE_COMMIT)" $(LOW_CHECK_DIR)/interface_bad.def \
	  --label "$(LOW_LABEL)" --check

low_grid: $(LOW_DEF)
	python3 scripts/grid_check.py $(LOW_DEF) --write $(LOW_GRID) --source $(LOW_COMMIT) --label "$(LOW_LABEL)"

low_grid_check: $(LOW_DEF)
	python3 scripts/grid_check.py $(LOW_DEF) --check $(LOW_GRID) --label "$(LOW_LABEL)"

# the bad input moves one met5 strap
low_grid_check_bad: $(LOW_DEF)
	mkdir -p $(LOW_CHECK_DIR)
	sed '0,/\(met5 [0-9]* + SHAPE STRIPE ( \)\([0-9]*\) /s//\11\2 /' $(LOW_DEF) > $(LOW_CHECK_DIR)/grid_bad.def
	! cmp -s $(LOW_DEF) $(LOW_CHECK_DIR)/grid_bad.def
	! python3 scripts/grid_check.py $(LOW_CHECK_DIR)/grid_bad.def --check $(LOW_GRID) --label "$(LOW_LABEL)" \
	  > $(LOW_CHECK_DIR)/grid_bad.log
	grep -q '^GRID FAIL' $(LOW_CHECK_DIR)/grid_bad.log
	echo "low_grid_check_bad: a moved met5 strap failed, as expected"

# A missing generated file fails here rather than in the layout rules.
$(LOW_INTERFACE) $(LOW_GRID):
	@echo "$@ is missing: make low_interface or low_grid writes it from the routed layout"; false

# floorplan check of the low outline, and its test on a damaged copy
FLOORPLAN_LOW_DB ?= $(LOW_DB)
LOW_CHECK_ENV = CHECK_DB=$(abspath $(FLOORPLAN_LOW_DB)) CHECK_INTERFACE_DEF=$(abspath $(LOW_INTERFACE)) \
  CHECK_REGIONS=$(abspath $(LOW_REGIONS))

low_floorplan_check: $(FLOORPLAN_LOW_DB) $(LOW_INTERFACE) $(LOW_REGIONS)
	$(LOW_CHECK_ENV) $(LOW_LAYOUT_TOOL) checks/floorplan_check_low.tcl

low_floorplan_check_bad: $(FLOORPLAN_LOW_DB) $(LOW_INTERFACE) $(LOW_REGIONS)
	mkdir -p $(LOW_CHECK_DIR)
	$(LOW_CHECK_ENV) CHECK_BAD_DB=$(abspath $(LOW_CHECK_DIR))/damaged.odb \
	  $(LOW_LAYOUT_TOOL) tests/cases/floorplan_check_low_bad.tcl

.PHONY: low_interface low_interface_check low_interface_check_bad low_grid low_grid_check low_grid_check_bad \
  low_floorplan_check low_floorplan_check_bad
