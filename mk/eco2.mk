# ----------------------------------------------------------------------------
# eco2.mk    ECO 2, coring threshold 0 to 31 on spares (release 1.3)
# ----------------------------------------------------------------------------

.PHONY: eco2 eco2-tree eco2-synth eco2-edits eco2-layout eco2-gds eco2-views eco2-release-views \
        eco2-equivalence eco2-equivalence-old eco2-view-check eco2-function eco2-ci eco2-bench-rtl \
        eco2-signoff eco2-picture

include tools/eco.mk

ECO2         := $(DESIGN)_eco2
ECO2_BUILD   := build/$(ECO2)
ECO2_TREE    := $(ECO2_BUILD)/tree
ECO2_PATCH   := eco/coring_range.patch
ECO2_RTL     := $(patsubst rtl/%,$(ECO2_TREE)/rtl/%,$(RTL))
ECO2_FINAL   := $(ECO2_BUILD)/final.def
ECO2_NETLIST := $(ECO2_BUILD)/synth/$(DESIGN).v
ECO2_WORK    := $(ECO2_BUILD)/eco
ECO2_EDITS   := $(ECO2_WORK)/edits.tcl
ECO2_VIEWS   := $(ECO2_BUILD)/views
ECO2_CHECKS  := $(ECO2_BUILD)/checks
ECO2_STAMP   := $(ECO2_BUILD)/stamps

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------

# Both patches, in order, on a copy of the committed tree
ECO2_SOURCES := $(ECO1_PATCH) $(ECO2_PATCH) $(RTL) design.json Makefile tools/tools.mk \
                $(sort $(wildcard mk/*.mk model/*.py tb/*.sv tests/cases/*))

$(ECO2_STAMP)/tree.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_BUILD)/design.json: $(ECO2_STAMP)/tree.hash
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO2_TREE)
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_TREE) < $(ECO1_PATCH)
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO2_TREE) < $(ECO2_PATCH)
	python3 scripts/eco_design.py $(ECO2_TREE) $@

eco2-tree: $(ECO2_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis, cones and spares
# ----------------------------------------------------------------------------

# The spare gate kinds of the plan, which the cones are mapped onto
SPARE_KINDS = $(shell sed -n 's/^ *{[a-z0-9]* *\([A-Za-z0-9]*_ASAP7_75t_R\) .*/\1/p' $(SPARES_PLAN) | grep -v '^\(SDFH\|TIE\)')
SPARE_FLOP  = $(shell sed -n 's/^ *{sdfh *\([A-Za-z0-9_]*\) .*/\1/p' $(SPARES_PLAN))
ECO2_MAP_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz))

ECO2_INPUTS_synth  = $(ECO2_RTL) $(SDC) $(SETUP) tools/synth.tcl tools/tools.mk
ECO2_INPUTS_edits  = $(ECO2_NETLIST) $(SPARES_FINAL:.def=.v) $(SPARES_FINAL) $(SPARES_PLAN) \
                     scripts/eco_cones.py scripts/eco_spares.py tools/eco.mk
ECO2_INPUTS_layout = $(ECO2_EDITS) $(SPARES_FINAL:.def=.odb) $(SDC) $(SETUP) tools/tools.mk $(FLOW_BLOCK)/clock.tcl \
                     $(addprefix flow/lib/,read.tcl report.tcl eco_netlist.tcl eco_metal.tcl) $(HELD_ROUTE)

$(ECO2_STAMP)/synth.hash $(ECO2_STAMP)/edits.hash $(ECO2_STAMP)/layout.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_INPUTS_$(basename $(@F))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_STAMP)/synth.hash: $(ECO2_BUILD)/design.json
$(ECO2_STAMP)/edits.hash: $(ECO2_NETLIST) $(SPARES_FINAL)
$(ECO2_STAMP)/layout.hash: $(ECO2_EDITS) $(SPARES_FINAL)

$(ECO2_NETLIST): $(ECO2_STAMP)/synth.hash
	@mkdir -p $(ECO2_BUILD)/logs
	FLOW_BUILD=$(ECO2_BUILD) FLOW_RTL="$(ECO2_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO2_BUILD)/logs/synth.log

eco2-synth: $(ECO2_NETLIST)

# Rectification points and their cones, the cones mapped onto the spare
# kinds by synthesis, and each mapped gate given a free spare
ECO2_SPARES_ARGS = --routed $(SPARES_FINAL:.def=.v) --patched $(ECO2_NETLIST) --lef $(SPARE_LEFS) \
                   --liberty $(ECO1_LIBS) --kinds $(SPARE_KINDS) --flop $(SPARE_FLOP) --state $(ECO2_WORK)/state.json

$(ECO2_EDITS): $(ECO2_STAMP)/edits.hash
	@mkdir -p $(@D) $(ECO2_BUILD)/logs
	python3 scripts/eco_spares.py cone $(ECO2_SPARES_ARGS) --liberty-full $(ECO2_MAP_LIBS) \
	    --module $(ECO2_WORK)/cone.v --spare-liberty $(ECO2_WORK)/spares.lib 2>&1 | tee $(ECO2_BUILD)/logs/edits.log
	$(call SPARE_MAP_RUN,eco_cone,$(ECO2_WORK)/spares.lib,$(ECO2_WORK)/mapped.v,$(ECO2_WORK)/cone.v) \
	    2>&1 | tee -a $(ECO2_BUILD)/logs/edits.log
	python3 scripts/eco_spares.py assign $(ECO2_SPARES_ARGS) --routed-def $(SPARES_FINAL) \
	    --mapped $(ECO2_WORK)/mapped.v --edits $@ --summary $(ECO2_WORK)/summary.txt 2>&1 | tee -a $(ECO2_BUILD)/logs/edits.log

eco2-edits: $(ECO2_EDITS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Starts from release 1.2's routed database, which it reads only. The
# patch's nets are routed with every other wire held. A first pass finds
# the register inputs whose hold slack falls under the margin, and the
# second pass, from the same start, adds a spare buffer ahead of each.
ECO2_HOLD_MARGIN := 3
ECO2_PASS        := $(ECO2_BUILD)/pass1

define ECO2_ROUND
	@mkdir -p $(1)/eco $(1)/logs
	FLOW_BUILD=$(1) ECO_START=$(SPARES_FINAL:.def=.odb) ECO_EDITS=$(ECO2_EDITS) ECO_OUT=$(1)/eco ECO_REPAIRS=$(2) \
	    $(PNR_RUN) flow/lib/eco_metal.tcl 2>&1 | tee $(1)/logs/eco_metal.log
	FLOW_BUILD=$(1) HELD_ROUTE_DEF=$(1)/eco/patched.def HELD_ROUTE_NETS=$(1)/eco/nets.txt \
	    HELD_ROUTE_PINS=$(1)/eco/pins.txt HELD_ROUTE_OUT=$(1)/eco/routed.def \
	    $(PNR_RUN) flow/lib/held_route.tcl 2>&1 | tee $(1)/logs/held_route.log
	python3 scripts/def_splice.py --patched $(1)/eco/patched.def --routed $(1)/eco/routed.def \
	    --nets $(1)/eco/routed.def.nets --out $(1)/eco/spliced.def
	FLOW_BUILD=$(1) HELD_FINISH_DEF=$(1)/eco/spliced.def $(3) \
	    $(PNR_RUN) flow/lib/held_finish.tcl 2>&1 | tee $(1)/logs/held_finish.log
endef

$(ECO2_FINAL): $(ECO2_STAMP)/layout.hash
	rm -rf $(ECO2_PASS)
	$(call ECO2_ROUND,$(ECO2_PASS),none,HELD_REPAIR_OUT=$(ECO2_WORK)/repairs.txt HELD_REPAIR_MARGIN=$(ECO2_HOLD_MARGIN))
	$(call ECO2_ROUND,$(ECO2_BUILD),$(ECO2_WORK)/repairs.txt,)

eco2-layout: $(ECO2_FINAL)

$(ECO2_BUILD)/final.gds: $(ECO2_FINAL) $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(ECO2_FINAL) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(ECO2_BUILD)/logs/gds.log

eco2-gds: $(ECO2_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

ECO2_VIEW_LIBS := $(foreach corner,SS TT FF,$(ECO2_VIEWS)/$(DESIGN)_$(corner).lib)
ECO2_VIEW_LEF  := $(ECO2_VIEWS)/$(DESIGN).lef

$(ECO2_VIEWS)/$(DESIGN)_%.lib: $(ECO2_FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(ECO2_BUILD)/logs
	FLOW_BUILD=$(ECO2_BUILD) VIEW_CORNER=$* VIEW_MODE=func $(PNR_RUN) flow/lib/views.tcl \
	    2>&1 | tee $(ECO2_BUILD)/logs/views_$*.log

$(ECO2_VIEW_LEF) $(ECO2_VIEWS)/$(DESIGN)_func.sdc: $(ECO2_VIEWS)/$(DESIGN)_SS.lib
	@test -f $@ || { echo "views: FAIL, $< was built without $@; remove it to build both"; exit 1; }

$(ECO2_VIEWS)/$(DESIGN)_shift.sdc: $(ECO2_FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(ECO2_BUILD)/logs
	FLOW_BUILD=$(ECO2_BUILD) VIEW_CORNER=SS VIEW_MODE=shift $(PNR_RUN) flow/lib/views.tcl \
	    2>&1 | tee $(ECO2_BUILD)/logs/views_shift.log

$(ECO2_VIEWS)/$(DESIGN).%: $(ECO2_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

eco2-views: $(ECO2_VIEW_LEF) $(ECO2_VIEW_LIBS) $(ECO2_VIEWS)/$(DESIGN)_func.sdc $(ECO2_VIEWS)/$(DESIGN)_shift.sdc \
            $(ECO2_VIEWS)/$(DESIGN).v $(ECO2_VIEWS)/$(DESIGN).spef $(ECO2_VIEWS)/$(DESIGN).gds

eco2-release-views: $(ECO2_VIEW_LEF) $(ECO2_VIEW_LIBS)
	@mkdir -p views/eco2
	cp $^ views/eco2/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The routed netlist against the RTL with both patches. The spare flop that
# holds the new register is compared under the register's name.
eco2-equivalence: $(ECO2_FINAL)
	FLOW_BUILD=$(ECO2_BUILD) FLOW_RTL="$(ECO2_RTL)" \
	    EQUIV_RENAME="$$(cat $(ECO2_WORK)/registers.txt)" $(EQUIV_RUN) final $(ECO2_FINAL:.def=.v) \
	    2>&1 | tee $(ECO2_BUILD)/logs/equivalence_final.log

# The same netlist against release 1.1's RTL, which must fail. A failure
# counts only where the proof ran to a verdict (its report was read): found
# different, or undecided, as eqcheck answers here since the new register
# has no partner in that RTL. Its hints come from release 1.1's synthesis,
# which matches that RTL.
eco2-equivalence-old: $(ECO2_FINAL)
	@mkdir -p $(ECO2_BUILD)/old
	-FLOW_BUILD=$(ECO2_BUILD)/old FLOW_RTL="$(ECO1_RTL)" EQUIV_STAGES=$(ECO1_BUILD)/synth/stages \
	    EQUIV_RENAME="$$(cat $(ECO2_WORK)/registers.txt)" \
	    $(EQUIV_RUN) final $(ECO2_FINAL:.def=.v) 2>&1 | tee $(ECO2_BUILD)/logs/equivalence_old.log
	@if grep -q 'compare points of the RTL compared' $(ECO2_BUILD)/logs/equivalence_old.log \
	    && grep -q '^equivalence final: FAIL (exit [12])' $(ECO2_BUILD)/logs/equivalence_old.log; then \
	    echo "eco2-equivalence-old: PASS, not proven against release 1.1's RTL:" \
	         "$$(grep 'compare points of the RTL' $(ECO2_BUILD)/logs/equivalence_old.log)"; \
	else \
	    echo "eco2-equivalence-old: FAIL, the proof against release 1.1's RTL passed or gave no verdict"; exit 1; \
	fi

eco2-view-check: $(ECO2_VIEW_LIBS)
	@mkdir -p $(ECO2_CHECKS)/views
	@status=0; \
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO2_VIEWS)/$(DESIGN)_$$corner.lib VIEW_NETLIST=$(ECO2_FINAL:.def=.v) \
	        VIEW_SPEF=$(ECO2_FINAL:.def=.spef) FLOW_BUILD=$(ECO2_BUILD) \
	        $(PNR_RUN) scripts/view_check.tcl 2>&1 | tee $(ECO2_CHECKS)/views/$$corner.log || status=1; \
	    grep -q "^view_check_$$corner: PASS" $(ECO2_CHECKS)/views/$$corner.log || status=1; \
	done; \
	exit $$status

# Sign-off of the function on the RTL with both patches
eco2-function: $(ECO2_BUILD)/design.json
	@mkdir -p $(ECO2_BUILD)/logs
	signoff run signoff/$(ECO2).toml --only lock,design,bench,coverage,mutants \
	    --out $(ECO2_BUILD)/signoff-function 2>&1 | tee $(ECO2_BUILD)/logs/function.log

eco2-ci: $(ECO2_BUILD)/design.json
	@mkdir -p $(ECO2_BUILD)/logs
	signoff run signoff/$(ECO2).toml --only lock,design,bench \
	    --out $(ECO2_BUILD)/signoff-ci 2>&1 | tee $(ECO2_BUILD)/logs/ci.log

eco2-bench-rtl: $(ECO2_BUILD)/design.json
	$(MAKE) -C $(ECO2_TREE) bench-rtl BUILD=$(abspath $(ECO2_BUILD))/bench-rtl THREADS=$(THREADS)

# Release 1.3's layout, views, sign-off and the project's own figures. Every
# step after the layout runs even where one before it fails.
eco2-signoff:
	@mkdir -p $(ECO2_BUILD)/logs
	$(MAKE) eco2-gds eco2-views
	@status=0; \
	signoff run signoff/$(ECO2).toml 2>&1 | tee $(ECO2_BUILD)/logs/signoff.log || status=1; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(ECO2_BUILD)/logs/signoff.log || status=1; \
	$(MAKE) spares-check SPARE_CHECK_DEF=$(ECO2_FINAL) SPARE_CHECK_USED=1 || status=1; \
	$(MAKE) eco2-equivalence || status=1; \
	$(MAKE) eco2-equivalence-old || status=1; \
	$(MAKE) eco2-bench-rtl || status=1; \
	$(MAKE) scan-shift NETLIST=$(ECO2_FINAL:.def=.v) CHECKS=$(ECO2_CHECKS) || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(ECO2_FINAL:.def=.v) RTL="$(ECO2_RTL)" CHECKS=$(ECO2_CHECKS) || status=1; \
	$(MAKE) power NETLIST=$(ECO2_FINAL:.def=.v) DEF=$(ECO2_FINAL) POWER_DIR=$(ECO2_BUILD)/power || status=1; \
	$(MAKE) metrics DEF=$(ECO2_FINAL) METRICS_DIR=$(ECO2_BUILD)/metrics || status=1; \
	$(MAKE) eco2-view-check || status=1; \
	exit $$status

eco2: eco2-signoff

# Picture of the latest release's routed block for the README
eco2-picture: $(ECO2_FINAL)
	PICTURE_DEF=$(ECO2_FINAL) PICTURE_PNG=$(ECO2_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/lib/view.tcl 2>&1 | tee $(ECO2_BUILD)/logs/view_final.log
	convert $(ECO2_BUILD)/final.png -resize 600x doc/images/hazelton_nr_eco2_routed.png
