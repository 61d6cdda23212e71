# ------------------------------------------------------------------
# eco.mk : release 1.1 ECO on the release 1.0 layout
# ------------------------------------------------------------------

ECO        = build/eco1
ECO_ROOT   = $(abspath $(ECO))
ECO_FLOW   = $(ECO_ROOT)/flow
ECO_CONFIG = signoff/bsu_eco1.toml
ECO_COPY   = design.json rtl model tb sim scripts tests
BASE_FLOW  = $(abspath build/flow)

ASAP7 = /opt/orfs/flow/platforms/asap7
ECO_LIBRARY = \
	$(foreach flavor,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(ASAP7)/lef/$(macro).lef) \
	$(foreach group,AO OA SIMPLE,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_211120.lib.gz) \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: eco-source eco-bench eco-ci eco-synth eco eco-views eco-signoff eco-own-checks eco-picture

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

# The copy holds every source that a bench, a check or the synthesis
# reads, so that each runs on release 1.1 from the copy's own folder.
eco-source:
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(ECO_COPY) $(ECO)/src
	for patch in eco/*.patch; do patch -s -p1 -d $(ECO)/src < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO)/src/design.json $(ECO)/src > $(ECO)/design.json

# The checks that need only the sources, and the part of them that CI runs
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

eco-ci: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench

# ------------------------------------------------------------------
# Synthesis and cones
# ------------------------------------------------------------------

# The flow's own synthesis target, on the copy
eco-synth: eco-source
	$(FLOW) synth BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_ROOT)/src/design.json

$(ECO_FLOW)/%.inputs: FORCE
	@mkdir -p $(ECO_FLOW)
	@sha1sum $(IN_$*) | cut -c1-40 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

IN_cone = $(BASE_FLOW)/bsu_synth.v $(ECO_FLOW)/bsu_synth.v eco/cone.py
$(ECO_FLOW)/cone.inputs: eco-synth

$(ECO_FLOW)/cone.tcl: $(ECO_FLOW)/cone.inputs
	python3 eco/cone.py $(BASE_FLOW)/bsu_synth.v $(ECO_FLOW)/bsu_synth.v $@ $(ECO_FLOW)/cone.rpt \
		$(ECO_LIBRARY) > $(ECO_FLOW)/cone.log 2>&1 || (tail -30 $(ECO_FLOW)/cone.log; exit 1)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The release 1.0 database and parasitics, the cones, and the script
IN_layout = $(BASE_FLOW)/final.odb $(BASE_FLOW)/final.spef $(ECO_FLOW)/cone.tcl eco/layout.tcl \
	flow/setup.tcl $(wildcard constraints/*.sdc)
$(ECO_FLOW)/layout.inputs: $(ECO_FLOW)/cone.tcl

eco: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/layout.inputs
	BUILD=$(ECO_FLOW) BASE=$(BASE_FLOW) openroad -no_init -no_splash -threads $(THREADS) -exit eco/layout.tcl \
		> $(ECO_FLOW)/layout.log 2>&1 || (tail -30 $(ECO_FLOW)/layout.log; exit 1)

# The flow's GDS, views and hand-off targets, on the ECO's final
# database. The finish stage of release 1.0 is not run for it.
eco-views: eco
	$(FLOW) BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/finish.inputs gds views handoff

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Sign-off of the ECO layout, then the own checks on it. The floorplan
# check reads the placed database, which only release 1.0 has.
eco-signoff: eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_run_eco1.log; \
		verdict=$$?; \
		$(MAKE) --no-print-directory -k eco-own-checks; \
		checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

ECO_CHECKS = ROUTED=$(ECO)/flow OWN_CHECKS=$(ECO)/own_checks SOURCE=$(ECO)/src \
	SCAN_NETLIST=$(ECO)/flow/final.v FOUR_STATE_NETLIST=$(ECO)/flow/bsu_synth.v

eco-own-checks:
	FLOORPLAN_ODB=build/flow/taps.odb $(MAKE) --no-print-directory -k $(ECO_CHECKS) \
		targets targets-bad bus-plan bus-plan-bad scan-shift scan-shift-bad \
		four-state four-state-bad four-state-netlist four-state-netlist-bad latency

# The ECO layout with the new cells highlighted, for the run record
eco-picture: eco
	BUILD=$(ECO_FLOW) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/eco_picture.tcl \
		> $(ECO_FLOW)/eco_picture.log 2>&1 || (tail -30 $(ECO_FLOW)/eco_picture.log; exit 1)
