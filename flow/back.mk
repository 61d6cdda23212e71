# ------------------------------------------------------------------
# back.mk : clock tree, routing, repair and layout views of the BSU
# ------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Every stage but the GDS runs in its own OpenROAD session, with its log
# beside its database.
define stage
	$(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -30 $(BUILD)/$(1).log; exit 1)
endef

.PHONY: cts groute route trim patch finish gds views

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

cts: $(BUILD)/cts.odb

IN_cts = $(BUILD)/placed.odb $(ROOT)/flow/cts.tcl $(ROOT)/flow/restitch.tcl $(ROOT)/flow/hold_report.tcl $(SETUP)
$(BUILD)/cts.inputs: $(BUILD)/placed.odb

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call stage,cts)

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global route and its repair are judged before the long detailed route.
groute: $(BUILD)/antenna.odb

IN_groute = $(BUILD)/cts.odb $(ROOT)/flow/global_route.tcl $(ROOT)/flow/hold_report.tcl $(SETUP)
$(BUILD)/groute.inputs: $(BUILD)/cts.odb

$(BUILD)/antenna.odb: $(BUILD)/groute.inputs
	$(call stage,global_route)

route: $(BUILD)/routed.odb

IN_route = $(BUILD)/antenna.odb $(ROOT)/flow/detail_route.tcl $(SETUP)
$(BUILD)/route.inputs: $(BUILD)/antenna.odb

$(BUILD)/routed.odb: $(BUILD)/route.inputs
	$(call stage,detail_route)

# Threshold-voltage swaps keep every wire, so this last repair needs no
# routing.
trim: $(BUILD)/trim.odb

IN_trim = $(BUILD)/routed.odb $(ROOT)/flow/trim.tcl $(SETUP)
$(BUILD)/trim.inputs: $(BUILD)/routed.odb

$(BUILD)/trim.odb: $(BUILD)/trim.inputs
	$(call stage,trim)

# Hold misses that no swap can mend get a buffer, and only their nets are
# routed again. Without a miss the database passes through.
patch: $(BUILD)/patch.odb

IN_patch = $(BUILD)/trim.odb $(ROOT)/flow/patch.tcl $(SETUP)
$(BUILD)/patch.inputs: $(BUILD)/trim.odb

$(BUILD)/patch.odb: $(BUILD)/patch.inputs
	$(call stage,patch)

# ------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ------------------------------------------------------------------

finish: $(BUILD)/final.odb

# The stage also writes the SPEF and a picture of the routed layout.
IN_finish = $(BUILD)/patch.odb $(ROOT)/flow/finish.tcl $(SETUP)
$(BUILD)/finish.inputs: $(BUILD)/patch.odb

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/finish.inputs
	$(call stage,finish)

gds: $(BUILD)/final.gds

# KLayout finds the LEF files relative to the DEF's folder, so the
# technology file is written into that folder. Without it the stream loses
# its vias with only a warning.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template      $< \
		--output        $@ \
		--reference-dir $(BUILD) \
		--lef-files \
			$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
			$(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)

# No fakeram or fakeregfile macro ships a layout. They stay empty cells of
# the stream, which the merge allows by name.
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	cd $(BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz \
		-rd design_name=bsu \
		-rd in_def=final.def \
		-rd in_files="$(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
		-rd seal_file= \
		-rd out_file=final.gds \
		-rd tech_file=klayout.lyt \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 \
		|| (tail -30 $(BUILD)/gds.log; exit 1)
	! grep -E '^\[ERROR\]|WARNING.*(not found|ignored)' $(BUILD)/gds.log | grep -v 'Matches GDS_ALLOW_EMPTY'

# ------------------------------------------------------------------
# Views for chip assembly
# ------------------------------------------------------------------

views: $(BUILD)/bsu_slow.lib $(BUILD)/bsu_fast.lib $(BUILD)/bsu.lef

# One session a corner
IN_views = $(BUILD)/final.odb $(ROOT)/flow/views.tcl $(SETUP)
$(BUILD)/views.inputs: $(BUILD)/final.odb

$(BUILD)/bsu_%.lib: $(BUILD)/views.inputs
	cd $(ROOT) && VIEW_CORNER=$* openroad -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl \
		> $(BUILD)/views_$*.log 2>&1 || (tail -30 $(BUILD)/views_$*.log; exit 1)

$(BUILD)/bsu.lef: $(BUILD)/bsu_slow.lib

# Constraints by mode with the budgets as numbers, the netlists with and
# without physical-only cells, and the timing check of both constraints
include $(ROOT)/flow/views.mk
