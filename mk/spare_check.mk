# ----------------------------------------------------------------------------
# spare_check.mk    Spare cells against the plan of section 15
# ----------------------------------------------------------------------------

.PHONY: spares-check spares-ci

SPARES_PLAN := $(BUILD)/reports/spare_plan.tcl
SPARE_LEFS  := $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM)/lef/$(MACRO).lef

# Count, mix, spread, density and tie-off of the spares
SPARE_CHECK_DEF ?= $(FINAL)
SPARE_CHECK      = python3 scripts/spare_check.py --lef $(SPARE_LEFS) --plan $(SPARES_PLAN)

# A layout after a fix may use spares: SPARE_CHECK_USED=1 then lists them
spares-check:
	@mkdir -p $(BUILD)/logs
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) $(if $(SPARE_CHECK_USED),,--expect-unused) \
	    2>&1 | tee $(BUILD)/logs/spare_check_$(notdir $(basename $(SPARE_CHECK_DEF))).log

# The spares of the global placement, which CI builds. The spare check is
# first seen to fail on bad input.
spares-ci: $(GPLACE)
	@mkdir -p $(BUILD)/logs
	python3 scripts/spare_check.py --self-test 2>&1 | tee $(BUILD)/logs/spare_check_self_test.log
	$(MAKE) spares-check SPARE_CHECK_DEF=$(GPLACE:.odb=.def)
