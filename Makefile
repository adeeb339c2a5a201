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
include eco/eco.mk

.PHONY: ci bench signoff-function eco-function signoff handoff clean

# checks that run on every landing
ci: signoff-function eco-function place check-floorplan equiv early

signoff-function:
	signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# the ECO's patches still apply, and its bench passes on the patched RTL
eco-function: eco-sources
	signoff run signoff/rfc_eco1.toml --only lock,design,bench --out build/signoff/eco1_function

# the whole sign-off from a clean checkout, and the project's own checks, for
# release 1.0 and its ECO; each level's checks run on its own layout
signoff: gds eco
	$(MAKE) clock-report clock-report-selftest
	$(MAKE) scan-flush scan-flush-selftest DFT_DEF=$(BUILD_DIR)/final.def
	$(MAKE) xcheck xcheck-selftest DFT_DEF=$(BUILD_DIR)/final.def
	$(MAKE) clock-report clock-report-selftest CLOCK_REPORT_DEF=$(ECO_DIR)/final.def REPORT_DIR=$(ECO_DIR)/reports \
	  BROKEN_CLOCK_DIR=$(ECO_DIR)/clock_broken
	$(MAKE) scan-flush scan-flush-selftest DFT_DEF=$(ECO_DIR)/final.def DFT_DIR=$(ECO_DIR)/dft SCAN_REPORT=$(ECO_DIR)/eco.log
	$(MAKE) xcheck xcheck-selftest DFT_DEF=$(ECO_DIR)/final.def DFT_DIR=$(ECO_DIR)/dft
	$(call signoff_run,rfc)
	$(call signoff_run,rfc_eco1)

# The hash of the layout that a run reads is recorded beside its parasitics,
# for the hand-off. The run empties its folder first, so the hash is written
# after it, and only when it ends with exit 0.
define signoff_run
layout=$$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(1).toml", "rb"))["files"]["def"])') \
  && hash=$$(sha256sum $$layout) \
  && signoff run signoff/$(1).toml --out build/signoff/$(1) \
  && echo "$$hash" > build/signoff/$(1)/layout.sha256
endef

bench: bench-verilator

clean:
	rm -rf build/*
