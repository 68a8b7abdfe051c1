# metal-only change (eco/NAME) of this release's routed layout: its routed
# netlist, the edited netlist's proof against the patched copy, and the layout
ECO_START := $(ECO_BUILD)/start
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_EDIT := eco/$(ECO_NAME)/edit.tcl

$(ECO_START)/start.v: flow/eco_start.tcl $(LAYOUT_FINAL).def
	mkdir -p $(ECO_START)
	$(LAYOUT_ENV) FLOW_BUILD_DIR=$(abspath $(ECO_START)) FLOW_ECO_START_DB=$(abspath $(LAYOUT_FINAL).odb) \
	  FLOW_ECO_DIR=$(abspath $(ECO_START)) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/eco_start.tcl \
	  > $(ECO_START)/start.log 2>&1 || (tail -20 $(ECO_START)/start.log; false)

# The edit script is applied to the routed netlist and proved against the
# copy's synthesized netlist, register by register, before any layout work.
# The bad input is the routed netlist unedited, which must differ. The checker refuses a path through a symbolic link.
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
	  if [ $$status -eq 1 ]; then echo "eco_equiv_bad: the unedited netlist differs, as expected"; \
	  else echo "eco_equiv_bad: expected exit 1, got $$status"; exit 1; fi

# the edit on the routed layout with every other net held, the routed nets
# spliced into its wiring, then timing and slews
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

# The copy's extra benches on the change's routed netlist, which the sign-off
# command runs on the RTL alone; the netlist is the scan check's.
eco_extra_gatesim: $(ECO_BUILD)/scan/remosaic.v
	$(call extra_gatesim,$<,$(ECO_COPY),$(ECO_BUILD)/extra_gatesim)

.PHONY: eco_extra_gatesim
