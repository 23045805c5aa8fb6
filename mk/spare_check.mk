# ----------------------------------------------------------------------------
# spare_check.mk    Spare cells against the plan of section 15
# ----------------------------------------------------------------------------

.PHONY: spares-check spares-ci

SPARES_PLAN := $(FLOW_BLOCK)/spares.tcl
SPARE_LEFS  := $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef

# Count, mix, spread, density and tie-off of the spares
SPARE_CHECK_DEF ?= $(FINAL)
SPARE_CHECK      = python3 scripts/spare_check.py --lef $(SPARE_LEFS) --plan $(SPARES_PLAN)

# A layout after a fix may use spares: SPARE_CHECK_USED=1 then lists them
spares-check:
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) $(if $(SPARE_CHECK_USED),,--expect-unused)

# The spares placed on the detailed placement, which is quick, and the
# spare check and the floorplan check on that DEF. The spare check is first
# seen to fail on bad input.
SPARES_CI := $(BUILD)/spares-ci

spares-ci:
	@mkdir -p $(BUILD)/logs $(SPARES_CI)
	$(MAKE) place
	FLOW_BUILD=$(SPARES_CI) SPARES_START=$(PLACE) SPARES_OUT=$(SPARES_CI) \
	    $(PNR_RUN) flow/lib/spare_cells.tcl 2>&1 | tee $(BUILD)/logs/spares_ci.log
	python3 scripts/spare_check.py --self-test
	$(SPARE_CHECK) --def $(SPARES_CI)/patched.def --expect-unused
	$(MAKE) check-floorplan CHECK_DEF=$(SPARES_CI)/patched.def
