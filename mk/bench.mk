# ----------------------------------------------------------------------------
# bench.mk    Testbench runs on the RTL in four states
# ----------------------------------------------------------------------------

.PHONY: bench-rtl

BENCH_DIR     ?= $(CHECKS)/bench
BENCH_RTL_DIR ?= rtl
BENCH_CHECKS  := tb/gating_check.sv tb/branch_check.sv tb/credit_check.sv
BENCH_UNITS   := window lane reduce blend merge macro search detail control input 'window newest'
BENCH_BRANCHES := reduce window 'lane 0' 'lane 1' 'lane 2' 'lane 3' blend merge search detail control
BENCH_SCAN_CASE := reset_3

# BENCH_RTL_DIR names a copy of the RTL to run instead, with the same files
BENCH_PACKAGES := $(sort $(wildcard $(BENCH_RTL_DIR)/*_pkg.sv))
BENCH_RTL      := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))

# The kit's macro model ORs every write into the old word, so a row that is
# written a second time reads back wrong data. The copy stores the word.
BENCH_MACRO := $(BENCH_DIR)/models/$(MACRO).v

$(BENCH_MACRO): $(KIT_MODELS)/$(MACRO).v
	@mkdir -p $(@D)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { echo "bench-rtl: FAIL, no macro write to mend in $<"; exit 1; }
	mv $@.new $@

# Every run of design.json, in four states, with the design's assertions
# and the stage gating checks bound in. A run passes when the simulator
# exits 0, the testbench ends with BENCH PASS and every gated unit reports
# its check without a failure.
#
# The scan mode run follows, with the design's assertions alone, since the
# gating checks do not apply while scan_en holds every gate open. It passes
# when the simulator exits 0, its log holds no error and it ends with
# SCAN MODE PASS.
bench-rtl: $(BENCH_MACRO)
	@test -n "$(strip $(BENCH_RTL))" || { echo "bench-rtl: FAIL, no RTL in '$(BENCH_RTL_DIR)'"; exit 1; }
	@rm -rf $(BENCH_DIR)/runs
	@mkdir -p $(BENCH_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench-rtl: FAIL, no runs in design.json"; exit 1; }
	@status=0; runs=0; passed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+cases=[^ ]*//' | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_DIR)/runs/$$name.log; \
	    runs=$$((runs + 1)); \
	    reasons=""; \
	    $(call SIM_RUN,hazelton_nr_tb,$(call SIM_MODELS,$(RVT_MODELS) $(BENCH_MACRO)) \
	        $(BENCH_RTL) tb/hazelton_nr_tb.sv $(BENCH_CHECKS)) $$plusargs \
	        < /dev/null > $$log 2>&1 || reasons="$$reasons, exit $$?"; \
	    grep -q '^BENCH PASS$$' $$log || reasons="$$reasons, no BENCH PASS"; \
	    ! grep -q '^BENCH FAIL' $$log || reasons="$$reasons, $$(grep -m1 '^BENCH FAIL' $$log)"; \
	    for unit in $(BENCH_UNITS); do \
	        grep -q "^gating check: $$unit, " $$log || reasons="$$reasons, no gating check of $$unit"; \
	    done; \
	    ! grep -q '^gating check: .*, [1-9][0-9]* failures ' $$log || reasons="$$reasons, gating check failed"; \
	    for branch in $(BENCH_BRANCHES); do \
	        grep -q "^branch check: $$branch, " $$log || reasons="$$reasons, no branch check of $$branch"; \
	    done; \
	    ! grep -q '^branch check: .*, [1-9][0-9]* failures ' $$log || reasons="$$reasons, branch check failed"; \
	    grep -q '^credit check: .*, 0 failures ' $$log || reasons="$$reasons, credit check failed or missing"; \
	    if [ -z "$$reasons" ]; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result="FAIL$$reasons"; status=1; \
	        grep -m3 -E '^ERROR|^BENCH FAIL' $$log || true; \
	    fi; \
	    echo "bench-rtl: $$name: $$result"; \
	done < $(BENCH_DIR)/runs.txt; \
	log=$(BENCH_DIR)/runs/scan_mode.log; \
	runs=$$((runs + 1)); \
	reasons=""; \
	$(call SIM_RUN,scan_mode_tb,$(call SIM_MODELS,$(RVT_MODELS) $(BENCH_MACRO)) \
	    $(BENCH_RTL) tb/scan_mode_tb.sv) +cases=$(CASES) +case=$(BENCH_SCAN_CASE) \
	    < /dev/null > $$log 2>&1 || reasons="$$reasons, exit $$?"; \
	! grep -q '^ERROR' $$log || reasons="$$reasons, $$(grep -c '^ERROR' $$log) errors"; \
	grep -q '^SCAN MODE PASS$$' $$log || reasons="$$reasons, no SCAN MODE PASS"; \
	if [ -z "$$reasons" ]; then \
	    result=PASS; passed=$$((passed + 1)); \
	else \
	    result="FAIL$$reasons"; status=1; \
	    grep -m3 -A1 '^ERROR' $$log || true; \
	    grep -m1 '^SCAN MODE FAIL' $$log || true; \
	fi; \
	echo "bench-rtl: scan_mode: $$result"; \
	echo "bench-rtl: $$passed of $$runs runs pass on $(BENCH_RTL_DIR)"; \
	exit $$status

# A copy of the RTL in which the enable of the search store's entry gates is
# forced high must fail the gating check
.PHONY: bench-bad

BENCH_BAD_DIR := $(CHECKS)/bench-bad

bench-bad:
	@rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)/rtl
	cp rtl/*.sv $(BENCH_BAD_DIR)/rtl/
	sed -i 's/\.enable    (entry_enable\[stream\]\[entry\]),/.enable    (1'"'"'b1),/' $(BENCH_BAD_DIR)/rtl/hnr_search_rows.sv
	@grep -q "\.enable    (1'b1)," $(BENCH_BAD_DIR)/rtl/hnr_search_rows.sv \
	    || { echo "bench-bad: FAIL, no entry gate enable to force in rtl/hnr_search_rows.sv"; exit 1; }
	-$(MAKE) --no-print-directory bench-rtl BENCH_RTL_DIR=$(BENCH_BAD_DIR)/rtl BENCH_DIR=$(BENCH_BAD_DIR)/bench \
	    > $(BENCH_BAD_DIR)/bench.log 2>&1
	@if grep -q '^gating check: search, 8 gates, [0-9]* loads, [1-9][0-9]* failures' $(BENCH_BAD_DIR)/bench/runs/*.log; then \
	    echo "bench-bad: PASS, $$(grep -h -m1 '^gating check: search, 8 gates' $(BENCH_BAD_DIR)/bench/runs/test=workload.log)"; \
	else \
	    echo "bench-bad: FAIL, the gating check did not fail on a forced entry gate"; exit 1; \
	fi
