# ------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the BSU
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8

FLOW     = $(MAKE) --no-print-directory -C flow THREADS=$(THREADS)
CONFIG   = signoff/bsu.toml

.PHONY: all test bench lanes latency crossing crossing-bad gate-activity gate-hold gate-hold-bad synth place image check early ci signoff release-signoff own-checks clean

all: place image

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# The bench and the latency bench at both lane counts, outside sign-off
lanes:
	tclsh tb/run_bench.tcl -lanes 8
	tclsh tb/run_bench.tcl -lanes 16

latency:
	tclsh tb/run_bench.tcl -lanes 8 -latency
	tclsh tb/run_bench.tcl -lanes 16 -latency

# Ring and core resets against the kernel and snapshot handshakes, both
# runs of the crossing bench at both lane counts
crossing:
	mkdir -p build/crossing
	tclsh scripts/crossing_bench.tcl -build build/crossing/mended | tee build/crossing/mended.log

# The handshake sink that lost a withdrawn kernel request and cleared its
# acknowledge in a core reset must fail both runs at both lane counts, the
# kernel run on the pixel outputs and the snapshot run on the CNT registers
# and the snapshot hold assertion.
crossing-bad:
	mkdir -p build/crossing
	! tclsh scripts/crossing_bench.tcl -build build/crossing/unmended \
		-patch tests/cases/handshake_unmended.patch > build/crossing/unmended.log
	test $$(grep -c '^FAIL lanes' build/crossing/unmended.log) -eq 4
	grep '^ *lanes  8 +test=kernel .* first: .*pixel output at edge' build/crossing/unmended.log
	grep '^ *lanes 16 +test=kernel .* first: .*pixel output at edge' build/crossing/unmended.log
	grep '^ *lanes  8 +test=snapshot .* first: .*CNT_[A-Z]* reads' build/crossing/unmended.log
	grep '^ *lanes 16 +test=snapshot .* first: .*CNT_[A-Z]* reads' build/crossing/unmended.log
	grep '^ *lanes  8 +test=snapshot .* failed assertions, first: .*snapshot_register_held' build/crossing/unmended.log
	grep '^ *lanes 16 +test=snapshot .* failed assertions, first: .*snapshot_register_held' build/crossing/unmended.log

# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------

synth place image check early:
	$(FLOW) $@

# Edges at every gated macro clock pin in the workload window of the
# locked bench, with the clock power that they draw
gate-activity:
	tclsh scripts/gate_activity.tcl -build build/gate_activity -out build/gate_activity/table.txt

# Every macro clock gate stays shut in reset and in scan shift. A copy with
# the bank write gates tied open must fail, and so must one whose bank 3
# write valid register has no reset, at the resets entered mid-access.
gate-hold:
	mkdir -p build
	tclsh scripts/gate_hold.tcl -build build/gate_hold | tee build/gate_hold.log

gate-hold-bad:
	mkdir -p build
	! tclsh scripts/gate_hold.tcl -build build/gate_hold_bad -patch tests/cases/clock_gate_open.patch \
		> build/gate_hold_bad.log
	grep '^FAIL reset, ring in reset: [0-9]* edges .*bank0\.wclk' build/gate_hold_bad.log
	grep '^FAIL shift, core running: ' build/gate_hold_bad.log
	! tclsh scripts/gate_hold.tcl -build build/gate_hold_unreset -patch tests/cases/bank_write_valid_unreset.patch \
		> build/gate_hold_unreset.log
	grep '^FAIL reset at slot offset [0-9]*: 1 edges in [0-9]* cycles, bank3\.wclk 1$$' build/gate_hold_unreset.log
	test $$(grep -c '^FAIL ' build/gate_hold_unreset.log) -eq $$(grep -c '^FAIL reset at slot offset .*bank3\.wclk 1$$' build/gate_hold_unreset.log)

# ------------------------------------------------------------------
# Own targets and bus plan of the routed design
# ------------------------------------------------------------------

ROUTED      = build/flow
ROUTED_TCL  = BUILD=$(ROUTED) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: targets targets-bad bus-plan bus-plan-bad bus-plan-doc integration-figures handoff-check-bad routed-image

# Utilization, outline, pin sides, insertion delay and SLVT share on the
# final database, with the per-pin insertion list beside it
targets:
	$(ROUTED_TCL) scripts/report_targets.tcl 2>&1 | grep -v STA-1140 | tee $(ROUTED)/targets.log

# A damaged copy of the final database and a floorplan that is not there.
# The report must reject each fault.
targets-bad:
	$(ROUTED_TCL) scripts/damage_targets.tcl > $(ROUTED)/damage_targets.log 2>&1
	export TARGET_ODB=$(ROUTED)/damaged_final.odb FLOORPLAN_ODB=$(ROUTED)/absent_floorplan.odb \
		INSERTION_REPORT=$(ROUTED)/insertion_damaged.rpt GATE_REPORT=$(ROUTED)/gate_enables_damaged.rpt; \
		! ($(ROUTED_TCL) scripts/report_targets.tcl > $(ROUTED)/targets_damaged.log 2>&1)
	grep '^FAIL utilization:.*not found' $(ROUTED)/targets_damaged.log
	grep '^FAIL outline:' $(ROUTED)/targets_damaged.log
	grep '^FAIL pin_sides:.*pix_in_ret0\[0\] on north' $(ROUTED)/targets_damaged.log
	grep '^FAIL clock_pins:.*u_kernel\.g_macro\[0\]\.u_ram\.u_macro/clk' $(ROUTED)/targets_damaged.log
	grep '^FAIL insertion_macro:.*g_bank\[15\]\.u_bank\.u_ram\.u_macro/wclk' $(ROUTED)/targets_damaged.log
	grep '^FAIL slvt_share:' $(ROUTED)/targets_damaged.log
	grep '^FAIL gate_enables:.*u_raw\.g_macro\[1\]\.u_ram\.u_clock_gate\.u_icg/ENA (not timed)' $(ROUTED)/targets_damaged.log

# Each bus of the specification's bus plan, traced in the final netlist and
# measured on its routed wires, with a table for the run record
bus-plan:
	$(ROUTED_TCL) scripts/bus_plan.tcl 2>&1 | grep -v STA-1140 | tee $(ROUTED)/bus_plan.log

# The datasheet of the bus plan, from the report of the routed database
# and the latency bench. BUS_RUN names the run.
BUS_RUN ?= unnamed

bus-plan-doc:
	tclsh scripts/bus_plan_doc.tcl -table $(ROUTED)/bus_plan.rst -run $(BUS_RUN) -out doc/bus_plan.rst

# Pin, clock, port, slack and power figures of the integration notes, from
# the final database and the last sign-off report
integration-figures:
	BUILD=$(ROUTED) SIGNOFF_REPORT=build/signoff/bsu/report.json \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/integration_figures.tcl \
		2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(ROUTED)/integration_figures.log

# The routed layout as a small picture for a run record, in 256 colours
routed-image:
	BUILD=$(ROUTED) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) \
		-exit flow/image.tcl > $(ROUTED)/image_final.log 2>&1
	convert $(ROUTED)/final.png -colors 256 PNG8:$(ROUTED)/final_small.png

# One kernel column net loses its wire, and a faulty copy of the plan
# states a wrong station count, wrong layers and leaves a bus out.
bus-plan-bad:
	$(ROUTED_TCL) scripts/damage_bus.tcl > $(ROUTED)/damage_bus.log 2>&1
	export TARGET_ODB=$(ROUTED)/damaged_bus.odb BUS_PLAN=tests/cases/bus_plan_faults.rst \
		BUS_TABLE=$(ROUTED)/bus_plan_damaged.rst; \
		! ($(ROUTED_TCL) scripts/bus_plan.tcl > $(ROUTED)/bus_plan_damaged.log 2>&1)
	grep '^FAIL plan_buses:.*not in the plan: kernel load' $(ROUTED)/bus_plan_damaged.log
	grep '^FAIL bus_raw_write:.*stations [0-9 to]* against 2' $(ROUTED)/bus_plan_damaged.log
	grep '^FAIL layers_pixel_output:.*on M8-M9, 75% needed' $(ROUTED)/bus_plan_damaged.log
	grep '^FAIL bus_kernel_column:.*nets not routed: 1 (' $(ROUTED)/bus_plan_damaged.log

# The shift-mode hand-off constraints without the core scan inputs' delays.
# The hand-off check allows only the macro-fed pins to stay unconstrained
# in shift, so it must fail on the 14 chain heads.
HANDOFF_BAD = $(ROUTED)/handoff_bad

handoff-check-bad:
	mkdir -p $(HANDOFF_BAD)
	ln -sf $(abspath $(ROUTED))/final.v $(abspath $(ROUTED))/final.spef $(abspath $(ROUTED))/liberty $(HANDOFF_BAD)/
	sed '/^set_input_delay -clock clk .*scan_in/d' $(ROUTED)/bsu_shift.sdc > $(HANDOFF_BAD)/bsu_shift.sdc
	test $$(diff $(ROUTED)/bsu_shift.sdc $(HANDOFF_BAD)/bsu_shift.sdc | grep -c '^<') -eq 2
	! (BUILD=$(HANDOFF_BAD) MODE=shift VIEW_CORNER=slow openroad -no_init -no_splash -exit -threads $(THREADS) \
		flow/handoff_check.tcl > $(HANDOFF_BAD)/handoff_check.log 2>&1)
	grep 'bsu_shift.sdc leaves 14 endpoints unconstrained, first .*/SI$$' $(HANDOFF_BAD)/handoff_check.log

# ------------------------------------------------------------------
# Scan shift and four-state checks
# ------------------------------------------------------------------

OWN_CHECKS    = build/own_checks
SCAN_NETLIST ?= build/flow/final.v

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

scan-shift:
	mkdir -p $(OWN_CHECKS)
	tclsh scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -build $(OWN_CHECKS)/scan | tee $(OWN_CHECKS)/scan_shift.log

# A copy with chain 5 cut open must fail on that chain alone, and one bank
# write gate whose test enable follows scan_en on the macro gate rule.
scan-shift-bad:
	mkdir -p $(OWN_CHECKS)
	! tclsh scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -faults tests/cases/scan_faults.txt \
		-build $(OWN_CHECKS)/scan_bad > $(OWN_CHECKS)/scan_shift_bad.log
	grep '^FAIL trace chain  5 ' $(OWN_CHECKS)/scan_shift_bad.log
	grep '^FAIL shift chain  5 .* measured *none ' $(OWN_CHECKS)/scan_shift_bad.log
	test $$(grep -c '^PASS shift chain' $(OWN_CHECKS)/scan_shift_bad.log) -eq 15
	grep '^FAIL macro clock gates: 40 of 40, 1 with SE not tied low (u_banks\.g_bank\[3\]\.u_bank\.u_ram\.u_write_clock_gate\.u_icg)' \
		$(OWN_CHECKS)/scan_shift_bad.log

four-state:
	mkdir -p $(OWN_CHECKS)
	tclsh scripts/four_state.tcl -build $(OWN_CHECKS)/four_state | tee $(OWN_CHECKS)/four_state.log

# A copy whose output column start has no reset must fail on that port alone.
four-state-bad:
	mkdir -p $(OWN_CHECKS)
	! tclsh scripts/four_state.tcl -build $(OWN_CHECKS)/four_state_bad \
		-faults tests/cases/four_state_faults.txt > $(OWN_CHECKS)/four_state_bad.log
	grep '^FAIL pix_out_col_start ' $(OWN_CHECKS)/four_state_bad.log
	test $$(grep -c '^PASS ' $(OWN_CHECKS)/four_state_bad.log) -eq 6

# The same simulation on a netlist, with the platform's cell models
FOUR_STATE_NETLIST ?= build/flow/bsu_synth.v

.PHONY: four-state-netlist four-state-netlist-bad

four-state-netlist:
	mkdir -p $(OWN_CHECKS)
	tclsh scripts/four_state.tcl -netlist $(FOUR_STATE_NETLIST) -build $(OWN_CHECKS)/four_state_netlist \
		| tee $(OWN_CHECKS)/four_state_netlist.log

# A copy whose output column start flop holds its own output must fail on
# that port alone.
four-state-netlist-bad:
	mkdir -p $(OWN_CHECKS)
	! tclsh scripts/four_state.tcl -netlist $(FOUR_STATE_NETLIST) -build $(OWN_CHECKS)/four_state_netlist_bad \
		-faults tests/cases/four_state_netlist_faults.txt > $(OWN_CHECKS)/four_state_netlist_bad.log
	grep '^FAIL pix_out_col_start ' $(OWN_CHECKS)/four_state_netlist_bad.log
	test $$(grep -c '^PASS ' $(OWN_CHECKS)/four_state_netlist_bad.log) -eq 6

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The flow through global placement with its constraint checks, the
# floorplan and scan check on the placed design, each check shown to fail
# once on a damaged copy, and the early sign-off run.
ci:
	$(FLOW) ci ci-bad check check-bad early

test: bench four-state four-state-bad gate-hold gate-hold-bad ci

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The release from a clean checkout to GDS and the views for chip
# assembly, every sign-off check in both modes at SS and FF, and then the
# project's own scripts on the final design. The own scripts run even when
# sign-off fails, and the target fails when either did.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
signoff: release-signoff

release-signoff:
	$(FLOW) gds views handoff
	signoff run $(CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_run.log; \
		verdict=$$?; \
		$(MAKE) --no-print-directory -k own-checks; \
		checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

own-checks: gate-hold gate-hold-bad check targets targets-bad bus-plan bus-plan-bad handoff-check-bad scan-shift scan-shift-bad four-state four-state-bad four-state-netlist four-state-netlist-bad latency crossing crossing-bad

clean:
	$(FLOW) clean
