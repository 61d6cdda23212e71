# ------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the BSU
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
FLOW     = $(MAKE) --no-print-directory -C flow THREADS=$(THREADS)
CONFIG   = signoff/bsu.toml

.PHONY: all test bench lanes latency synth place image check early ci signoff clean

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

# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------

synth place image check early:
	$(FLOW) $@

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The flow through global placement with its constraint checks, the
# floorplan and scan check on the placed design, each check shown to fail
# once on a damaged copy, and the early sign-off run.
ci:
	$(FLOW) ci ci-bad check check-bad early

test: bench ci

clean:
	$(FLOW) clean
