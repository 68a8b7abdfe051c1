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
