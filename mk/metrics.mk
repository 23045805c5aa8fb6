# ----------------------------------------------------------------------------
# metrics.mk    SLVT share, clock tree and utilization figures
# ----------------------------------------------------------------------------

.PHONY: metrics slvt clock-tree utilization

METRICS_DIR ?= $(BUILD)/metrics

# DEF is the furthest stage's layout unless it is given. Parasitics come
# from SPEF where it is given, else from the DEF's wires or placement.
METRICS_STAGES := final route cts place
DEF       ?= $(firstword $(wildcard $(patsubst %,$(BUILD)/%.def,$(METRICS_STAGES))))
SPEF      ?=
START_DEF ?= $(BUILD)/floorplan.def

METRICS_CORNERS := SS TT FF

# The figures are taken beside a running flow, so they get two threads
slvt clock-tree utilization: THREADS := 2
slvt clock-tree utilization: export FLOW_THREADS := 2

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Every figure is taken, and the target fails if any of them misses
metrics:
	@status=0; \
	for figure in slvt clock-tree utilization; do \
	    $(MAKE) --no-print-directory $$figure || status=1; \
	done; \
	exit $$status

slvt:
	@mkdir -p $(METRICS_DIR)
	METRICS_DEF=$(DEF) $(PNR_RUN) scripts/slvt_share.tcl 2>&1 | tee $(METRICS_DIR)/slvt.log
	@grep -q '^slvt: PASS' $(METRICS_DIR)/slvt.log

# One session per corner, so that a single corner's libraries are loaded
clock-tree:
	@mkdir -p $(METRICS_DIR)
	@status=0; \
	for corner in $(METRICS_CORNERS); do \
	    METRICS_CORNER=$$corner METRICS_DEF=$(DEF) METRICS_SPEF=$(SPEF) METRICS_DIR=$(METRICS_DIR) \
	        $(PNR_RUN) scripts/clock_latency.tcl 2>&1 | tee $(METRICS_DIR)/clock_tree_$$corner.log || status=1; \
	    grep -q "^clock_tree_$$corner: PASS" $(METRICS_DIR)/clock_tree_$$corner.log || status=1; \
	done; \
	exit $$status

utilization:
	@mkdir -p $(METRICS_DIR)
	METRICS_START_DEF=$(START_DEF) METRICS_DEF=$(DEF) $(PNR_RUN) scripts/utilization.tcl \
	    2>&1 | tee $(METRICS_DIR)/utilization.log
	@grep -q '^utilization: PASS' $(METRICS_DIR)/utilization.log

# ----------------------------------------------------------------------------
# Timing of a signed-off layout at both grades
# ----------------------------------------------------------------------------

# GRADE_RUN is a sign-off run folder with its layout, SS parasitics and SS
# timing script; the layout is timed at 889 and 800 ps in one session
.PHONY: grade-timing
GRADE_RUN ?= build/signoff/$(CONFIG)

grade-timing:
	@mkdir -p $(METRICS_DIR)
	GRADE_RUN=$(GRADE_RUN) GRADE_OUT=$(METRICS_DIR) $(PNR_RUN) scripts/grade_timing.tcl \
	    2>&1 | tee $(METRICS_DIR)/grade_timing.log
	@grep -q '^grade_timing: PASS' $(METRICS_DIR)/grade_timing.log

# Hold at FF of the scan inputs against every other endpoint, on a sign-off
# run, one session for each mode. SCAN_IN_HOLD_SDC adds a constraints file.
.PHONY: scan-in-hold scan-in-hold-bad
SCAN_IN_HOLD_DIR ?= $(METRICS_DIR)
SCAN_IN_HOLD_SDC ?=

scan-in-hold:
	@mkdir -p $(SCAN_IN_HOLD_DIR)
	@rm -f $(SCAN_IN_HOLD_DIR)/scan_in_hold*.log
	for mode in func shift; do \
	    SCAN_IN_HOLD_MODE=$$mode SCAN_IN_HOLD_SDC=$(SCAN_IN_HOLD_SDC) GRADE_RUN=$(GRADE_RUN) \
	        $(PNR_RUN) scripts/scan_in_hold.tcl > $(SCAN_IN_HOLD_DIR)/scan_in_hold_$$mode.log 2>&1 || true; \
	    grep '^scan_in' $(SCAN_IN_HOLD_DIR)/scan_in_hold_$$mode.log || true; \
	done
	python3 scripts/scan_in_hold.py --func $(SCAN_IN_HOLD_DIR)/scan_in_hold_func.log \
	    --shift $(SCAN_IN_HOLD_DIR)/scan_in_hold_shift.log 2>&1 | tee $(SCAN_IN_HOLD_DIR)/scan_in_hold.log
	@grep -q '^scan_in_hold: PASS,' $(SCAN_IN_HOLD_DIR)/scan_in_hold.log

# The scan inputs made 15 ps early at their hold must take the margin below
# 10 ps on the released layout and give MISS
scan-in-hold-bad:
	@mkdir -p $(METRICS_DIR)/scan-in-hold-bad
	echo 'set_input_delay {*}$$outside -min -15 [get_ports {scan_in[*]}]' > $(METRICS_DIR)/scan-in-hold-bad/early.sdc
	-$(MAKE) --no-print-directory scan-in-hold SCAN_IN_HOLD_DIR=$(METRICS_DIR)/scan-in-hold-bad \
	    SCAN_IN_HOLD_SDC=$(METRICS_DIR)/scan-in-hold-bad/early.sdc > /dev/null 2>&1
	@cat $(METRICS_DIR)/scan-in-hold-bad/scan_in_hold.log
	@if grep -q '^scan_in_hold: MISS,' $(METRICS_DIR)/scan-in-hold-bad/scan_in_hold.log; then \
	    echo "scan-in-hold-bad: PASS, the check misses scan inputs made 15 ps early"; \
	else \
	    echo "scan-in-hold-bad: FAIL, the check did not miss scan inputs made 15 ps early"; exit 1; \
	fi
