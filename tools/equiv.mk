# equivalence of the placed netlist with the RTL
BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
SYNTH_DIR ?= $(BUILD)/remosaic/synth
LAYOUT_DIR ?= $(BUILD)/remosaic/layout
LAYOUT_THREADS ?= 4
EQUIV_BUDGET ?= 1200
EQUIV_THREADS ?= 4

# The checker refuses a path through a symbolic link, and build is one.
EQUIV_DIR = $(shell realpath -m $(BUILD))/remosaic/equiv
EQUIV_HINTS = $(shell realpath -m $(SYNTH_DIR))/stages
EQUIV_LIBERTY = $(shell realpath -m $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib) \
  $(shell realpath -m $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

# placed netlist, its copy without scan outputs, and a copy with one gate changed
$(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/bad.v &: $(LAYOUT_DIR)/6_dplace.odb tools/equiv_netlist.tcl
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$(abspath $<) EQUIV_NETLIST=$(EQUIV_DIR)/remosaic.v \
	  EQUIV_CANDIDATE=$(EQUIV_DIR)/in/net.v EQUIV_BAD_CANDIDATE=$(EQUIV_DIR)/in/bad.v \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/netlist.log; false)
	grep '^damaged' $(EQUIV_DIR)/netlist.log

# reference with the same NEIGHBORS as synthesis, scan outputs removed
$(EQUIV_DIR)/neighbors: FORCE
	mkdir -p $(@D)
	echo $(NEIGHBORS) | cmp -s - $@ || echo $(NEIGHBORS) > $@

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) $(KIT_DIR)/.done $(EQUIV_DIR)/neighbors
	mkdir -p $(@D)
	gatesyn ref --top remosaic $(addprefix --lib ,$(EQUIV_LIBERTY)) -G NEIGHBORS=$(NEIGHBORS) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; false)

# run(job, candidate): the checker's exit status, with its verdict and time
define equiv_run
	sh tools/equiv_job.sh $(1) $(2) $(EQUIV_HINTS) $(EQUIV_BUDGET) $(EQUIV_THREADS) $(EQUIV_LIBERTY) \
	  > $(EQUIV_DIR)/$(1).yaml
	cd $(EQUIV_DIR) && (start=$$(date +%s); status=0; \
	  eqcheck --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
	  if grep -q 'Verdict' $(1).log 2>/dev/null; then grep -h 'Verdict' $(1).log | cut -c1-400; \
	  else tail -5 $(1).out; fi; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status)
endef

equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(SYNTH_DIR)/remosaic.v
	$(call equiv_run,equiv,in/net.v)

# The damaged copy must be found different (exit 1). Any other status means
# the check no longer catches a changed gate.
equiv_bad: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/bad.v $(SYNTH_DIR)/remosaic.v
	$(call equiv_run,equiv_bad,in/bad.v); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv_bad: the changed gate was found, as expected"; \
	  else echo "equiv_bad: expected exit 1, got $$status"; exit 1; fi

FORCE:

.PHONY: equiv equiv_bad FORCE

# Release 3.0's frame control against release 2.1's (commit b2a9a33), from
# the reset: its sequencer gate is read as the enable of the registers behind
# it, which only the reachable states make equal, so the registers are free
# and not paired. Its new ports are cut (scripts/port_cut.py). The bad input
# drops the frame's end from the gate's enable and must differ.
UNIT_EQUIV_DIR = $(shell realpath -m $(BUILD))/remosaic/unit_equiv
UNIT_EQUIV_LIBERTY = $(shell realpath -m $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib)
UNIT_EQUIV_CUT = --tie test_enable --cut lb_rd_next

$(UNIT_EQUIV_DIR)/in/ref.v: $(RELEASE_2_SOURCE)/.commit
	mkdir -p $(@D)
	gatesyn ref --top frame_ctrl --lib $(UNIT_EQUIV_LIBERTY) --findings $(UNIT_EQUIV_DIR)/ref.findings -o $@ \
	  $(RELEASE_2_SOURCE)/rtl/remosaic_pkg.sv $(RELEASE_2_SOURCE)/rtl/frame_ctrl.sv > $(UNIT_EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(UNIT_EQUIV_DIR)/ref.log; false)

$(UNIT_EQUIV_DIR)/src/frame_ctrl.sv: rtl/frame_ctrl.sv scripts/port_cut.py
	mkdir -p $(@D)
	python3 scripts/port_cut.py $< $(UNIT_EQUIV_CUT) --out $@

$(UNIT_EQUIV_DIR)/src/frame_ctrl_bad.sv: $(UNIT_EQUIV_DIR)/src/frame_ctrl.sv
	sed 's/ || frame_done || (drain/ || (drain/' $< > $@
	! cmp -s $< $@

# unit_synth(name): the unit's netlist, registers kept
define unit_synth
	mkdir -p $(UNIT_EQUIV_DIR)/in
	printf '%s\n' 'read_liberty $(UNIT_EQUIV_LIBERTY)' 'read_lef -tech $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef' \
	  'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
	  'read_rtl -top frame_ctrl rtl/remosaic_pkg.sv rtl/clock_gate.sv $(UNIT_EQUIV_DIR)/src/$(1).sv' \
	  'link_design frame_ctrl' 'synthesize -effort medium' 'write_netlist -flat $(UNIT_EQUIV_DIR)/in/$(1).v' \
	  > $(UNIT_EQUIV_DIR)/$(1).tcl
	gatesyn $(UNIT_EQUIV_DIR)/$(1).tcl > $(UNIT_EQUIV_DIR)/$(1)_synth.log 2>&1 || (tail -20 $(UNIT_EQUIV_DIR)/$(1)_synth.log; false)
endef

$(UNIT_EQUIV_DIR)/in/frame_ctrl.v: $(UNIT_EQUIV_DIR)/src/frame_ctrl.sv rtl/remosaic_pkg.sv rtl/clock_gate.sv
	$(call unit_synth,frame_ctrl)

$(UNIT_EQUIV_DIR)/in/frame_ctrl_bad.v: $(UNIT_EQUIV_DIR)/src/frame_ctrl_bad.sv rtl/remosaic_pkg.sv rtl/clock_gate.sv
	$(call unit_synth,frame_ctrl_bad)

# unit_job(name): the checker's exit status, with its verdict
define unit_job
	printf '%s\n' 'input_paths:' "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  'verilog_design1_top: frame_ctrl' 'verilog_design2_top: frame_ctrl' "liberty_files: ['$(UNIT_EQUIV_LIBERTY)']" \
	  'golden_x: free' 'coarse_cells: true' 'mode: reset' 'reset: {rst_n: 0}' 'reset_cycles: 2' \
	  'clock_gates: as_enables' 'clock: [clk]' 'threads: $(EQUIV_THREADS)' 'budget_wall_s: 600' \
	  'report_json: $(1).json' 'log_file: $(1).log' > $(UNIT_EQUIV_DIR)/$(1).yaml
	cd $(UNIT_EQUIV_DIR) && (status=0; eqcheck --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
	  grep -h 'Verdict' $(1).out | head -1 | sed 's/^.*Verdict/Verdict/' | cut -c1-400; echo "$(1): exit $$status"; exit $$status)
endef

unit_equiv: $(UNIT_EQUIV_DIR)/in/ref.v $(UNIT_EQUIV_DIR)/in/frame_ctrl.v
	$(call unit_job,frame_ctrl)

unit_equiv_bad: $(UNIT_EQUIV_DIR)/in/ref.v $(UNIT_EQUIV_DIR)/in/frame_ctrl_bad.v
	$(call unit_job,frame_ctrl_bad); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "unit_equiv_bad: the copy without the frame's end differs, as expected"; \
	  else echo "unit_equiv_bad: expected exit 1, got $$status"; exit 1; fi

.PHONY: unit_equiv unit_equiv_bad
