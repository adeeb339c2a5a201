# RFC block build

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include tb/bench.mk
include tools/sim.mk
include model/model.mk

.PHONY: ci bench signoff-function early-ci clean

# checks that run on every landing
ci: signoff-function place check-floorplan equiv early

signoff-function:
	signoff run signoff/rfc.toml --only lock,design,bench,mutants --out build/signoff/function

bench: bench-verilator

clean:
	rm -rf build/*
