# ----------------------------------------------------------------------------
# spares.mk    Spare cells on release 1.1 (release 1.2)
# ----------------------------------------------------------------------------

.PHONY: spares spares-layout spares-gds spares-views spares-release-views spares-equivalence \
        spares-view-check spares-check spares-ci spares-signoff

SPARES         := $(DESIGN)_spares
SPARES_BUILD   := build/$(SPARES)
SPARES_FINAL   := $(SPARES_BUILD)/final.def
SPARES_VIEWS   := $(SPARES_BUILD)/views
SPARES_CHECKS  := $(SPARES_BUILD)/checks
SPARES_STAMP   := $(SPARES_BUILD)/stamps
SPARES_WORK    := $(SPARES_BUILD)/spares
SPARES_PLAN    := $(FLOW_BLOCK)/spares.tcl
SPARE_LEFS     := $(ECO1_LEFS)

# Held-wire routing, shared with ECO 2
HELD_ROUTE := flow/lib/held_route.tcl flow/lib/held_finish.tcl scripts/def_splice.py

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The spares are placed in the gaps of release 1.1's routed database with
# every start cell locked. Only the tie nets, and the nets whose wires lie
# over the new pins, are routed; every other wire is held.
SPARES_INPUTS := $(ECO1_FINAL:.def=.odb) $(SPARES_PLAN) $(SDC) $(SETUP) tools/tools.mk $(FLOW_BLOCK)/clock.tcl \
                 $(addprefix flow/lib/,read.tcl report.tcl eco_netlist.tcl spare_cells.tcl) $(HELD_ROUTE)

$(SPARES_STAMP)/layout.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPARES_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_STAMP)/layout.hash: $(ECO1_FINAL)

$(SPARES_FINAL): $(SPARES_STAMP)/layout.hash
	@mkdir -p $(SPARES_BUILD)/logs $(SPARES_WORK)
	FLOW_BUILD=$(SPARES_BUILD) SPARES_START=$(ECO1_FINAL:.def=.odb) SPARES_OUT=$(SPARES_WORK) \
	    $(PNR_RUN) flow/lib/spare_cells.tcl 2>&1 | tee $(SPARES_BUILD)/logs/spare_cells.log
	FLOW_BUILD=$(SPARES_BUILD) HELD_ROUTE_DEF=$(SPARES_WORK)/patched.def HELD_ROUTE_NETS=$(SPARES_WORK)/nets.txt HELD_ROUTE_PINS=$(SPARES_WORK)/pins.txt \
	    HELD_ROUTE_OUT=$(SPARES_WORK)/routed.def $(PNR_RUN) flow/lib/held_route.tcl 2>&1 | tee $(SPARES_BUILD)/logs/held_route.log
	python3 scripts/def_splice.py --patched $(SPARES_WORK)/patched.def --routed $(SPARES_WORK)/routed.def \
	    --nets $(SPARES_WORK)/routed.def.nets --out $(SPARES_WORK)/spliced.def
	FLOW_BUILD=$(SPARES_BUILD) HELD_FINISH_DEF=$(SPARES_WORK)/spliced.def \
	    $(PNR_RUN) flow/lib/held_finish.tcl 2>&1 | tee $(SPARES_BUILD)/logs/held_finish.log

spares-layout: $(SPARES_FINAL)

$(SPARES_BUILD)/final.gds: $(SPARES_FINAL) $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(SPARES_FINAL) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(SPARES_BUILD)/logs/gds.log

spares-gds: $(SPARES_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

SPARES_VIEW_LIBS := $(foreach corner,SS TT FF,$(SPARES_VIEWS)/$(DESIGN)_$(corner).lib)
SPARES_VIEW_LEF  := $(SPARES_VIEWS)/$(DESIGN).lef

$(SPARES_VIEWS)/$(DESIGN)_%.lib: $(SPARES_FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(SPARES_BUILD)/logs
	FLOW_BUILD=$(SPARES_BUILD) VIEW_CORNER=$* VIEW_MODE=func $(PNR_RUN) flow/lib/views.tcl \
	    2>&1 | tee $(SPARES_BUILD)/logs/views_$*.log

$(SPARES_VIEW_LEF) $(SPARES_VIEWS)/$(DESIGN)_func.sdc: $(SPARES_VIEWS)/$(DESIGN)_SS.lib
	@test -f $@ || { echo "views: FAIL, $< was built without $@; remove it to build both"; exit 1; }

$(SPARES_VIEWS)/$(DESIGN)_shift.sdc: $(SPARES_FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(SPARES_BUILD)/logs
	FLOW_BUILD=$(SPARES_BUILD) VIEW_CORNER=SS VIEW_MODE=shift $(PNR_RUN) flow/lib/views.tcl \
	    2>&1 | tee $(SPARES_BUILD)/logs/views_shift.log

$(SPARES_VIEWS)/$(DESIGN).%: $(SPARES_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

spares-views: $(SPARES_VIEW_LEF) $(SPARES_VIEW_LIBS) $(SPARES_VIEWS)/$(DESIGN)_func.sdc \
              $(SPARES_VIEWS)/$(DESIGN)_shift.sdc $(SPARES_VIEWS)/$(DESIGN).v $(SPARES_VIEWS)/$(DESIGN).spef \
              $(SPARES_VIEWS)/$(DESIGN).gds

spares-release-views: $(SPARES_VIEW_LEF) $(SPARES_VIEW_LIBS)
	@mkdir -p views/spares
	cp $^ views/spares/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The spares add no function: the routed netlist against release 1.1's RTL
spares-equivalence: $(SPARES_FINAL)
	FLOW_BUILD=$(SPARES_BUILD) FLOW_RTL="$(ECO1_RTL)" EQUIV_STAGES=$(ECO1_BUILD)/synth/stages $(EQUIV_RUN) final $(SPARES_FINAL:.def=.v) \
	    2>&1 | tee $(SPARES_BUILD)/logs/equivalence_final.log

spares-view-check: $(SPARES_VIEW_LIBS)
	@mkdir -p $(SPARES_CHECKS)/views
	@status=0; \
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_LIB=$(SPARES_VIEWS)/$(DESIGN)_$$corner.lib VIEW_NETLIST=$(SPARES_FINAL:.def=.v) \
	        VIEW_SPEF=$(SPARES_FINAL:.def=.spef) FLOW_BUILD=$(SPARES_BUILD) \
	        $(PNR_RUN) scripts/view_check.tcl 2>&1 | tee $(SPARES_CHECKS)/views/$$corner.log || status=1; \
	    grep -q "^view_check_$$corner: PASS" $(SPARES_CHECKS)/views/$$corner.log || status=1; \
	done; \
	exit $$status

# Count, mix, spread and tie-off of the spares (specification, section 15)
SPARE_CHECK_DEF ?= $(SPARES_FINAL)
SPARE_CHECK      = python3 scripts/spare_check.py --lef $(SPARE_LEFS) --plan $(SPARES_PLAN)

# A layout after a fix may use spares: SPARE_CHECK_USED=1 then lists them
spares-check:
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF) $(if $(SPARE_CHECK_USED),,--expect-unused)

# In CI the spares are placed on the detailed placement, which is quick, and
# the spare check and the floorplan check run on that DEF. The spare check
# is first seen to fail on bad input.
spares-ci:
	@mkdir -p $(SPARES_BUILD)/logs $(SPARES_BUILD)/ci
	$(MAKE) place
	FLOW_BUILD=$(SPARES_BUILD)/ci SPARES_START=$(PLACE) SPARES_OUT=$(SPARES_BUILD)/ci \
	    $(PNR_RUN) flow/lib/spare_cells.tcl 2>&1 | tee $(SPARES_BUILD)/logs/spares_ci.log
	python3 scripts/spare_check.py --self-test
	$(SPARE_CHECK) --def $(SPARES_BUILD)/ci/patched.def --expect-unused
	$(MAKE) check-floorplan CHECK_DEF=$(SPARES_BUILD)/ci/patched.def

# Release 1.2's layout, views, sign-off and the project's own figures. Every
# step after the layout runs even where one before it fails.
spares-signoff:
	@mkdir -p $(SPARES_BUILD)/logs
	$(MAKE) spares-gds spares-views
	@status=0; \
	signoff run signoff/$(SPARES).toml 2>&1 | tee $(SPARES_BUILD)/logs/signoff.log || status=1; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SPARES_BUILD)/logs/signoff.log || status=1; \
	$(MAKE) spares-check || status=1; \
	$(MAKE) spares-equivalence || status=1; \
	$(MAKE) scan-shift NETLIST=$(SPARES_FINAL:.def=.v) CHECKS=$(SPARES_CHECKS) || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(SPARES_FINAL:.def=.v) RTL="$(ECO1_RTL)" CHECKS=$(SPARES_CHECKS) || status=1; \
	$(MAKE) power NETLIST=$(SPARES_FINAL:.def=.v) DEF=$(SPARES_FINAL) POWER_DIR=$(SPARES_BUILD)/power || status=1; \
	$(MAKE) metrics DEF=$(SPARES_FINAL) METRICS_DIR=$(SPARES_BUILD)/metrics || status=1; \
	$(MAKE) spares-view-check || status=1; \
	exit $$status

spares: spares-signoff
