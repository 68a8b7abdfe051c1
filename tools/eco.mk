# metal-only change of release 2.0 (eco/NAME): release 2.0's routed netlist,
# the edited netlist's proof against the patched copy, and the layout
ECO_START := $(ECO_BUILD)/start
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_EDIT := eco/$(ECO_NAME)/edit.tcl

$(ECO_START)/start.v: flow/eco_start.tcl $(LAYOUT_FINAL).def
	mkdir -p $(ECO_START)
	$(LAYOUT_ENV) FLOW_BUILD_DIR=$(abspath $(ECO_START)) FLOW_ECO_START_DB=$(abspath $(LAYOUT_FINAL).odb) \
	  FLOW_ECO_DIR=$(abspath $(ECO_START)) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/eco_start.tcl \
	  > $(ECO_START)/start.log 2>&1 || (tail -20 $(ECO_START)/start.log; false)

# The edit script is applied to release 2.0's routed netlist and proved
# against the copy's synthesized netlist, register by register, before any
# layout work. The bad input is release 2.0's netlist unedited, which must
# differ. The checker refuses a path through a symbolic link.
ECO_EQUIV_DIR = $(shell realpath -m $(ECO_BUILD))/equiv
ECO_EQUIV_LIBERTY = $(shell realpath -m $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib) \
  $(shell realpath -m $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

$(ECO_EQUIV_DIR)/in/edited.v $(ECO_EQUIV_DIR)/in/unedited.v $(ECO_EQUIV_DIR)/in/copy.v &: scripts/eco_netlist.py \
    $(ECO_EDIT) $(ECO_START)/start.v $(ECO_BUILD)/synth/remosaic.v
	mkdir -p $(ECO_EQUIV_DIR)/in
	python3 scripts/eco_netlist.py $(ECO_START)/start.v $(ECO_EDIT) --remove-port scan_out --out $(ECO_EQUIV_DIR)/in/edited.v
	python3 scripts/eco_netlist.py $(ECO_START)/start.v --remove-port scan_out --out $(ECO_EQUIV_DIR)/in/unedited.v
	python3 scripts/eco_netlist.py $(ECO_BUILD)/synth/remosaic.v --remove-port scan_out --out $(ECO_EQUIV_DIR)/in/copy.v

# job(name, candidate)
define eco_equiv_job
	printf '%s\n' 'input_paths: [in/copy.v, $(2)]' 'verilog_design1_top: remosaic' 'verilog_design2_top: remosaic' \
	  "liberty_files: [$(foreach lib,$(ECO_EQUIV_LIBERTY),'$(lib)',)]" 'registers: paired' 'clock: [pix_clk, apb_clk]' \
	  'control_rule: off' 'constants: {scan_en: 0}' 'threads: $(EQUIV_THREADS)' 'budget_wall_s: $(EQUIV_BUDGET)' \
	  'report_json: $(1).json' 'log_file: $(1).log' | sed 's/,]/]/' > $(ECO_EQUIV_DIR)/$(1).yaml
	(cd $(ECO_EQUIV_DIR) && eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	  grep -h 'Verdict' $(1).out | sed 's/^.*Verdict/Verdict/' | cut -c1-400; echo "$(1): exit $$status"; exit $$status)
endef

eco_equiv: $(ECO_EQUIV_DIR)/in/edited.v $(ECO_EQUIV_DIR)/in/copy.v
	$(call eco_equiv_job,edited,in/edited.v)

eco_equiv_bad: $(ECO_EQUIV_DIR)/in/unedited.v $(ECO_EQUIV_DIR)/in/copy.v
	$(call eco_equiv_job,unedited,in/unedited.v); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eco_equiv_bad: release 2.0's netlist differs, as expected"; \
	  else echo "eco_equiv_bad: expected exit 1, got $$status"; exit 1; fi

# the edit on release 2.0's routed layout with every other net held, the
# routed nets spliced into release 2.0's wiring, then timing and slews
$(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/allowed.txt &: eco/metal_stage.tcl $(ECO_EDIT) $(LAYOUT_FINAL).def $(wildcard $(LAYOUT_SDC))
	mkdir -p $(ECO_LAYOUT)
	$(LAYOUT_ENV) FLOW_BUILD_DIR=$(abspath $(ECO_LAYOUT)) FLOW_ECO_DIR=$(abspath $(ECO_LAYOUT)) \
	  FLOW_ECO_START_DB=$(abspath $(LAYOUT_FINAL).odb) FLOW_ECO_EDIT=$(abspath $(ECO_EDIT)) \
	  FLOW_ECO_ROUTE_OPTIONS=-bridge_antennas laypnr -threads $(LAYOUT_THREADS) -no_splash -exit eco/metal_stage.tcl \
	  > $(ECO_LAYOUT)/stage.log 2>&1 || (tail -30 $(ECO_LAYOUT)/stage.log; false)

$(ECO_LAYOUT)/eco.def: scripts/eco_splice.py $(ECO_LAYOUT)/routed.def
	python3 scripts/eco_splice.py $(LAYOUT_FINAL).def $(ECO_LAYOUT)/routed.def --touched $(ECO_LAYOUT)/allowed.txt --out $@

$(ECO_LAYOUT)/eco.odb: eco/metal_check.tcl $(ECO_LAYOUT)/eco.def
	$(LAYOUT_ENV) FLOW_BUILD_DIR=$(abspath $(ECO_LAYOUT)) FLOW_ECO_DIR=$(abspath $(ECO_LAYOUT)) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit eco/metal_check.tcl \
	  > $(ECO_LAYOUT)/check.log 2>&1 || (tail -30 $(ECO_LAYOUT)/check.log; false)
	grep -E '^eco:|^worst slack' $(ECO_LAYOUT)/check.log

$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).gds &: flow/finish.tcl flow/stream.py $(ECO_LAYOUT)/eco.odb
	mkdir -p $(ECO_BUILD)/final
	$(LAYOUT_ENV) FLOW_FINISH_DB=$(abspath $(ECO_LAYOUT)/eco.odb) FLOW_FINAL_DIR=$(abspath $(ECO_BUILD)/final) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/finish.tcl \
	  > $(ECO_BUILD)/final/finish.log 2>&1 || (tail -30 $(ECO_BUILD)/final/finish.log; false)

$(ECO_FINAL).png: flow/picture.tcl $(ECO_FINAL).def
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(ECO_FINAL).def) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1

eco_start: $(ECO_START)/start.v
eco_layout: $(ECO_FINAL).gds
eco_picture: $(ECO_FINAL).png

.PHONY: eco_start eco_equiv eco_equiv_bad eco_layout eco_picture

# slack through the edited paths, before the change on release 2.0's layout
# and after it on release 2.1's, each on its own sign-off's parasitics
ECO_PATHS_BEFORE ?= net16046 net7770
ECO_PATHS_AFTER ?= eco_spare_047_inv_0 eco_spare_059_nand2_0 eco_spare_023_and2_0 eco_spare_045_buf_0
eco_paths:
	$(LAYOUT_ENV) FLOW_PATH_DEF=$(abspath $(LAYOUT_FINAL).def) FLOW_PATH_SPEF_DIR=$(abspath $(BUILD))/signoff/remosaic/parasitics \
	  FLOW_PATH_NETS='$(ECO_PATHS_BEFORE)' laypnr -threads $(LAYOUT_THREADS) -no_splash -exit eco/path_slack.tcl \
	  > $(ECO_BUILD)/paths_before.log 2>&1 || (tail -20 $(ECO_BUILD)/paths_before.log; false)
	$(LAYOUT_ENV) FLOW_PATH_DEF=$(abspath $(ECO_FINAL).def) FLOW_PATH_SPEF_DIR=$(abspath $(ECO_SIGNOFF_DIR))/parasitics \
	  FLOW_PATH_NETS='$(ECO_PATHS_AFTER)' laypnr -threads $(LAYOUT_THREADS) -no_splash -exit eco/path_slack.tcl \
	  > $(ECO_BUILD)/paths_after.log 2>&1 || (tail -20 $(ECO_BUILD)/paths_after.log; false)
	grep -h -E '^through|\(MET\)|\(VIOLATED\)' $(ECO_BUILD)/paths_before.log $(ECO_BUILD)/paths_after.log

.PHONY: eco_paths

# The extra benches of the copy on release 2.1's routed netlist, which the
# sign-off command runs on the RTL alone; the netlist is the scan check's.
ECO_EXTRA_RUNS := remosaic_gating_tb:gate_frame_start remosaic_gating_tb:gate_enable_commit \
  remosaic_gating_tb:gate_rows remosaic_gating_tb:gate_resets remosaic_handshake_tb:flags_opening \
  remosaic_handshake_tb:flags_pix_reset remosaic_handshake_tb:flags_apb_reset
ECO_EXTRA_DIR := $(ECO_BUILD)/extra_gatesim
eco_extra_gatesim: $(ECO_BUILD)/scan/remosaic.v
	mkdir -p $(ECO_EXTRA_DIR)
	status=0; for run in $(ECO_EXTRA_RUNS); do top=$${run%%:*}; test=$${run#*:}; \
	  bench=$$(echo $$top | sed 's/^remosaic_//; s/_tb$$//'); \
	  $(POPPY) --timescale 1ns/1ps $(GATE_MODELS) $< $(ECO_COPY)/model/remosaic_model_pkg.sv $(ECO_COPY)/tb/remosaic_tb.sv \
	    $(ECO_COPY)/tests/$$top.sv --top $$top +test=$$test +period_ns=12.121 > $(ECO_EXTRA_DIR)/$$test.log 2>&1 || status=1; \
	  printf '%-10s %-20s %s\n' $$bench $$test "$$(grep -m1 '^BENCH' $(ECO_EXTRA_DIR)/$$test.log || echo 'no result')"; \
	  grep -q '^BENCH PASS' $(ECO_EXTRA_DIR)/$$test.log || status=1; done; exit $$status

.PHONY: eco_extra_gatesim
