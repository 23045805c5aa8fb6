# ----------------------------------------------------------------------------
# Makefile    Hazelton-NR implementation flow
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN    := hazelton_nr
MACRO     := fakeram_256x128
CASES     := tests/cases/e/
CONFIG    := hazelton_nr_e
BUILD     := build/$(CONFIG)
THREADS   := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

export FLOW_BLOCK    := flow/$(DESIGN)
export FLOW_BUILD    := $(BUILD)
export FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS  := $(THREADS)

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL          := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC          := $(sort $(wildcard constraints/*.sdc))
SETUP        := $(FLOW_BLOCK)/setup.tcl

export FLOW_RTL := $(RTL)

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

NETLIST   := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan.odb
GPLACE    := $(BUILD)/gplace.odb
PLACE     := $(BUILD)/place.odb
CTS       := $(BUILD)/cts.odb
GROUTE    := $(BUILD)/grt.odb
ROUTE     := $(BUILD)/route.odb
FINAL     := $(BUILD)/final.def
GDS       := $(BUILD)/final.gds
PICTURE   := $(BUILD)/place.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage runs again on new content, not on new dates.
STAMPS := $(BUILD)/stamps

INPUTS_synth     := $(RTL) $(SDC) $(SETUP) tools/synth.tcl tools/tools.mk
INPUTS_floorplan := $(NETLIST) $(SDC) $(SETUP) tools/tools.mk tools/layout_hook.tcl \
                    $(addprefix flow/lib/,read.tcl scan.tcl spare_groups.tcl pdn.tcl) \
                    $(addprefix $(FLOW_BLOCK)/,floorplan.tcl spares.tcl)
INPUTS_gplace    := $(FLOORPLAN) $(SDC) $(SETUP) tools/tools.mk tools/layout_hook.tcl \
                    $(addprefix flow/lib/,read.tcl scan.tcl report.tcl global_place.tcl spare_groups.tcl) \
                    $(addprefix $(FLOW_BLOCK)/,clock.tcl spares.tcl)
INPUTS_place     := $(GPLACE) $(SDC) $(SETUP) tools/tools.mk tools/layout_hook.tcl \
                    $(addprefix flow/lib/,read.tcl report.tcl detail_place.tcl) \
                    $(FLOW_BLOCK)/clock.tcl $(FLOW_BLOCK)/eco.tcl
INPUTS_cts       := $(PLACE) $(SDC) $(SETUP) tools/tools.mk tools/layout_hook.tcl \
                    $(addprefix flow/lib/,read.tcl report.tcl clock_tree.tcl) $(FLOW_BLOCK)/clock.tcl
INPUTS_grt       := $(CTS) $(SDC) $(SETUP) tools/tools.mk tools/layout_hook.tcl \
                    $(addprefix flow/lib/,read.tcl report.tcl global_route.tcl) $(FLOW_BLOCK)/clock.tcl
INPUTS_route     := $(GROUTE) $(SDC) $(SETUP) tools/tools.mk tools/layout_hook.tcl \
                    $(addprefix flow/lib/,read.tcl report.tcl detail_route.tcl) $(FLOW_BLOCK)/clock.tcl
INPUTS_final     := $(ROUTE) $(SETUP) tools/tools.mk tools/layout_hook.tcl flow/lib/final.tcl $(FLOW_BLOCK)/eco_route.tcl

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.hash: $(NETLIST)
$(STAMPS)/gplace.hash: $(FLOORPLAN)
$(STAMPS)/place.hash: $(GPLACE)
$(STAMPS)/cts.hash: $(PLACE)
$(STAMPS)/grt.hash: $(CTS)
$(STAMPS)/route.hash: $(GROUTE)
$(STAMPS)/final.hash: $(ROUTE)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan gplace place cts grt route final gds view

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
gplace: $(GPLACE)
place: $(PLACE)
cts: $(CTS)
grt: $(GROUTE)
route: $(ROUTE)
final: $(FINAL)
gds: $(GDS)
view: $(PICTURE)

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)/logs
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/synth.log

$(FLOORPLAN): $(STAMPS)/floorplan.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) $(FLOW_BLOCK)/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(GPLACE): $(STAMPS)/gplace.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/lib/global_place.tcl 2>&1 | tee $(BUILD)/logs/gplace.log

$(PLACE): $(STAMPS)/place.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/lib/detail_place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(CTS): $(STAMPS)/cts.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/lib/clock_tree.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(GROUTE): $(STAMPS)/grt.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/lib/global_route.tcl 2>&1 | tee $(BUILD)/logs/grt.log

$(ROUTE): $(STAMPS)/route.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/lib/detail_route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# The routed database after the scripted repairs of eco_route.tcl
$(FINAL): $(STAMPS)/final.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/lib/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

# The GDS, streamed by KLayout from the final DEF and the cells' layouts.
# The macro abstracts have no layout of their own.
KLAYOUT_TECH := $(BUILD)/klayout/asap7.lyt
CELL_GDS     := $(sort $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds))

$(KLAYOUT_TECH): $(FLOW_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_PLATFORM)/lef/$(MACRO).lef \
	    --reference-dir $(BUILD)

$(GDS): $(FINAL) $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(FINAL) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(BUILD)/logs/gds.log

# Hand-off views: abstract, timing models by corner, constraints by mode,
# netlist, parasitics and GDS
VIEWS     := $(BUILD)/views
VIEW_LIBS := $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SDCS := $(foreach mode,c_func func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_LEF  := $(VIEWS)/$(DESIGN).lef

.PHONY: views release-views
views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	VIEW_CORNER=$* VIEW_MODE=c_func $(PNR_RUN) flow/lib/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

# The SS session writes these two beside its model
$(VIEW_LEF) $(VIEWS)/$(DESIGN)_c_func.sdc: $(VIEWS)/$(DESIGN)_SS.lib
	@test -f $@ || { echo "views: FAIL, $< was built without $@; remove it to build both"; exit 1; }

# The 1.125 GHz and shift constraints, each from a session of its own
$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_%.sdc: $(FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	VIEW_CORNER=SS VIEW_MODE=$* $(PNR_RUN) flow/lib/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

$(VIEWS)/$(DESIGN).%: $(BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

# Revision E's abstract and timing models are committed in views/e/, and
# sign-off holds them to the ones rebuilt from the routed block. Those of
# releases 1.0 to 4.0 stay in views/, views/b/, views/c/ and views/d/ as
# they were released.
release-views: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views/e
	cp $^ views/e/

# Routing demand of the global route, as a map and a table for the core and
# for the window and lanes
.PHONY: congestion
congestion: $(GROUTE)
	@mkdir -p $(BUILD)/reports
	GUIDES_DB=$(GROUTE) GUIDES_FILE=$(BUILD)/grt.guide GUIDES_DEF=$(BUILD)/grt_guides.def \
	    $(PNR_RUN) scripts/route_guides.tcl 2>&1 | tee $(BUILD)/logs/guides.log
	python3 scripts/congestion_map.py --guides $(BUILD)/grt.guide --def $(GROUTE:.odb=.def) \
	    --png $(BUILD)/reports/congestion.png --label $(CONFIG) | tee $(BUILD)/reports/congestion.txt

# Pictures of the placed and the routed block, drawn from the DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/lib/view.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit \
	    flow/lib/view.tcl 2>&1 | tee $(BUILD)/logs/view_$*.log

# The README's picture, scaled down from the routed one (ImageMagick)
.PHONY: readme-picture
readme-picture: $(BUILD)/final.png
	convert $< -resize 600x doc/images/hazelton_nr_e_routed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan equivalence equivalence-synth equivalence-gplace equivalence-place equivalence-final \
        early ci-flow

# The placed design against the floorplan and scan targets
CHECK_DEF ?= $(PLACE:.odb=.def)

check-floorplan: $(CHECK_DEF:.def=.odb)
	CHECK_DEF=$(CHECK_DEF) openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Equivalence of each netlist with the RTL. Every target fails while the
# RTL has a source of unknown values (EQUIV_UNKNOWN, tools/README.rst).
equivalence: equivalence-synth equivalence-place equivalence-final

equivalence-synth: $(NETLIST)
	$(EQUIV_RUN) synth $(NETLIST) 2>&1 | tee $(BUILD)/logs/equivalence_synth.log

equivalence-gplace: $(GPLACE)
	$(EQUIV_RUN) gplace $(GPLACE:.odb=.v) 2>&1 | tee $(BUILD)/logs/equivalence_gplace.log

equivalence-place: $(PLACE)
	$(EQUIV_RUN) place $(PLACE:.odb=.v) 2>&1 | tee $(BUILD)/logs/equivalence_place.log

# The routed netlist, with clock tree, hold buffers and scan chains, in
# functional mode
equivalence-final: $(FINAL)
	$(EQUIV_RUN) final $(FINAL:.def=.v) 2>&1 | tee $(BUILD)/logs/equivalence_final.log

# The routed netlist with one gate changed in the cone of the input count
# must fail the proof with a counterexample. A proof that passes, or that
# ends without a verdict, fails this target.
EQUIV_BAD          := $(BUILD)/bad
EQUIV_BAD_REGISTER := u_input.count_q[0]$$_DFF_P_

.PHONY: equivalence-bad
equivalence-bad: $(FINAL)
	@mkdir -p $(EQUIV_BAD)
	python3 scripts/bad_netlist.py $(FINAL:.def=.v) '$(EQUIV_BAD_REGISTER)' $(EQUIV_BAD)/final.v
	-FLOW_BUILD=$(EQUIV_BAD) EQUIV_STAGES=$(BUILD)/synth/stages EQUIV_RESET=rst_n $(EQUIV_RUN) final $(EQUIV_BAD)/final.v \
	    2>&1 | tee $(BUILD)/logs/equivalence_bad.log
	@if grep -q '^equivalence final: FAIL' $(BUILD)/logs/equivalence_bad.log \
	    && grep -q ' [1-9][0-9]* different' $(BUILD)/logs/equivalence_bad.log; then \
	    echo "equivalence-bad: PASS, $$(grep 'compare points of the RTL' $(BUILD)/logs/equivalence_bad.log)"; \
	else \
	    echo "equivalence-bad: FAIL, the proof of the changed netlist passed or found no difference"; exit 1; \
	fi

# Constraints and taps before routing, on a placed DEF
EARLY_DEF ?= $(PLACE:.odb=.def)

early: $(EARLY_DEF:.def=.odb)
	signoff run signoff/$(CONFIG).toml --early $(EARLY_DEF) 2>&1 | tee $(BUILD)/logs/early.log

# The continuous-integration part of the flow: through global placement
ci-flow:
	$(MAKE) gplace
	$(MAKE) check-floorplan CHECK_DEF=$(GPLACE:.odb=.def)
	$(MAKE) scan-shift NETLIST=$(GPLACE:.odb=.v)
	$(MAKE) equivalence-gplace
	$(MAKE) early EARLY_DEF=$(GPLACE:.odb=.def)

# Sign-off of the function: lock, design, bench, coverage and mutants
function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff-function 2>&1 | tee $(BUILD)/logs/function.log

# Everything that runs on each landing
.PHONY: ci function
ci:
	@mkdir -p $(BUILD)/logs
	python3 scripts/design_grade.py --check
	$(MAKE) function
	$(MAKE) bench-rtl
	$(MAKE) bench-bad
	$(MAKE) bench-windows
	$(MAKE) bench-windows-bad
	$(MAKE) ci-flow
	$(MAKE) spares-ci

# The whole block from a clean checkout: layout to GDS, hand-off views, both
# sign-offs one after the other and the project's own figures. Every step
# after the layout runs even where one before it fails, and the target fails
# if any did. A sign-off takes up to 8 GB, so none runs beside another.
# Earlier releases are rebuilt by make releases (mk/releases.mk).
SIGNOFF_CONFIGS := hazelton_nr_e hazelton_nr_e_1125

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/logs
	$(MAKE) gds views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml 2>&1 | tee $(BUILD)/logs/signoff_$$config.log || status=1; \
	    grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/logs/signoff_$$config.log || status=1; \
	done; \
	python3 scripts/design_grade.py --check || status=1; \
	$(MAKE) equivalence-final || status=1; \
	$(MAKE) equivalence-bad || status=1; \
	$(MAKE) scan-shift NETLIST=$(FINAL:.def=.v) || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(FINAL:.def=.v) || status=1; \
	$(MAKE) power || status=1; \
	$(MAKE) metrics || status=1; \
	$(MAKE) grade-timing GRADE_RUN=build/signoff/hazelton_nr_e || status=1; \
	$(MAKE) scan-in-hold GRADE_RUN=build/signoff/hazelton_nr_e || status=1; \
	$(MAKE) scan-in-hold-bad GRADE_RUN=build/signoff/hazelton_nr_e || status=1; \
	$(MAKE) view-check || status=1; \
	$(MAKE) lef-check || status=1; \
	$(MAKE) spares-check || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: scan-shift reset-xcheck view-check

CHECKS     ?= $(BUILD)/checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog

# NETLIST, the synthesized netlist above, names the netlist to check when it
# is given on the command line. Otherwise the latest stitched one is checked,
# the routed netlist once it exists.
STITCHED      := final route cts place gplace
CHECK_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(firstword \
                     $(wildcard $(patsubst %,$(BUILD)/%.v,$(STITCHED)))))

# The kit has RVT models only. LVT and SLVT cells behave alike, so their
# models are copies with the suffix renamed and the shared primitives left out.
# The fill, decap and tap cells of every flavor are empty modules.
RVT_MODELS  := $(sort $(wildcard $(KIT_MODELS)/stdcell/asap7sc7p5t_*_RVT_*.v)) $(KIT_MODELS)/stdcell/empty.v
VT_MODELS   := $(foreach vt,L SL,$(patsubst $(KIT_MODELS)/stdcell/%,$(CHECKS)/cells/$(vt)/%,$(RVT_MODELS)))
CELL_MODELS := $(RVT_MODELS) $(VT_MODELS) $(KIT_MODELS)/$(MACRO).v

$(CHECKS)/cells/L/%.v: $(KIT_MODELS)/stdcell/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/SL/%.v: $(KIT_MODELS)/stdcell/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The macro model prints a line for every access with an unknown address.
# Shift and reset make many, so those lines go to the log only.
QUIET_MACRO := grep -v 'in $(MACRO)$$'

# Every chain flushed in shift mode, from scan_in to scan_out
scan-shift: $(VT_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "scan-shift: FAIL, no stitched netlist '$(CHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(CHECKS)/scan
	tclsh scripts/scan_chains.tcl $(CHECK_NETLIST) $(CHECKS)/scan/chains.txt
	$(call SIM_RUN,scan_shift_tb,$(call SIM_MODELS,$(CELL_MODELS)) $(CHECK_NETLIST) tb/scan_shift_tb.sv) \
	    +chains=$(CHECKS)/scan/chains.txt 2>&1 | tee $(CHECKS)/scan/shift.log | $(QUIET_MACRO)
	@grep -q '^scan shift: .*, 16 of 16 chains pass$$' $(CHECKS)/scan/shift.log

# Control outputs known after a minimum reset from an unknown state, on the
# RTL and on NETLIST when it is given
reset-xcheck: $(VT_MODELS)
	@mkdir -p $(CHECKS)/reset
	$(call SIM_RUN,reset_xcheck_tb,$(SIM_NO_ASSERT) $(call SIM_MODELS,$(CELL_MODELS)) $(RTL) tb/reset_xcheck_tb.sv) \
	    2>&1 | tee $(CHECKS)/reset/rtl.log | $(QUIET_MACRO)
	@grep -q '^reset check: 5 of 5 outputs known$$' $(CHECKS)/reset/rtl.log
ifeq ($(origin NETLIST),command line)
	@test -f "$(NETLIST)" || { echo "reset-xcheck: FAIL, no netlist '$(NETLIST)'"; exit 1; }
	$(call SIM_RUN,reset_xcheck_tb,$(call SIM_MODELS,$(CELL_MODELS)) $(NETLIST) tb/reset_xcheck_tb.sv) \
	    2>&1 | tee $(CHECKS)/reset/netlist.log | $(QUIET_MACRO)
	@grep -q '^reset check: 5 of 5 outputs known$$' $(CHECKS)/reset/netlist.log
endif

# Each corner's timing model against the block's own port timing on the
# routed netlist and parasitics. VIEW_LIB, when given, is checked at every
# corner of VIEW_CHECK_CORNERS in place of that corner's model.
VIEW_CHECK_CORNERS ?= SS TT FF
VIEW_LIB           ?=

view-check: $(if $(VIEW_LIB),,$(VIEW_LIBS))
	@mkdir -p $(CHECKS)/views
	@status=0; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	    lib=$(if $(VIEW_LIB),$(VIEW_LIB),$(VIEWS)/$(DESIGN)_$$corner.lib); \
	    VIEW_CORNER=$$corner VIEW_LIB=$$lib VIEW_NETLIST=$(FINAL:.def=.v) VIEW_SPEF=$(FINAL:.def=.spef) \
	        $(PNR_RUN) scripts/view_check.tcl 2>&1 | tee $(CHECKS)/views/$$corner.log || status=1; \
	    grep -q "^view_check_$$corner: PASS" $(CHECKS)/views/$$corner.log || status=1; \
	done; \
	exit $$status

# The abstract's pins against release 4.0's: revision E is larger, so each
# pin must keep its edge, shapes and offset from the centre of its edge (the
# clock pin from the corner), whatever the order of the pins in the file
LEF_REFERENCE := views/d/$(DESIGN).lef

.PHONY: lef-check
lef-check: $(VIEW_LEF)
	@mkdir -p $(CHECKS)
	python3 scripts/lef_pins.py --resized $(VIEW_LEF) $(LEF_REFERENCE) | tee $(CHECKS)/lef_pins.txt

# Power, SLVT share, clock tree and utilization figures
-include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean FORCE

clean:
	rm -rf $(BUILD)

FORCE:
