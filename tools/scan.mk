# scan shift and four-state reset simulations, each with its own test on a damaged copy
SCAN_DB ?= $(LAYOUT_DIR)/6_dplace.odb
SCAN_DIR ?= $(BUILD)/remosaic/scan
SCAN_THREADS ?= 4

SCAN_STAGE := $(basename $(notdir $(SCAN_DB)))
SCAN_NETLIST := $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS := $(SCAN_DIR)/$(SCAN_STAGE)_chains.sv
CROSSED_NETLIST := $(SCAN_DIR)/$(SCAN_STAGE)_crossed.v
CROSSED_CHAINS := $(SCAN_DIR)/$(SCAN_STAGE)_crossed_chains.sv

CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := sim/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATE_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(SRAM_MODEL)
RTL_MODELS := $(SIM_MODELS)

POPPY = poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1
RESULT_LINES := '^(chain |SCAN |RESET |[a-z_]+ (unknown|not 0) |[0-9]+ of )'

# simulate(title, log, words): pass on exit 0 with a PASS line
define simulate
	@echo "$(1)"
	mkdir -p $(dir $(2))
	$(POPPY) $(3) > $(2) 2>&1; status=$$?; grep -E $(RESULT_LINES) $(2); \
	  [ $$status -eq 0 ] && grep -qE '^(SCAN|RESET) PASS' $(2)
endef

# expect_failure(title, log, words, failing): pass only if the simulation fails,
# and on exactly the chains or outputs listed in failing
define expect_failure
	@echo "$(1)"
	mkdir -p $(dir $(2))
	! $(POPPY) $(3) > $(2) 2>&1 || (grep -E $(RESULT_LINES) $(2); echo "$(1): passed, a failure was expected"; false)
	grep -E $(RESULT_LINES) $(2)
	failing="$$(grep -E '^(chain [0-9]+ .*FAIL|[a-z_]+ (unknown|not 0) )' $(2) \
	  | awk '{print $$1 == "chain" ? $$2 : $$1}' | sort -u | xargs)"; \
	  [ "$$failing" = "$(4)" ] || (echo "$(1): expected failures on $(4), got $${failing:-none}"; false)
	@echo "$(1): failed as expected"
endef

# netlist of the layout, and its chains
$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(SCAN_DIR)/write_netlist.tcl
	laypnr -threads $(SCAN_THREADS) -no_splash -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/write_netlist.log; false)

$(SCAN_CHAINS): $(SCAN_NETLIST) checks/scan_chains.py
	python3 checks/scan_chains.py $< --package $@

# chains 3 and 7 crossed at their middle flip-flops
$(CROSSED_NETLIST): $(SCAN_NETLIST) checks/scan_chains.py
	python3 checks/scan_chains.py $< --swap 3 7 $@

$(CROSSED_CHAINS): $(CROSSED_NETLIST) checks/scan_chains.py
	python3 checks/scan_chains.py $< --package $@

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) checks/scan_shift_tb.sv
	$(call simulate,scan shift of $(SCAN_STAGE),$(SCAN_DIR)/$(SCAN_STAGE)_scan_shift.log, \
	  $(GATE_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) checks/scan_shift_tb.sv --top scan_shift_tb)

scan_shift_bad: $(CROSSED_NETLIST) $(CROSSED_CHAINS) checks/scan_shift_tb.sv
	$(call expect_failure,scan shift of $(SCAN_STAGE) with chains 3 and 7 crossed, \
	  $(SCAN_DIR)/$(SCAN_STAGE)_crossed_scan_shift.log, \
	  $(GATE_MODELS) $(CROSSED_NETLIST) $(CROSSED_CHAINS) checks/scan_shift_tb.sv --top scan_shift_tb,3 7)

# reset from X, of the RTL and of the layout's netlist
reset_x_rtl: $(RTL_FILES) $(RTL_MODELS) checks/reset_x_tb.sv
	$(call simulate,reset of the RTL,$(SCAN_DIR)/rtl_reset_x.log, \
	  $(RTL_FILES) $(RTL_MODELS) checks/reset_x_tb.sv --top reset_x_tb -G NEIGHBORS=$(NEIGHBORS))

reset_x_netlist: $(SCAN_NETLIST) checks/reset_x_tb.sv
	$(call simulate,reset of $(SCAN_STAGE),$(SCAN_DIR)/$(SCAN_STAGE)_reset_x.log, \
	  $(GATE_MODELS) $(SCAN_NETLIST) checks/reset_x_tb.sv --top reset_x_tb)

reset_x: reset_x_rtl reset_x_netlist

# the RTL with the reset taken off frame_open, which holds bay_frame
NO_RESET_RTL := $(SCAN_DIR)/no_frame_reset/remosaic.sv
$(NO_RESET_RTL): rtl/remosaic.sv
	mkdir -p $(dir $@)
	sed '/^ *frame_open <= 1.b0;$$/d' $< > $@
	! cmp -s $< $@

reset_x_bad: $(NO_RESET_RTL) $(RTL_FILES) $(RTL_MODELS) checks/reset_x_tb.sv
	$(call expect_failure,reset of the RTL without the frame_open reset,$(SCAN_DIR)/no_frame_reset/reset_x.log, \
	  $(filter-out rtl/remosaic.sv,$(RTL_FILES)) $(NO_RESET_RTL) $(RTL_MODELS) checks/reset_x_tb.sv \
	  --top reset_x_tb -G NEIGHBORS=$(NEIGHBORS),bay_frame)

.PHONY: scan_shift scan_shift_bad reset_x reset_x_rtl reset_x_netlist reset_x_bad

# extra_gatesim(netlist, source root, folder): the extra benches on a routed
# netlist, which the sign-off command runs on the RTL alone, each at 9.99 ns
EXTRA_RUNS := remosaic_gating_tb:gate_frame_start remosaic_gating_tb:gate_enable_commit \
  remosaic_gating_tb:gate_rows remosaic_gating_tb:gate_resets remosaic_handshake_tb:flags_opening \
  remosaic_handshake_tb:flags_pix_reset remosaic_handshake_tb:flags_apb_reset \
  remosaic_handshake_tb:flags_opening@12.121 remosaic_handshake_tb:flags_pix_reset@12.121 \
  remosaic_handshake_tb:flags_apb_reset@12.121 \
  remosaic_crossing_tb:commit_start:latencies remosaic_crossing_tb:first_cycle:flags_resets \
  remosaic_crossing_tb:config_pix_reset remosaic_crossing_tb:config_apb_reset
define extra_gatesim
	mkdir -p $(3)
	status=0; for run in $(EXTRA_RUNS); do top=$${run%%:*}; test=$${run#*:}; period=$(BENCH_PERIOD); \
	  case $$test in *@*) period=$${test#*@}; test=$${test%@*};; esac; log=$(3)/$$test@$$period.log; \
	  bench=$$(echo $$top | sed 's/^remosaic_//; s/_tb$$//'); \
	  $(POPPY) --timescale 1ns/1ps $(GATE_MODELS) $(1) $(2)/model/remosaic_model_pkg.sv $(2)/tb/remosaic_tb.sv \
	    $(2)/tests/$$top.sv --top $$top +test=$$test +period_ns=$$period > $$log 2>&1 || status=1; \
	  printf '%-10s %-28s %s\n' $$bench $$test@$$period "$$(grep -m1 '^BENCH' $$log || echo 'no result')"; \
	  grep -q '^BENCH PASS' $$log || status=1; done; exit $$status
endef

EXTRA_GATESIM_DIR ?= $(BUILD)/remosaic/extra_gatesim
extra_gatesim: $(SCAN_NETLIST)
	$(call extra_gatesim,$<,.,$(EXTRA_GATESIM_DIR))

.PHONY: extra_gatesim
