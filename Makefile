BUILD ?= build
THREADS ?= 8
NEIGHBORS ?= 12

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := model/remosaic_model_pkg.sv tb/remosaic_tb.sv
SIM_MODELS := sim/sky130_sram_2kbyte_1rw1r_32x512_8.v sim/sky130_fd_sc_hd__sdlclkp_4.v
BENCH_RUNS := workload registers commit pix_reset apb_reset borders no_lead_in zero_weight:clamp malformed \
  flush_start random highlights:highlight_borders:highlight_reset:highlight_random:clip_level:full_white:full_white_frame


# The workload runs at the grade's pixel period, since it gives the activity
# for power. Every other run takes 9.99 ns, so that the bench's 20 ns APB clock
# sweeps every phase of the pixel cycle.
WORKLOAD_PERIOD := 10.0
BENCH_PERIOD := 9.99

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/remosaic/synth

.PHONY: all kit synth bench ci signoff clean

all: synth

# run-time copies of the macro views
kit: $(KIT_DIR)/.done
$(KIT_DIR)/.done: flow/kit_views.sh
	sh flow/kit_views.sh $(KIT_DIR)
	touch $@

include tools/synth.mk
include tools/flow.mk

# Earlier layouts are rebuilt from their commits, each in a folder of its
# own, at eight threads as they were signed. The commit's files are taken
# again only when the commit changes.
define commit_source
$(1)/source/.commit: commit_source_always
	mkdir -p $(1)
	git cat-file -e $(2)^{commit} || { echo "commit $(2) is not in this clone's history"; exit 1; }
	echo $(2) > $(1)/commit.new
	if cmp -s $(1)/commit.new $$@; then rm $(1)/commit.new; else \
	  rm -rf $(1)/source && mkdir -p $(1)/source && \
	  git archive $(2) | tar -x -C $(1)/source && mv $(1)/commit.new $$@; fi
endef

# The final revision keeps the base revision's outline, pins and macro
# places. Its floorplan and the floorplan check read them from the base
# interface (flow/base_interface.def), which scripts/base_interface.py writes
# from the base's routed layout, so that neither needs git history. make
# signoff rebuilds the base for the checks that compare with it.
BASE_COMMIT := bfbfe067405df5e105e0896d96aac126323cc871
BASE_INTERFACE := flow/base_interface.def
BASE_DIR := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_BUILD := $(BASE_DIR)/build
BASE_DEF ?= $(BASE_BUILD)/remosaic/final/remosaic.def
$(eval $(call commit_source,$(BASE_DIR),$(BASE_COMMIT)))

$(BASE_BUILD)/remosaic/final/remosaic.def: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) finish BUILD=$(abspath $(BASE_BUILD)) LAYOUT_THREADS=8 THREADS=8

base_layout: $(BASE_BUILD)/remosaic/final/remosaic.def

base_views: $(BASE_SOURCE)/.commit
	$(MAKE) -C $(BASE_SOURCE) views BUILD=$(abspath $(BASE_BUILD)) LAYOUT_THREADS=8 THREADS=8

# writes the committed interface again (a generated file: commit it with
# the run that changed it)
base_interface: $(BASE_DEF)
	python3 scripts/base_interface.py $(BASE_DEF) $(BASE_COMMIT) $(BASE_INTERFACE)

# the committed interface is what the rebuilt base gives; the bad input is a
# copy with the first pin's place changed, which must fail
base_interface_check: $(BASE_DEF)
	python3 scripts/base_interface.py $(BASE_DEF) $(BASE_COMMIT) $(BASE_INTERFACE) --check

base_interface_check_bad: $(BASE_DEF)
	mkdir -p $(BASE_DIR)
	sed '0,/+ PLACED ( \(-\?[0-9]*\) /s//+ PLACED ( \1 5/' $(BASE_INTERFACE) > $(BASE_DIR)/interface_bad.def
	! cmp -s $(BASE_INTERFACE) $(BASE_DIR)/interface_bad.def
	! python3 scripts/base_interface.py $(BASE_DEF) $(BASE_COMMIT) $(BASE_DIR)/interface_bad.def --check

.PHONY: commit_source_always base_layout base_views base_interface base_interface_check base_interface_check_bad

$(LAYOUT_DIR)/1_floorplan.odb: LAYOUT_ENV += FLOW_PIN_DEF=$(abspath $(BASE_INTERFACE))
$(LAYOUT_DIR)/1_floorplan.odb: $(BASE_INTERFACE)

ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Releases 2.0 and 2.1, the 82.5 MHz grade, rebuild from the commit of release
# 2.1 in a folder of their own: release 2.0 by the whole flow, release 2.1 by
# its metal-only change of release 2.0's layout, and release_2_signoff runs
# that commit's whole sign-off of both. The folder is an extract, not a clone,
# so its rules that rebuild the base revision from its commit take this
# clone's history through GIT_DIR.
RELEASE_2_COMMIT := b2a9a338b5c29476673266058b8e0a54d31f153a
RELEASE_2_DIR := $(BUILD)/release_2
RELEASE_2_SOURCE := $(RELEASE_2_DIR)/source
$(eval $(call commit_source,$(RELEASE_2_DIR),$(RELEASE_2_COMMIT)))

RELEASE_2_MAKE = GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) -C $(RELEASE_2_SOURCE)

release_2_0_layout: $(RELEASE_2_SOURCE)/.commit
	$(RELEASE_2_MAKE) finish LAYOUT_THREADS=8 THREADS=8

release_2_1_layout: $(RELEASE_2_SOURCE)/.commit
	$(RELEASE_2_MAKE) eco_layout LAYOUT_THREADS=8 THREADS=8

release_2_signoff: $(RELEASE_2_SOURCE)/.commit
	$(RELEASE_2_MAKE) signoff THREADS=8

.PHONY: release_2_0_layout release_2_1_layout release_2_signoff

include tools/equiv.mk
include tools/checks.mk
include tools/scan.mk
include tools/own.mk

# testbench in Verilator, as sign-off builds it
BENCH_DIR := $(BUILD)/bench
$(BENCH_DIR)/Vremosaic_tb: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top-module remosaic_tb -Mdir $(BENCH_DIR) -o Vremosaic_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

bench: $(BENCH_DIR)/Vremosaic_tb
	@for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; [ $$run = random ] && args="$$args +seed=1"; \
	  period=$(BENCH_PERIOD); [ $$run = workload ] && period=$(WORKLOAD_PERIOD); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/Vremosaic_tb $$args +period_ns=$$period > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-32s %-12s %6.1f s\n' $$run "$$(grep -m1 "^BENCH" $(BENCH_DIR)/$$run.log)" $$(python3 -c "print($$end - $$start)"); \
	done

# FLAGS handshake cases and the bank gate check, on the RTL
include tests/tests.mk

clean:
	rm -rf $(BUILD)/*


# landing checks, as continuous integration runs them
ci:
	THREADS=$(THREADS) scripts/ci.sh

# whole sign-off, outside CI
signoff:
	THREADS=$(THREADS) scripts/signoff.sh


# one whole frame at the 60 fps timing against the model, outside CI
FULL_FRAME_DIR := $(BUILD)/full_frame
full_frame:
	$(MAKE) --no-print-directory BENCH_DIR=$(FULL_FRAME_DIR)/bench $(FULL_FRAME_DIR)/bench/Vremosaic_tb
	start=$$(date +%s.%N); \
	  $(FULL_FRAME_DIR)/bench/Vremosaic_tb +test=full_frame +seed=1 +period_ns=$(WORKLOAD_PERIOD) > $(FULL_FRAME_DIR)/full_frame.log 2>&1; \
	  end=$$(date +%s.%N); \
	  grep -E '^(ERROR|FIGURE|BENCH)' $(FULL_FRAME_DIR)/full_frame.log; \
	  python3 -c "print('wall time %.1f s' % ($$end - $$start))"; \
	  grep -q '^BENCH PASS' $(FULL_FRAME_DIR)/full_frame.log

.PHONY: full_frame

# The final revision keeps the base revision's power grid: its special nets
# are compared with the committed record of the base's (flow/base_grid.txt,
# which make base_grid writes from the rebuilt base, a generated file). The
# bad input moves one met5 strap, which must fail.
BASE_GRID := flow/base_grid.txt
GRID_DEF ?= $(LAYOUT_FINAL_DIR)/remosaic.def
base_grid: $(BASE_DEF)
	python3 scripts/grid_check.py $(BASE_DEF) --write $(BASE_GRID) --source $(BASE_COMMIT)

grid_check: $(GRID_DEF)
	python3 scripts/grid_check.py $(GRID_DEF) --check $(BASE_GRID)

grid_check_bad: $(GRID_DEF)
	mkdir -p $(BUILD)/grid_bad
	sed '0,/\(met5 [0-9]* + SHAPE STRIPE ( \)\([0-9]*\) /s//\11\2 /' $(GRID_DEF) > $(BUILD)/grid_bad/remosaic.def
	! cmp -s $(GRID_DEF) $(BUILD)/grid_bad/remosaic.def
	! python3 scripts/grid_check.py $(BUILD)/grid_bad/remosaic.def --check $(BASE_GRID) > $(BUILD)/grid_bad/check.log
	grep -q '^GRID FAIL' $(BUILD)/grid_bad/check.log
	echo "grid_check_bad: a moved met5 strap failed, as expected"

.PHONY: base_grid grid_check grid_check_bad

# the floorplan check also holds the macros to the base revision's places
floorplan_check floorplan_check_bad: export CHECK_BASE_DEF = $(abspath $(BASE_INTERFACE))

# each corner's timing model has its own clock-to-output; the bad input gives
# the fast corner the slow model, which must fail
VIEWS_CHECK_DIRS ?= $(BUILD)/remosaic/views $(BUILD)/low/views $(BASE_BUILD)/remosaic/views
views_check:
	status=0; for dir in $(VIEWS_CHECK_DIRS); do echo "views in $$dir"; \
	  python3 scripts/views_check.py $$dir || status=1; done; exit $$status

views_check_bad:
	rm -rf $(BUILD)/views_bad && mkdir -p $(BUILD)/views_bad
	cp $(BUILD)/remosaic/views/remosaic_ss_100C_1v60.lib $(BUILD)/remosaic/views/remosaic_tt_025C_1v80.lib $(BUILD)/views_bad/
	cp $(BUILD)/remosaic/views/remosaic_ss_100C_1v60.lib $(BUILD)/views_bad/remosaic_ff_n40C_1v95.lib
	! python3 scripts/views_check.py $(BUILD)/views_bad > $(BUILD)/views_bad/check.log
	grep -q '^VIEWS FAIL' $(BUILD)/views_bad/check.log
	echo "views_check_bad: the slow model as the fast one failed, as expected"

.PHONY: views_check views_check_bad

# A metal-only change of this release (the integration notes' Metal-only
# changes section) keeps the sources as they are: its patch in eco/NAME is
# applied to a copy in the build folder, which is synthesized and judged on
# its own, and its edit script is applied to this release's routed layout.
# make ECO_NAME=NAME runs it. The layout rules are in tools/eco.mk.
ECO_NAME ?=
ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
ECO_COPY := $(ECO_BUILD)/copy
ECO_CHANGE := eco/$(ECO_NAME)/change.patch
ECO_SOURCES := $(shell find rtl model tb tests sim -type f) design.json
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(ECO_COPY)/.patched: $(ECO_CHANGE) $(ECO_SOURCES)
	test -n "$(ECO_NAME)" || (echo "ECO_NAME names the change in eco/"; false)
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl model tb tests sim design.json $(ECO_COPY)/
	patch -d $(ECO_COPY) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_CHANGE)
	touch $@

# the copy is synthesized by a make of its own, with its sources
ifneq ($(SYNTH_DIR),$(ECO_BUILD)/synth)
$(ECO_BUILD)/synth/remosaic.v: $(ECO_COPY)/.patched constraints/remosaic.sdc tools/synth.tcl $(KIT_DIR)/.done
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)" synth
endif

# endpoints whose function the change alters, against this release's netlist
$(ECO_BUILD)/endpoints.rpt: scripts/eco_patch.py $(SYNTH_DIR)/remosaic.v $(ECO_BUILD)/synth/remosaic.v
	python3 scripts/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 --hold test_mode=0 \
	  --old $(SYNTH_DIR)/remosaic.v --new $(ECO_BUILD)/synth/remosaic.v --list --report $@ > /dev/null
	grep -c '^  changed' $@

eco_copy: $(ECO_COPY)/.patched
eco_synth: $(ECO_BUILD)/synth/remosaic.v
eco_endpoints: $(ECO_BUILD)/endpoints.rpt

# Only the nets that the change touched, and the tie nets of the spare
# clusters it used, may differ from this release's layout. The bad input
# moves a wire of a net that the change leaves alone.
ECO_FINAL := $(ECO_BUILD)/final/remosaic
eco_nets: $(ECO_FINAL).def
	python3 scripts/net_compare.py $(LAYOUT_FINAL).def $(ECO_FINAL).def \
	  --allowed $(ECO_BUILD)/layout/allowed.txt --report $(ECO_BUILD)/nets.rpt | grep -v '^  allowed: '

eco_nets_bad: $(ECO_FINAL).def
	sed -f tests/cases/net_compare_bad.sed $(ECO_FINAL).def > $(ECO_BUILD)/nets_bad.def
	! cmp -s $(ECO_FINAL).def $(ECO_BUILD)/nets_bad.def
	! python3 scripts/net_compare.py $(LAYOUT_FINAL).def $(ECO_BUILD)/nets_bad.def \
	  --allowed $(ECO_BUILD)/layout/allowed.txt --report $(ECO_BUILD)/nets_bad.rpt > /dev/null
	grep '^  not allowed\|^NETS FAIL' $(ECO_BUILD)/nets_bad.rpt
	echo "eco_nets_bad: a moved wire of an untouched net failed, as expected"

# the own checks on the change's layout, with its parasitics and its copy's
# RTL, model and testbench. Only the RTL reset run takes the copy's sources,
# since RTL_FILES given to a make that also builds layouts would synthesize
# this release from them.
ECO_SIGNOFF_DIR := $(BUILD)/signoff/remosaic_$(ECO_NAME)
eco_own_checks:
	$(MAKE) --no-print-directory floorplan_check FLOORPLAN_DB=$(ECO_FINAL).odb LAYOUT_UTILIZATION=47.0
	$(MAKE) --no-print-directory grid_check GRID_DEF=$(ECO_FINAL).def
	$(MAKE) --no-print-directory scan_shift reset_x_netlist SCAN_DB=$(ECO_FINAL).odb SCAN_DIR=$(ECO_BUILD)/scan
	$(MAKE) --no-print-directory reset_x_rtl SCAN_DIR=$(ECO_BUILD)/scan RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory clock_skew \
	  CLOCK_SKEW_ENV="CHECK_DEF=$(abspath $(ECO_FINAL).def) CHECK_SPEF_DIR=$(abspath $(ECO_SIGNOFF_DIR))/parasitics"

eco_idle_power:
	$(MAKE) --no-print-directory idle_power POWER_ODB=$(ECO_FINAL).odb POWER_DEF=$(ECO_FINAL).def \
	  POWER_DIR=$(ECO_BUILD)/power POWER_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef CHECK_BENCH_ROOT=$(ECO_COPY)

.PHONY: eco_copy eco_synth eco_endpoints eco_nets eco_nets_bad eco_own_checks eco_idle_power

include tools/eco.mk

# the README's picture is release 4.0's routed layout (make low_doc_picture),
# and the integration notes hold release 3.0's (make doc_picture)
DOC_PICTURE ?= $(if $(filter $(LOW_DIR)/%,$(LAYOUT_FINAL_DIR)),doc/images/layout.png,doc/images/layout_3_0.png)
doc_picture: $(LAYOUT_FINAL).png
	convert $< -resize 900x $(DOC_PICTURE)

# hand-off views of releases 3.0 and 4.0
views: layout_views low_layout_views

.PHONY: doc_picture views

# Release 4.0, the low outline: release 3.0's netlist and constraints in
# two macro rows of five, built in a folder of its own. low_NAME runs the
# layout rule NAME there. Its global route may end with a few edges over,
# which the detailed router clears, and repair after the tree keeps 0.8 ns
# in hand, since routes along the crowded band come out longer than their
# estimates (with 0.4 ns the routed layout missed by 0.456 ns). The routed
# layout's repair keeps 0.15 ns of setup, 30% of the slew limit and 20% of
# the load limit in hand, since the sign-off extraction read two endpoints
# 0.10 ns below the flow's, three pins over the slew limit after a repair
# with 20% in hand and 11 after one with none, and a memory output over its
# load limit. Two-pin nets that the router took far round are split by a
# buffer.
# The spare fabric keeps release 3.0's 100 clusters, more than the reach
# needs here.
LOW_DIR := $(BUILD)/low
LOW_LAYOUT = LAYOUT_DIR=$(LOW_DIR)/layout LAYOUT_FINAL_DIR=$(LOW_DIR)/final VIEWS_DIR=$(LOW_DIR)/views \
  FLOORPLAN_SCRIPT=flow/floorplan_low.tcl PLACE_REGIONS=flow/low_regions.tcl
low_%:
	FLOW_ALLOW_CONGESTION=1 FLOW_SETUP_MARGIN=0.8 FLOW_SPARE_CLUSTERS=100 FLOW_ECO_SLEW_MARGIN=30 FLOW_ECO_CAP_MARGIN=20 \
	  FLOW_ECO_SETUP_MARGIN=0.15 FLOW_ECO_SPLIT_DETOURS=1 FLOW_ECO_MACRO_CLOCK_EARLY=0.25 \
	  $(MAKE) --no-print-directory $* $(LOW_LAYOUT)

# the own checks on release 4.0's routed layout, with its sign-off parasitics
LOW_FINAL := $(LOW_DIR)/final/remosaic
LOW_SIGNOFF_DIR := $(BUILD)/signoff/remosaic_low
LOW_SCAN = SCAN_DB=$(LOW_FINAL).odb SCAN_DIR=$(LOW_DIR)/scan_final

low_scan_checks:
	$(MAKE) --no-print-directory scan_shift reset_x $(LOW_SCAN)

low_extra_gatesim:
	$(MAKE) --no-print-directory extra_gatesim $(LOW_SCAN) EXTRA_GATESIM_DIR=$(LOW_DIR)/extra_gatesim

low_clock_skew:
	$(MAKE) --no-print-directory clock_skew CLOCK_SKEW_LOG=$(LOW_DIR)/clock_skew \
	  CLOCK_SKEW_ENV="CHECK_DEF=$(abspath $(LOW_FINAL).def) CHECK_SPEF_DIR=$(abspath $(LOW_SIGNOFF_DIR))/parasitics"

LOW_POWER = POWER_ODB=$(LOW_FINAL).odb POWER_DEF=$(LOW_FINAL).def POWER_DIR=$(LOW_DIR)/power \
  POWER_SPEF=$(LOW_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef
low_idle_power:
	$(MAKE) --no-print-directory idle_power idle_power_bad $(LOW_POWER)

low_power_breakdown:
	$(MAKE) --no-print-directory power_breakdown BREAKDOWN_DEF=$(LOW_FINAL).def \
	  BREAKDOWN_SPEF=$(LOW_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef \
	  BREAKDOWN_ACTIVITY=$(LOW_SIGNOFF_DIR)/activity/activity.tcl BREAKDOWN_LIMITS=signoff/remosaic_low.limits.toml \
	  BREAKDOWN_LOG=$(LOW_DIR)/breakdown/power_breakdown.log

low_path_groups_final:
	$(MAKE) --no-print-directory path_groups_final $(LOW_LAYOUT) GROUPS_SPEF=$(LOW_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef

include checks/low.mk

.PHONY: low_scan_checks low_extra_gatesim low_clock_skew low_idle_power low_power_breakdown low_path_groups_final
