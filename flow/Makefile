# ------------------------------------------------------------------
# Makefile : synthesis, floorplan and placement of the BSU
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD       ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8

export ROOT BUILD DESIGN_JSON THREADS

OPENROAD = cd $(ROOT) && openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF  = cd $(ROOT) && signoff

# The platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4
# has no scan twin, and leaving it out maps every flop to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(BUILD)/orfs/results/asap7/bsu/base

.PHONY: all synth floorplan place image check check-bad ci ci-bad early clean

all: place image

# ------------------------------------------------------------------
# Stage inputs by content
# ------------------------------------------------------------------

# A stamp holds the hashes of one stage's inputs and is rewritten only when
# one of them changes, so a file that is touched or checked out again
# redoes nothing. Each stage depends on its stamp alone, and the stamp on
# the stage before. The hashes are kept without their paths, so that a
# build folder can be moved.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(BUILD)
	@sha1sum $(IN_$*) | cut -c1-40 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

SETUP = $(ROOT)/flow/setup.tcl $(wildcard $(ROOT)/constraints/*.sdc)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(BUILD)/bsu_synth.v

IN_synth = $(DESIGN_JSON) $(ROOT)/flow/config.mk $(ROOT)/flow/flatten.tcl $(ROOT)/constraints/bsu_flow.sdc \
	$(shell $(ROOT)/flow/sources.py $(DESIGN_JSON))

$(BUILD)/bsu_synth.v: $(BUILD)/synth.inputs
	rm -rf $(BUILD)/orfs
	$(ORFS) synth > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)
	NETLIST_IN=$(RESULTS)/1_2_yosys.v NETLIST_OUT=$@ yosys -q -c $(ROOT)/flow/flatten.tcl -l $(BUILD)/flatten.log > /dev/null
	cp $(BUILD)/orfs/reports/asap7/bsu/base/synth_stat.txt $(BUILD)/synth_stat.txt

# ------------------------------------------------------------------
# OpenROAD stages
# ------------------------------------------------------------------

floorplan: $(BUILD)/floorplan.odb

IN_floorplan = $(BUILD)/bsu_synth.v $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/pins.tcl $(SETUP)
$(BUILD)/floorplan.inputs: $(BUILD)/bsu_synth.v

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan.log; exit 1)

IN_taps = $(BUILD)/floorplan.odb $(ROOT)/flow/taps.tcl $(SETUP)
$(BUILD)/taps.inputs: $(BUILD)/floorplan.odb

$(BUILD)/taps.odb: $(BUILD)/taps.inputs
	$(OPENROAD) flow/taps.tcl > $(BUILD)/taps.log 2>&1 || (tail -30 $(BUILD)/taps.log; exit 1)

IN_grid = $(BUILD)/taps.odb $(ROOT)/flow/grid.tcl $(SETUP)
$(BUILD)/grid.inputs: $(BUILD)/taps.odb

$(BUILD)/grid.odb: $(BUILD)/grid.inputs
	$(OPENROAD) flow/grid.tcl > $(BUILD)/grid.log 2>&1 || (tail -30 $(BUILD)/grid.log; exit 1)

IN_scan = $(BUILD)/grid.odb $(ROOT)/flow/scan.tcl $(SETUP)
$(BUILD)/scan.inputs: $(BUILD)/grid.odb

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || (tail -30 $(BUILD)/scan.log; exit 1)

IN_global = $(BUILD)/scan.odb $(ROOT)/flow/global_place.tcl $(ROOT)/flow/stitch.tcl $(ROOT)/flow/pins.tcl $(SETUP)
$(BUILD)/global.inputs: $(BUILD)/scan.odb

$(BUILD)/global.odb: $(BUILD)/global.inputs
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || (tail -30 $(BUILD)/global_place.log; exit 1)

place: $(BUILD)/placed.odb

IN_placed = $(BUILD)/global.odb $(ROOT)/flow/place.tcl $(SETUP)
$(BUILD)/placed.inputs: $(BUILD)/global.odb

$(BUILD)/placed.odb: $(BUILD)/placed.inputs
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -30 $(BUILD)/place.log; exit 1)

image: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.odb $(ROOT)/flow/image.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || (tail -30 $(BUILD)/image.log; exit 1)
	test -s $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check: $(BUILD)/placed.odb $(BUILD)/taps.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# Damages a copy of the placed design, and expects the check to reject each
# planted fault.
check-bad: $(BUILD)/placed.odb $(BUILD)/taps.odb
	$(OPENROAD) scripts/damage.tcl > $(BUILD)/damage.log 2>&1
	export CHECK_ODB=$(BUILD)/damaged.odb; ! ($(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_damaged.log 2>&1)
	for rule in macro_orientation pin_sides keepouts scan_pins; do \
		grep "^FAIL $$rule:" $(BUILD)/check_damaged.log || exit 1; \
	done

# The flow through global placement, held to its constraints in every mode
ci: $(BUILD)/global.odb
	for mode in flow func shift; do \
		export MODE=$$mode CHECK_ODB=$(BUILD)/global.odb; \
		$(OPENROAD) scripts/check_flow.tcl 2>&1 \
			| grep -v STA-1140 | tee $(BUILD)/check_flow_$$mode.log || exit 1; \
	done

# Damages a copy of the global placement and adds faulty constraints, and
# expects the flow check to reject each fault.
ci-bad: $(BUILD)/global.odb
	$(OPENROAD) scripts/damage_flow.tcl > $(BUILD)/damage_flow.log 2>&1
	export MODE=flow CHECK_ODB=$(BUILD)/damaged_global.odb EXTRA_SDC=tests/cases/flow_check_faults.sdc; \
		! ($(OPENROAD) scripts/check_flow.tcl > $(BUILD)/check_flow_damaged.log 2>&1)
	for rule in sdc_read untimed_ports macros supply_pins; do \
		grep "^FAIL flow $$rule:" $(BUILD)/check_flow_damaged.log || exit 1; \
	done

early: $(BUILD)/placed.odb
	$(SIGNOFF) run signoff/bsu.toml --early build/flow/placed.odb

# ------------------------------------------------------------------
# Clock tree, routing and layout views
# ------------------------------------------------------------------

include $(ROOT)/flow/back.mk

clean:
	rm -rf $(BUILD)
