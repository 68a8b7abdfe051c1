BUILD ?= build
THREADS ?= 8
NEIGHBORS ?= 12

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := model/remosaic_model_pkg.sv tb/remosaic_tb.sv
SIM_MODELS := sim/sky130_sram_2kbyte_1rw1r_32x512_8.v sim/sky130_fd_sc_hd__sdlclkp_4.v
BENCH_RUNS := workload registers commit pix_reset apb_reset borders no_lead_in zero_weight clamp malformed flush_start random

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
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/Vremosaic_tb $$args +period_ns=12.121 > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-12s %-12s %6.1f s\n' $$run "$$(grep -m1 "^BENCH" $(BENCH_DIR)/$$run.log)" $$(python3 -c "print($$end - $$start)"); \
	done

clean:
	rm -rf $(BUILD)/*

# the README's picture, from the routed layout
doc_picture: $(LAYOUT_FINAL).png
	convert $< -resize 900x doc/images/layout.png

.PHONY: doc_picture

# landing checks, as continuous integration runs them
ci:
	THREADS=$(THREADS) scripts/ci.sh

# whole sign-off, outside CI
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# clock skew and insertion delay with the macros' clock pins counted, on the
# routed layout and the sign-off command's parasitics
CLOCK_SKEW_ENV = CHECK_DEF=$(abspath $(LAYOUT_FINAL_DIR)/remosaic.def)
clock_skew:
	$(CLOCK_SKEW_ENV) openroad -threads 4 -no_splash -exit checks/clock_skew.tcl

clock_skew_bad:
	$(CLOCK_SKEW_ENV) CHECK_BOUND_PS=20 openroad -threads 4 -no_splash -exit checks/clock_skew.tcl \
	  > $(BUILD)/clock_skew_bad.log 2>&1; status=$$?; grep -E 'every sink|CLOCK SKEW' $(BUILD)/clock_skew_bad.log; \
	  if [ $$status -ne 0 ]; then echo "clock_skew_bad: failed, as expected"; else echo "clock_skew_bad: a 20 ps bound passed"; exit 1; fi

# idle power against the 60 fps average, from the routed workload
POWER_DEF ?= $(LAYOUT_FINAL_DIR)/remosaic.def
POWER_SPEF ?= $(BUILD)/signoff/remosaic/parasitics/tt_025C_1v80.spef
POWER_VIEW_DIR ?= $(KIT_DIR)
IDLE_POWER_ENV = CHECK_DEF=$(abspath $(POWER_DEF)) CHECK_SPEF=$(abspath $(POWER_SPEF)) \
  CHECK_VIEW_DIR=$(abspath $(POWER_VIEW_DIR)) CHECK_THREADS=4
idle_power: $(POWER_DIR)/remosaic.v
	$(IDLE_POWER_ENV) sh checks/idle_power.sh $< $(POWER_DIR)

# the power step again on the activity of the last idle_power run, with a 1% bound
idle_power_bad:
	$(IDLE_POWER_ENV) CHECK_POWER_DIR=$(abspath $(POWER_DIR)) CHECK_LIMIT_PCT=1.0 \
	  openroad -threads 4 -no_splash -exit checks/idle_power.tcl > $(POWER_DIR)/power_bad.log 2>&1; status=$$?; \
	  grep -E '^(I / F|IDLE|the |missing )' $(POWER_DIR)/power_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^I / F' $(POWER_DIR)/power_bad.log && grep -q '^IDLE POWER FAIL' $(POWER_DIR)/power_bad.log; \
	  then echo "idle_power_bad: failed on the bound, as expected"; \
	  else echo "idle_power_bad: did not fail on the bound"; exit 1; fi

.PHONY: clock_skew clock_skew_bad idle_power idle_power_bad
