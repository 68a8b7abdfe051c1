# routed netlist for the idle power check, without fill and tap cells, which
# have no function and no model
BUILD ?= build
LAYOUT_FINAL_DIR ?= $(BUILD)/remosaic/final
POWER_DIR ?= $(BUILD)/remosaic/power
POWER_ODB ?= $(LAYOUT_FINAL_DIR)/remosaic.odb

# The netlist is written on every call, because the layout is rebuilt outside
# this rule, and kept only where it changed, so that an unchanged layout does
# not rebuild the gate-level testbench.
$(POWER_DIR)/remosaic.v: power_netlist_always
	mkdir -p $(@D)
	test -s $(POWER_ODB) || (echo "missing layout $(POWER_ODB)"; false)
	printf 'read_db %s\nwrite_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*} %s\n' \
	  $(abspath $(POWER_ODB)) $(abspath $@.new) | laypnr -threads 1 -no_splash > $(POWER_DIR)/netlist.log 2>&1
	test -s $@.new || (tail -20 $(POWER_DIR)/netlist.log; false)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: power_netlist_always

# clock skew and insertion delay with the macros' clock pins counted, on the
# routed layout and the sign-off command's parasitics
# laypnr keeps the arrivals of one corner only when several are loaded, so
# each corner is checked in a session of its own
CLOCK_SKEW_ENV = CHECK_DEF=$(abspath $(LAYOUT_FINAL_DIR)/remosaic.def)
CLOCK_SKEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_SKEW_LOG ?= $(BUILD)/clock_skew
clock_skew:
	status=0; for corner in $(CLOCK_SKEW_CORNERS); do \
	  $(CLOCK_SKEW_ENV) CHECK_CORNERS=$$corner laypnr -threads 4 -no_splash -exit checks/clock_skew.tcl \
	    > $(CLOCK_SKEW_LOG)_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock /,$$p' $(CLOCK_SKEW_LOG)_$$corner.log | grep -v '^pix_clk  u_\|^apb_clk  u_'; \
	done; exit $$status

# each bad input must fail the check with its own verdict line:
# (settings, log name, verdict, what was damaged)
define clock_skew_expect_fail
	$(CLOCK_SKEW_ENV) CHECK_CORNERS=ss_100C_1v60 $(1) \
	  laypnr -threads 4 -no_splash -exit checks/clock_skew.tcl > $(BUILD)/$(2).log 2>&1; \
	  status=$$?; grep -E 'every sink|at most|$(3)' $(BUILD)/$(2).log; \
	  if [ $$status -ne 0 ] && grep -q '^$(3) FAIL' $(BUILD)/$(2).log; \
	  then echo "clock_skew_bad: failed on $(4), as expected"; \
	  else echo "clock_skew_bad: $(4) passed"; exit 1; fi
endef

clock_skew_bad:
	$(call clock_skew_expect_fail,CHECK_BOUND_PS=20,clock_skew_bad,CLOCK SKEW,a 20 ps bound)
	$(call clock_skew_expect_fail,CHECK_PIN_LIMIT_NS=0.05,clock_skew_bad_pins,MEMORY PIN SLEW,a 0.05 ns pin limit)

# idle power against the 60 fps average, from the routed workload
POWER_DEF ?= $(LAYOUT_FINAL_DIR)/remosaic.def
POWER_SPEF ?= $(BUILD)/signoff/remosaic_100mhz/parasitics/tt_025C_1v80.spef
POWER_VIEW_DIR ?= $(KIT_DIR)
IDLE_POWER_ENV = CHECK_DEF=$(abspath $(POWER_DEF)) CHECK_SPEF=$(abspath $(POWER_SPEF)) \
  CHECK_VIEW_DIR=$(abspath $(POWER_VIEW_DIR)) CHECK_THREADS=4 CHECK_TIMER=laypnr
idle_power: $(POWER_DIR)/remosaic.v
	$(IDLE_POWER_ENV) sh checks/idle_power.sh $< $(POWER_DIR)

# the power step again on the activity of the last idle_power run, with a 1% bound
idle_power_bad:
	$(IDLE_POWER_ENV) CHECK_POWER_DIR=$(abspath $(POWER_DIR)) CHECK_LIMIT_PCT=1.0 \
	  laypnr -threads 4 -no_splash -exit checks/idle_power.tcl > $(POWER_DIR)/power_bad.log 2>&1; status=$$?; \
	  grep -E '^(I / F|IDLE|the |missing )' $(POWER_DIR)/power_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^I / F' $(POWER_DIR)/power_bad.log && grep -q '^IDLE POWER FAIL' $(POWER_DIR)/power_bad.log; \
	  then echo "idle_power_bad: failed on the bound, as expected"; \
	  else echo "idle_power_bad: did not fail on the bound"; exit 1; fi

# power by group on a routed layout, from the sign-off command's activity or
# from SAIF parts (NAME.saif:START_NS:END_NS, weighted by their length)
BREAKDOWN_DEF ?= $(LAYOUT_FINAL_DIR)/remosaic.def
BREAKDOWN_SPEF ?= $(BUILD)/signoff/remosaic_100mhz/parasitics/tt_025C_1v80.spef
BREAKDOWN_SAIF ?=
BREAKDOWN_ACTIVITY ?= $(if $(BREAKDOWN_SAIF),,$(BUILD)/signoff/remosaic_100mhz/activity/activity.tcl)
BREAKDOWN_LIMITS ?= signoff/remosaic_100mhz.limits.toml
BREAKDOWN_LOG ?= $(BUILD)/breakdown/power_breakdown.log
# rows of the table of repair and port buffers by the signal they carry
BREAKDOWN_ORIGINS ?= 0
power_breakdown:
	mkdir -p $(dir $(BREAKDOWN_LOG))
	BREAKDOWN_DEF=$(abspath $(BREAKDOWN_DEF)) BREAKDOWN_SPEF=$(abspath $(BREAKDOWN_SPEF)) \
	  BREAKDOWN_VIEW_DIR=$(abspath $(KIT_DIR)) BREAKDOWN_LIMITS=$(abspath $(BREAKDOWN_LIMITS)) \
	  BREAKDOWN_ACTIVITY=$(if $(BREAKDOWN_ACTIVITY),$(abspath $(BREAKDOWN_ACTIVITY))) BREAKDOWN_SAIF='$(BREAKDOWN_SAIF)' \
	  BREAKDOWN_ORIGINS=$(BREAKDOWN_ORIGINS) \
	  laypnr -threads 4 -no_splash -exit scripts/power_breakdown.tcl > $(BREAKDOWN_LOG) 2>&1; \
	  if grep -q '^POWER BREAKDOWN PASS' $(BREAKDOWN_LOG); then sed -n '/^annotated/,$$p' $(BREAKDOWN_LOG); \
	  else tail -5 $(BREAKDOWN_LOG); exit 1; fi

.PHONY: clock_skew clock_skew_bad idle_power idle_power_bad power_breakdown
