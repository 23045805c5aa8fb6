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

# The design is built at a search window of 5x1, where every lane has a
# vertical offset of zero. bench-windows runs the top-level testbench on the
# RTL at the other legal windows with three rows of offsets, 3x3 and 5x3,
# with the pass rules of bench-rtl and one more: the run must report the
# gating checks of W x H - 1 lanes. The testbench is locked and instantiates
# hazelton_nr with its default parameters, so each window runs a copy of the
# RTL in the build folder whose only change is the default SEARCH_W and
# SEARCH_H of hazelton_nr. The model writes each window's vectors into the
# build folder. Every run of design.json runs but packets, whose vectors the
# generator refuses at these windows: its check that the coarse corrections
# of frame 6 lie on both sides of t = 7 fails there.
.PHONY: bench-windows bench-windows-bad

BENCH_WINDOWS     ?= 3x3 5x3
BENCH_WINDOWS_DIR ?= $(CHECKS)/bench-windows
BENCH_WINDOW_SKIP := packets

bench-windows: $(BENCH_MACRO)
	@test -n "$(strip $(BENCH_RTL))" || { echo "bench-windows: FAIL, no RTL in '$(BENCH_RTL_DIR)'"; exit 1; }
	@test -f $(BENCH_RTL_DIR)/hazelton_nr.sv || { echo "bench-windows: FAIL, no hazelton_nr.sv in '$(BENCH_RTL_DIR)'"; exit 1; }
	@rm -rf $(BENCH_WINDOWS_DIR)
	@mkdir -p $(BENCH_WINDOWS_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    | grep -v -E '(^| )\+test=$(BENCH_WINDOW_SKIP)( |$$)' \
	    | sed 's/ *+cases=[^ ]*//' > $(BENCH_WINDOWS_DIR)/runs.txt
	@test -s $(BENCH_WINDOWS_DIR)/runs.txt || { echo "bench-windows: FAIL, no runs in design.json"; exit 1; }
	@status=0; runs=0; passed=0; \
	for window in $(BENCH_WINDOWS); do \
	    search_w=$${window%x*}; search_h=$${window#*x}; \
	    wdir=$(BENCH_WINDOWS_DIR)/$$window; \
	    mkdir -p $$wdir/rtl $$wdir/runs; \
	    cp $(BENCH_RTL) $$wdir/rtl/; \
	    sed -i -e "s/^  parameter int SEARCH_W = [0-9]*,$$/  parameter int SEARCH_W = $$search_w,/" \
	        -e "s/^  parameter int SEARCH_H = [0-9]*$$/  parameter int SEARCH_H = $$search_h/" $$wdir/rtl/hazelton_nr.sv; \
	    grep -q "^  parameter int SEARCH_W = $$search_w,$$" $$wdir/rtl/hazelton_nr.sv \
	        && grep -q "^  parameter int SEARCH_H = $$search_h$$" $$wdir/rtl/hazelton_nr.sv \
	        || { echo "bench-windows: FAIL, no SEARCH_W and SEARCH_H defaults to set in hazelton_nr.sv"; exit 1; }; \
	    cases=$$wdir/cases/; \
	    names=$$(sed 's/.*+test=\([^ ]*\).*/\1/' $(BENCH_WINDOWS_DIR)/runs.txt | sort -u | paste -s -d, -); \
	    python3 model/gen_cases.py --search $$window --runs $$names --out $$cases \
	        > $$wdir/cases.log 2>&1 \
	        || { echo "bench-windows: FAIL, no vectors at $$window"; tail -3 $$wdir/cases.log; exit 1; }; \
	    while read -r plusargs; do \
	        name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	        log=$$wdir/runs/$$name.log; \
	        runs=$$((runs + 1)); \
	        reasons=""; \
	        $(call SIM_RUN,hazelton_nr_tb,$(call SIM_MODELS,$(RVT_MODELS) $(BENCH_MACRO)) \
	            $(addprefix $$wdir/rtl/,$(notdir $(BENCH_RTL))) tb/hazelton_nr_tb.sv $(BENCH_CHECKS)) \
	            $$plusargs +cases=$$cases < /dev/null > $$log 2>&1 || reasons="$$reasons, exit $$?"; \
	        lanes=$$(grep -c '^gating check: lane, ' $$log); \
	        [ "$$lanes" = $$((search_w * search_h - 1)) ] \
	            || reasons="$$reasons, $$lanes lanes checked, not $$((search_w * search_h - 1))"; \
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
	        echo "bench-windows: $$window: $$name: $$result"; \
	    done < $(BENCH_WINDOWS_DIR)/runs.txt; \
	done; \
	echo "bench-windows: $$passed of $$runs runs pass on $(BENCH_RTL_DIR) at $(BENCH_WINDOWS)"; \
	exit $$status

# A copy of the RTL whose lanes take the blended sample from the row of -dy
# instead of +dy must fail on output words at 3x3. At 5x1 the copy is the
# same design, since every vertical offset there is zero.
BENCH_WINDOWS_BAD_DIR := $(CHECKS)/bench-windows-bad

bench-windows-bad:
	@rm -rf $(BENCH_WINDOWS_BAD_DIR) && mkdir -p $(BENCH_WINDOWS_BAD_DIR)/rtl
	cp rtl/*.sv $(BENCH_WINDOWS_BAD_DIR)/rtl/
	sed -i 's/assign candidate = in_window\[((2 + OFFSET_Y) \*/assign candidate = in_window[((2 - OFFSET_Y) */' \
	    $(BENCH_WINDOWS_BAD_DIR)/rtl/hnr_lane.sv
	@grep -q 'assign candidate = in_window\[((2 - OFFSET_Y) \*' $(BENCH_WINDOWS_BAD_DIR)/rtl/hnr_lane.sv \
	    || { echo "bench-windows-bad: FAIL, no candidate row to change in rtl/hnr_lane.sv"; exit 1; }
	-$(MAKE) --no-print-directory bench-windows BENCH_WINDOWS=3x3 BENCH_RTL_DIR=$(BENCH_WINDOWS_BAD_DIR)/rtl \
	    BENCH_WINDOWS_DIR=$(BENCH_WINDOWS_BAD_DIR)/bench > $(BENCH_WINDOWS_BAD_DIR)/bench.log 2>&1
	@if grep -q '^bench-windows: 3x3: test=workload: FAIL, .*BENCH FAIL: [0-9]* errors' $(BENCH_WINDOWS_BAD_DIR)/bench.log \
	    && grep -q '^ERROR: output word ' $(BENCH_WINDOWS_BAD_DIR)/bench/3x3/runs/test=workload.log; then \
	    echo "bench-windows-bad: PASS, $$(grep -c ': FAIL' $(BENCH_WINDOWS_BAD_DIR)/bench.log) of $$(grep -c '^bench-windows: 3x3: ' $(BENCH_WINDOWS_BAD_DIR)/bench.log) runs at 3x3 fail, workload first at $$(grep -m1 '^ERROR: output word ' $(BENCH_WINDOWS_BAD_DIR)/bench/3x3/runs/test=workload.log | sed 's/^ERROR: \(output word [0-9]*\):.*/\1/')"; \
	else \
	    echo "bench-windows-bad: FAIL, the workload run at 3x3 did not fail on output words"; exit 1; \
	fi
