# synthesis
$(SYNTH_DIR)/remosaic.v: $(RTL_FILES) constraints/remosaic.sdc tools/synth.tcl $(KIT_DIR)/.done
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) KIT_DIR=$(KIT_DIR) NEIGHBORS=$(NEIGHBORS) THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_FILES)" \
	  gatesyn --run-record $(SYNTH_DIR)/record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -40 $(SYNTH_DIR)/synth.log; false)

synth: $(SYNTH_DIR)/remosaic.v
