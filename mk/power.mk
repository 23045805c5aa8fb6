# ----------------------------------------------------------------------------
# power.mk    Standard-cell power of the load runs at TT
# ----------------------------------------------------------------------------

.PHONY: power

POWER_DIR   ?= $(BUILD)/power
POWER_LOADS := workload idle half quarter

# The 1.25 GHz grade is measured at its own period
POWER_PERIOD_NS ?= 0.800

# NETLIST and DEF name the layout to measure when they are given on the
# command line. Otherwise the latest stage is measured, and the DEF is the
# one written beside the netlist. SPEF, if given, replaces the extraction.
POWER_STAGES  := final route cts place
POWER_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(firstword \
                     $(wildcard $(patsubst %,$(BUILD)/%.v,$(POWER_STAGES)))))
POWER_DEF     := $(if $(filter command line,$(origin DEF)),$(DEF),$(POWER_NETLIST:.v=.def))
SPEF          ?=

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# The kit's macro model ORs every write into the old word, so a row that is
# written a second time reads back wrong data. The copy stores the word.
POWER_MACRO  := $(POWER_DIR)/models/$(MACRO).v
POWER_MODELS := $(RVT_MODELS) $(VT_MODELS) $(POWER_MACRO)

$(POWER_MACRO): $(KIT_MODELS)/$(MACRO).v
	@mkdir -p $(@D)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { echo "power: FAIL, no macro write to mend in $<"; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

POWER_INPUTS := $(POWER_NETLIST) mk/power.mk tb/hazelton_nr_tb.sv tb/power_window.sv tools/tools.mk \
                $(KIT_MODELS)/$(MACRO).v $(RVT_MODELS) \
                $(sort $(wildcard $(patsubst %,$(CASES)%_*.hex,$(POWER_LOADS))))

$(POWER_DIR)/inputs.hash: FORCE
	@test -f "$(POWER_NETLIST)" || { echo "power: FAIL, no netlist '$(POWER_NETLIST)'"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(POWER_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each load runs twice on the netlist: the whole bench run gives the window,
# and a second run counts the activity over that window and ends with it.
# At 800 ps the window can end on a whole nanosecond, where the end of the
# run and the bench's figure lines share a time step, so the run ends 1 ps
# after the window.
POWER_STAMP = echo "power netlist $(POWER_NETLIST) $$(sha256sum < $(POWER_NETLIST) | cut -c1-64)"

$(POWER_DIR)/%.saif: $(POWER_DIR)/inputs.hash $(VT_MODELS) $(POWER_MACRO)
	@echo "power: bench run $* on $(POWER_NETLIST)"
	@{ $(POWER_STAMP); \
	  $(call SIM_RUN,hazelton_nr_tb,$(call SIM_MODELS,$(POWER_MODELS)) $(POWER_NETLIST) \
	      tb/hazelton_nr_tb.sv) +test=$* +cases=$(CASES) +period_ns=$(POWER_PERIOD_NS); } 2>&1 | tee $(POWER_DIR)/$*_bench.log
	@grep -q '^BENCH PASS$$' $(POWER_DIR)/$*_bench.log || { echo "power: FAIL, bench run $* failed on $(POWER_NETLIST)"; exit 1; }
	@from=$$(sed -n 's/^FIGURE $*_start_ns //p' $(POWER_DIR)/$*_bench.log); \
	to=$$(sed -n 's/^FIGURE $*_end_ns //p' $(POWER_DIR)/$*_bench.log); \
	test -n "$$from" -a -n "$$to" || { echo "power: FAIL, no $* window in $(POWER_DIR)/$*_bench.log"; exit 1; }; \
	echo "power: activity of $* from $$from to $$to ns"; \
	{ $(POWER_STAMP); \
	  $(call SIM_RUN,hazelton_nr_tb,$(call SIM_MODELS,$(POWER_MODELS)) $(POWER_NETLIST) \
	      tb/hazelton_nr_tb.sv tb/power_window.sv \
	      $(call SIM_ACTIVITY,$@.new,hazelton_nr_tb.dut,$$((from * 1000)))) \
	      +test=$* +cases=$(CASES) +period_ns=$(POWER_PERIOD_NS) +power_from_ns=$$from +power_to_ns=$$to.001; } 2>&1 \
	      | tee $(POWER_DIR)/$*_activity.log
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

power: $(patsubst %,$(POWER_DIR)/%.saif,$(POWER_LOADS))
	POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(SPEF) POWER_DIR=$(POWER_DIR) \
	POWER_PERIOD_NS=$(POWER_PERIOD_NS) $(PNR_RUN) scripts/power.tcl 2>&1 | tee $(POWER_DIR)/power.log

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

# The breakdown reads the activity that make power left in POWER_DIR and
# writes only to BREAKDOWN_DIR, so a released build can be broken down in
# place. The activity must be of the same netlist, which the script checks.
BREAKDOWN_DIR   ?= $(POWER_DIR)/breakdown
BREAKDOWN_LOADS ?= $(POWER_LOADS)

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(SPEF) POWER_DIR=$(POWER_DIR) \
	BREAKDOWN_DIR=$(BREAKDOWN_DIR) BREAKDOWN_LOADS="$(BREAKDOWN_LOADS)" \
	    $(PNR_RUN) scripts/power_breakdown.tcl 2>&1 | tee $(BREAKDOWN_DIR)/breakdown.log
	python3 scripts/power_groups.py --netlist $(POWER_NETLIST) --dir $(BREAKDOWN_DIR) \
	    --loads $(BREAKDOWN_LOADS) --output $(BREAKDOWN_DIR)/groups.txt 2>&1 | tee -a $(BREAKDOWN_DIR)/breakdown.log
