# RFC block build

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include tb/bench.mk
include scripts/netlist.mk
include tools/sim.mk
include model/model.mk
include scripts/scan_flush.mk

.PHONY: ci bench signoff-function early-ci clean

# checks that run on every landing
ci: signoff-function place check-floorplan equiv early

signoff-function:
	signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

bench: bench-verilator

clean:
	rm -rf build/*
