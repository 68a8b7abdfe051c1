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
