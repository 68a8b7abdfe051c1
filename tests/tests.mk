# FLAGS handshake bench and bank gate check

HANDSHAKE_DIR := $(BUILD)/handshake
HANDSHAKE_BENCH := tests/remosaic_handshake_tb.sv
# The FLAGS runs repeat at 12.121 ns, the only period of the grade's range at
# which an acknowledge from before a pixel reset can meet a new transfer, so
# that the hold-off is exercised (the review table's R30-10).
HOLDOFF_PERIOD := 12.121
HANDSHAKE_RUNS := flags_opening flags_pix_reset flags_apb_reset \
  flags_opening@$(HOLDOFF_PERIOD) flags_pix_reset@$(HOLDOFF_PERIOD) flags_apb_reset@$(HOLDOFF_PERIOD)
GATING_BENCH := tests/remosaic_gating_tb.sv
GATING_RUNS := gate_frame_start gate_enable_commit gate_rows gate_resets
CROSSING_DIR := $(BUILD)/crossing
CROSSING_BENCH := tests/remosaic_crossing_tb.sv
CROSSING_RUNS := commit_start:latencies first_cycle:flags_resets config_pix_reset config_apb_reset

BANK_GATE_CHECK := tests/bank_gate_check.sv
BANK_GATE_DIR := $(HANDSHAKE_DIR)/bank_gate
BANK_GATE_BAD_DIR := $(BUILD)/bank_gate_bad
BANK_GATE_PATCH := tests/cases/bank_gate_check_bad.patch
BANK_GATE_BAD_RTL := $(patsubst rtl/%,$(BANK_GATE_BAD_DIR)/rtl/%,$(RTL_FILES))

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# verilate(folder, top, files)
define verilate
	mkdir -p $(1)
	$(VERILATE) -j $(THREADS) --top-module $(2) -Mdir $(1) -o V$(2) $(3) > $(1)/build.log 2>&1 \
	  || (tail -30 $(1)/build.log; false)
endef

# Runs each case and prints its result and time. A case written NAME@PERIOD
# runs at that pixel period. A run passes with its BENCH PASS line and no stop
# from the bank gate check, and the shell status is 1 if any run failed.
define run_cases
	status=0; for case in $(3); do \
	  run=$${case%@*}; \
	  args="+test=$$run"; [ $$run = random ] && args="$$args +seed=1"; \
	  period=$(BENCH_PERIOD); [ $$run = workload ] && period=$(WORKLOAD_PERIOD); \
	  [ $$case != $$run ] && period=$${case#*@}; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$$period > $(2)/$$case.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result="$$(grep -m1 -E '^(BANK GATE FAIL|BENCH)' $(2)/$$case.log)"; \
	  printf '%-32s %-12s %6.1f s\n' $$case "$${result:-no result}" $$(python3 -c "print($$end - $$start)"); \
	  grep -q '^BENCH PASS' $(2)/$$case.log && ! grep -q '^BANK GATE FAIL' $(2)/$$case.log || status=1; \
	done; [ $$status -eq 0 ]
endef

# handshake bench
$(HANDSHAKE_DIR)/bench/Vremosaic_handshake_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(HANDSHAKE_BENCH)
	$(call verilate,$(HANDSHAKE_DIR)/bench,remosaic_handshake_tb,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(HANDSHAKE_BENCH))

handshake_bench: $(HANDSHAKE_DIR)/bench/Vremosaic_handshake_tb
	@$(call run_cases,$<,$(HANDSHAKE_DIR)/bench,$(HANDSHAKE_RUNS))

# crossing bench, the APB clock divided from the pixel clock
$(CROSSING_DIR)/bench/Vremosaic_crossing_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(CROSSING_BENCH)
	$(call verilate,$(CROSSING_DIR)/bench,remosaic_crossing_tb,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(CROSSING_BENCH))

crossing_bench: $(CROSSING_DIR)/bench/Vremosaic_crossing_tb
	@$(call run_cases,$<,$(CROSSING_DIR)/bench,$(CROSSING_RUNS))

# bank_gate_benches(folder, rtl files, stamp): the locked bench and both extra
# benches with the check bound in
define bank_gate_benches
$(1)/locked/Vremosaic_tb: $(2) $(3) $(BANK_GATE_CHECK) $(SIM_MODELS) $(BENCH_FILES)
	$$(call verilate,$(1)/locked,remosaic_tb,$(2) $(BANK_GATE_CHECK) $(SIM_MODELS) $(BENCH_FILES))

$(1)/gating/Vremosaic_gating_tb: $(2) $(3) $(BANK_GATE_CHECK) $(SIM_MODELS) $(BENCH_FILES) $(GATING_BENCH)
	$$(call verilate,$(1)/gating,remosaic_gating_tb,$(2) $(BANK_GATE_CHECK) $(SIM_MODELS) $(BENCH_FILES) $(GATING_BENCH))

$(1)/handshake/Vremosaic_handshake_tb: $(2) $(3) $(BANK_GATE_CHECK) $(SIM_MODELS) $(BENCH_FILES) $(HANDSHAKE_BENCH)
	$$(call verilate,$(1)/handshake,remosaic_handshake_tb,$(2) $(BANK_GATE_CHECK) $(SIM_MODELS) $(BENCH_FILES) $(HANDSHAKE_BENCH))
endef

# the whole check in a folder, status 1 if any run failed
define bank_gate_runs
	status=0; \
	echo "locked bench"; ($(call run_cases,$(1)/locked/Vremosaic_tb,$(1)/locked,$(BENCH_RUNS))) || status=1; \
	echo "gating bench"; ($(call run_cases,$(1)/gating/Vremosaic_gating_tb,$(1)/gating,$(GATING_RUNS))) || status=1; \
	echo "handshake bench"; ($(call run_cases,$(1)/handshake/Vremosaic_handshake_tb,$(1)/handshake,$(HANDSHAKE_RUNS))) || status=1; \
	[ $$status -eq 0 ]
endef

BANK_GATE_TARGETS = $(1)/locked/Vremosaic_tb $(1)/gating/Vremosaic_gating_tb $(1)/handshake/Vremosaic_handshake_tb

$(eval $(call bank_gate_benches,$(BANK_GATE_DIR),$(RTL_FILES),))

bank_gate_check: $(call BANK_GATE_TARGETS,$(BANK_GATE_DIR))
	@$(call bank_gate_runs,$(BANK_GATE_DIR))

# the bad input, on a patched copy of the RTL
$(BANK_GATE_BAD_DIR)/rtl/.patched: $(RTL_FILES) $(BANK_GATE_PATCH)
	rm -rf $(BANK_GATE_BAD_DIR)/rtl
	mkdir -p $(BANK_GATE_BAD_DIR)
	cp -r rtl $(BANK_GATE_BAD_DIR)/rtl
	patch -s -d $(BANK_GATE_BAD_DIR) -p1 --no-backup-if-mismatch < $(BANK_GATE_PATCH)
	! diff -rq rtl $(BANK_GATE_BAD_DIR)/rtl -x .patched > /dev/null
	touch $@

$(BANK_GATE_BAD_RTL): $(BANK_GATE_BAD_DIR)/rtl/.patched

$(eval $(call bank_gate_benches,$(BANK_GATE_BAD_DIR),$(BANK_GATE_BAD_RTL),$(BANK_GATE_BAD_DIR)/rtl/.patched))

bank_gate_check_bad: $(call BANK_GATE_TARGETS,$(BANK_GATE_BAD_DIR))
	@! { $(call bank_gate_runs,$(BANK_GATE_BAD_DIR)); } || (echo "bank_gate_check_bad: the check passed on the patched copy"; false)
	@grep -l '^BANK GATE FAIL' $(BANK_GATE_BAD_DIR)/*/*.log > /dev/null \
	  || (echo "bank_gate_check_bad: the runs failed, but not by the bank gate check"; false)
	@echo "bank_gate_check_bad: the check failed on the patched copy, as expected"

# The hold-off's bad input: a copy without it must fail flags_pix_reset at
# 12.121 ns. At 9.99 ns it passes, and that run is only printed.
HOLDOFF_BAD_DIR := $(BUILD)/holdoff_bad
HOLDOFF_PATCH := tests/cases/flags_holdoff_removed.patch

$(HOLDOFF_BAD_DIR)/rtl/.patched: $(RTL_FILES) $(HOLDOFF_PATCH)
	rm -rf $(HOLDOFF_BAD_DIR)/rtl
	mkdir -p $(HOLDOFF_BAD_DIR)
	cp -r rtl $(HOLDOFF_BAD_DIR)/rtl
	patch -s -d $(HOLDOFF_BAD_DIR) -p1 --no-backup-if-mismatch < $(HOLDOFF_PATCH)
	! diff -rq rtl $(HOLDOFF_BAD_DIR)/rtl -x .patched > /dev/null
	touch $@

$(HOLDOFF_BAD_DIR)/bench/Vremosaic_handshake_tb: $(HOLDOFF_BAD_DIR)/rtl/.patched $(SIM_MODELS) $(BENCH_FILES) $(HANDSHAKE_BENCH)
	$(call verilate,$(HOLDOFF_BAD_DIR)/bench,remosaic_handshake_tb,$(patsubst rtl/%,$(HOLDOFF_BAD_DIR)/rtl/%,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) $(HANDSHAKE_BENCH))

flags_holdoff_bad: $(HOLDOFF_BAD_DIR)/bench/Vremosaic_handshake_tb
	@-$(call run_cases,$<,$(HOLDOFF_BAD_DIR)/bench,flags_pix_reset)
	@! { $(call run_cases,$<,$(HOLDOFF_BAD_DIR)/bench,flags_pix_reset@$(HOLDOFF_PERIOD)); } \
	  || (echo "flags_holdoff_bad: the copy without the hold-off passed at $(HOLDOFF_PERIOD) ns"; false)
	@grep -q '^BENCH FAIL' $(HOLDOFF_BAD_DIR)/bench/flags_pix_reset@$(HOLDOFF_PERIOD).log \
	  || (echo "flags_holdoff_bad: the run ended without the bench's verdict"; false)
	@echo "flags_holdoff_bad: the copy without the hold-off failed at $(HOLDOFF_PERIOD) ns, as expected"

# a second bad input, whose sequencer gate never closes
sequencer_gate_check_bad:
	$(MAKE) --no-print-directory bank_gate_check_bad BANK_GATE_PATCH=tests/cases/sequencer_gate_open.patch \
	  BANK_GATE_BAD_DIR=$(BUILD)/sequencer_gate_bad

.PHONY: handshake_bench crossing_bench flags_holdoff_bad sequencer_gate_check_bad bank_gate_check bank_gate_check_bad
