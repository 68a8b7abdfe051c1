# routed netlist for the idle power check
BUILD ?= build
LAYOUT_FINAL_DIR ?= $(BUILD)/remosaic/final
POWER_DIR ?= $(BUILD)/remosaic/power

$(POWER_DIR)/remosaic.v:
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(LAYOUT_FINAL_DIR)/remosaic.odb) $(abspath $@) \
	  | laypnr -threads 1 -no_splash > $(POWER_DIR)/netlist.log 2>&1
	test -s $@ || (tail -20 $(POWER_DIR)/netlist.log; false)
