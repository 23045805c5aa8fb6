# ----------------------------------------------------------------------------
# eco1.mk    ECO 1, coring of the coarse correction (release 1.1)
# ----------------------------------------------------------------------------

.PHONY: eco1 eco1-tree eco1-synth eco1-edits eco1-layout eco1-gds eco1-views eco1-release-views \
        eco1-equivalence eco1-view-check eco1-function eco1-ci eco1-bench-rtl eco1-signoff eco1-picture

ECO1         := $(DESIGN)_eco1
ECO1_BUILD   := build/$(ECO1)
ECO1_TREE    := $(ECO1_BUILD)/tree
ECO1_PATCH   := eco/coring.patch
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_TREE)/rtl/%,$(RTL))
ECO1_FINAL   := $(ECO1_BUILD)/final.def
ECO1_NETLIST := $(ECO1_BUILD)/synth/$(DESIGN).v
ECO1_EDITS   := $(ECO1_BUILD)/eco/edits.tcl
ECO1_VIEWS   := $(ECO1_BUILD)/views
ECO1_STAMP   := $(ECO1_BUILD)/stamps

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------

# The patch is applied to a copy of the committed tree, so the frozen
# sources stay as they are. Sign-off runs its bench from the project root,
# so the copy's configuration names the copy's files and cases.
ECO1_SOURCES := $(ECO1_PATCH) $(RTL) design.json Makefile tools/tools.mk \
                $(sort $(wildcard mk/*.mk model/*.py tb/*.sv tests/cases/*))

$(ECO1_STAMP)/tree.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/design.json: $(ECO1_STAMP)/tree.hash
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO1_TREE)
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_TREE) < $(ECO1_PATCH)
	python3 scripts/eco_design.py $(ECO1_TREE) $@

eco1-tree: $(ECO1_BUILD)/design.json

# ----------------------------------------------------------------------------
# Synthesis and edits
# ----------------------------------------------------------------------------

# The patched RTL with the frozen design's synthesis script and settings

# Each stage runs again when the content of its inputs changes
ECO1_INPUTS_synth  = $(ECO1_RTL) $(SDC) $(SETUP) tools/synth.tcl tools/tools.mk
ECO1_INPUTS_edits  = $(ECO1_NETLIST) $(NETLIST) $(FINAL:.def=.v) scripts/eco_cones.py
ECO1_INPUTS_layout = $(ECO1_EDITS) $(FINAL:.def=.odb) $(SDC) $(SETUP) tools/tools.mk $(FLOW_BLOCK)/clock.tcl \
                     $(addprefix flow/lib/,read.tcl report.tcl eco_netlist.tcl eco_layout.tcl)

$(ECO1_STAMP)/synth.hash $(ECO1_STAMP)/edits.hash $(ECO1_STAMP)/layout.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_INPUTS_$(basename $(@F))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_STAMP)/synth.hash: $(ECO1_BUILD)/design.json
$(ECO1_STAMP)/edits.hash: $(ECO1_NETLIST) $(NETLIST) $(FINAL)
$(ECO1_STAMP)/layout.hash: $(ECO1_EDITS) $(FINAL)

$(ECO1_NETLIST): $(ECO1_STAMP)/synth.hash
	@mkdir -p $(ECO1_BUILD)/logs
	FLOW_BUILD=$(ECO1_BUILD) FLOW_RTL="$(ECO1_RTL)" $(SYNTH_RUN) 2>&1 | tee $(ECO1_BUILD)/logs/synth.log

eco1-synth: $(ECO1_NETLIST)

# Fan-in cones that differ from the routed netlist of release 1.0
ECO1_LEFS := $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
ECO1_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
                 $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
$(ECO1_EDITS): $(ECO1_STAMP)/edits.hash
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --frozen $(NETLIST) --patched $(ECO1_NETLIST) --routed $(FINAL:.def=.v) \
	    --lef $(ECO1_LEFS) --liberty $(ECO1_LIBS) --inserted 'scan_out*' \
	    --edits $@ --summary $(@D)/summary.txt 2>&1 | tee $(ECO1_BUILD)/logs/edits.log

eco1-edits: $(ECO1_EDITS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Starts from release 1.0's routed database, which it reads only
$(ECO1_FINAL): $(ECO1_STAMP)/layout.hash
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	FLOW_BUILD=$(ECO1_BUILD) ECO_START=$(FINAL:.def=.odb) ECO_EDITS=$(ECO1_EDITS) \
	    $(PNR_RUN) flow/lib/eco_layout.tcl 2>&1 | tee $(ECO1_BUILD)/logs/eco_layout.log

eco1-layout: $(ECO1_FINAL)

$(ECO1_BUILD)/final.gds: $(ECO1_FINAL) $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(ECO1_FINAL) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee $(ECO1_BUILD)/logs/gds.log

eco1-gds: $(ECO1_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

ECO1_VIEW_LIBS := $(foreach corner,SS TT FF,$(ECO1_VIEWS)/$(DESIGN)_$(corner).lib)
ECO1_VIEW_LEF  := $(ECO1_VIEWS)/$(DESIGN).lef

$(ECO1_VIEWS)/$(DESIGN)_%.lib: $(ECO1_FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(ECO1_BUILD)/logs
	FLOW_BUILD=$(ECO1_BUILD) VIEW_CORNER=$* VIEW_MODE=func $(PNR_RUN) flow/lib/views.tcl \
	    2>&1 | tee $(ECO1_BUILD)/logs/views_$*.log

$(ECO1_VIEW_LEF) $(ECO1_VIEWS)/$(DESIGN)_func.sdc: $(ECO1_VIEWS)/$(DESIGN)_SS.lib
	@test -f $@ || { echo "views: FAIL, $< was built without $@; remove it to build both"; exit 1; }

$(ECO1_VIEWS)/$(DESIGN)_shift.sdc: $(ECO1_FINAL) flow/lib/views.tcl
	@mkdir -p $(@D) $(ECO1_BUILD)/logs
	FLOW_BUILD=$(ECO1_BUILD) VIEW_CORNER=SS VIEW_MODE=shift $(PNR_RUN) flow/lib/views.tcl \
	    2>&1 | tee $(ECO1_BUILD)/logs/views_shift.log

$(ECO1_VIEWS)/$(DESIGN).%: $(ECO1_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

eco1-views: $(ECO1_VIEW_LEF) $(ECO1_VIEW_LIBS) $(ECO1_VIEWS)/$(DESIGN)_func.sdc $(ECO1_VIEWS)/$(DESIGN)_shift.sdc \
            $(ECO1_VIEWS)/$(DESIGN).v $(ECO1_VIEWS)/$(DESIGN).spef $(ECO1_VIEWS)/$(DESIGN).gds

# Release 1.1's abstract and models, committed apart from release 1.0's
eco1-release-views: $(ECO1_VIEW_LEF) $(ECO1_VIEW_LIBS)
	@mkdir -p views/eco1
	cp $^ views/eco1/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ECO1_CHECKS := $(ECO1_BUILD)/checks

# The routed netlist of the ECO against the patched RTL
eco1-equivalence: $(ECO1_FINAL)
	FLOW_BUILD=$(ECO1_BUILD) FLOW_RTL="$(ECO1_RTL)" $(EQUIV_RUN) final $(ECO1_FINAL:.def=.v) \
	    2>&1 | tee $(ECO1_BUILD)/logs/equivalence_final.log

# Each corner's model against the ECO's own port timing
eco1-view-check: $(ECO1_VIEW_LIBS)
	@mkdir -p $(ECO1_CHECKS)/views
	@status=0; \
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_LIB=$(ECO1_VIEWS)/$(DESIGN)_$$corner.lib VIEW_NETLIST=$(ECO1_FINAL:.def=.v) \
	        VIEW_SPEF=$(ECO1_FINAL:.def=.spef) FLOW_BUILD=$(ECO1_BUILD) \
	        $(PNR_RUN) scripts/view_check.tcl 2>&1 | tee $(ECO1_CHECKS)/views/$$corner.log || status=1; \
	    grep -q "^view_check_$$corner: PASS" $(ECO1_CHECKS)/views/$$corner.log || status=1; \
	done; \
	exit $$status

# Sign-off of the function on the patched RTL
eco1-function: $(ECO1_BUILD)/design.json
	@mkdir -p $(ECO1_BUILD)/logs
	signoff run signoff/$(ECO1).toml --only lock,design,bench,coverage,mutants \
	    --out $(ECO1_BUILD)/signoff-function 2>&1 | tee $(ECO1_BUILD)/logs/function.log

eco1-ci: $(ECO1_BUILD)/design.json
	@mkdir -p $(ECO1_BUILD)/logs
	signoff run signoff/$(ECO1).toml --only lock,design,bench \
	    --out $(ECO1_BUILD)/signoff-ci 2>&1 | tee $(ECO1_BUILD)/logs/ci.log

# The copy's own bench runs, assertions and gating checks in four states
eco1-bench-rtl: $(ECO1_BUILD)/design.json
	$(MAKE) -C $(ECO1_TREE) bench-rtl BUILD=$(abspath $(ECO1_BUILD))/bench-rtl THREADS=$(THREADS)

# The ECO's layout, views, sign-off and the project's own figures. Every
# step after the layout runs even where one before it fails.
eco1-signoff:
	@mkdir -p $(ECO1_BUILD)/logs
	$(MAKE) eco1-gds eco1-views
	@status=0; \
	signoff run signoff/$(ECO1).toml 2>&1 | tee $(ECO1_BUILD)/logs/signoff.log || status=1; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(ECO1_BUILD)/logs/signoff.log || status=1; \
	$(MAKE) eco1-equivalence || status=1; \
	$(MAKE) eco1-bench-rtl || status=1; \
	$(MAKE) scan-shift NETLIST=$(ECO1_FINAL:.def=.v) CHECKS=$(ECO1_CHECKS) || status=1; \
	$(MAKE) reset-xcheck NETLIST=$(ECO1_FINAL:.def=.v) RTL="$(ECO1_RTL)" CHECKS=$(ECO1_CHECKS) || status=1; \
	$(MAKE) power NETLIST=$(ECO1_FINAL:.def=.v) DEF=$(ECO1_FINAL) POWER_DIR=$(ECO1_BUILD)/power || status=1; \
	$(MAKE) metrics DEF=$(ECO1_FINAL) METRICS_DIR=$(ECO1_BUILD)/metrics || status=1; \
	$(MAKE) eco1-view-check || status=1; \
	exit $$status

eco1: eco1-signoff

# Picture of the ECO's routed block for the README
eco1-picture: $(ECO1_FINAL)
	PICTURE_DEF=$(ECO1_FINAL) PICTURE_PNG=$(ECO1_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit flow/lib/view.tcl 2>&1 | tee $(ECO1_BUILD)/logs/view_final.log
	convert $(ECO1_BUILD)/final.png -resize 600x doc/images/hazelton_nr_eco1_routed.png
