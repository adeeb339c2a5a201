# RFC block build

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include tb/bench.mk
include scripts/netlist.mk
include tools/sim.mk
include model/model.mk
include scripts/scan_flush.mk
include scripts/handoff.mk

.PHONY: ci bench signoff-function signoff handoff clean

# checks that run on every landing
ci: signoff-function place check-floorplan equiv early

signoff-function:
	signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# the whole sign-off from a clean checkout, and the project's own checks
signoff: gds
	$(MAKE) clock-report clock-report-selftest
	$(MAKE) scan-flush scan-flush-selftest DFT_DEF=$(BUILD_DIR)/final.def
	$(MAKE) xcheck xcheck-selftest DFT_DEF=$(BUILD_DIR)/final.def
	signoff run signoff/rfc.toml --out build/signoff/rfc

bench: bench-verilator

clean:
	rm -rf build/*
