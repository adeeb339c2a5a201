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
include scripts/endpoint_classes.mk
include scripts/hand_mutants.mk
include scripts/hold_report.mk
include tests/header_order/order.mk
include tests/axi_slice/slice.mk
include tests/compressor_rate/rate.mk
include tests/base_change/base_change.mk
include tests/ring_powerup/powerup.mk
include tests/node_number/node.mk
include tests/ring_core_reset/core_reset.mk

.PHONY: ci bench signoff-function placed-check signoff handoff clean

# checks that run on every landing; the sign-off runs on the placed layout
# are independent and mostly single-threaded, so they run side by side
ci: signoff-function slice-bench slice-mutants header-order header-order-mutant compressor-rate base-change \
    ring-powerup ring-powerup-selftest ring-core-reset ring-core-reset-selftest node-number node-number-netlist \
    place check-floorplan check-floorplan-selftest spare-report spare-report-selftest equiv
	$(MAKE) -j3 placed-check early early-1066

signoff-function:
	signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/rfc_1066.toml --only lock,design,bench --out build/signoff/function_1066

# the constraints of the 1066 MHz grade on the same placed layout
.PHONY: early-1066
early-1066: place
	signoff run signoff/rfc_1066.toml --early $(BUILD_DIR)/3_place.def --out build/signoff/early_1066

# the netlist checks on the first placed layout, where the spare cells first
# appear, before any routing
placed-check: place
	signoff run signoff/rfc.toml --only size,structure,equiv,rtl -D layout=3_place.def --out build/signoff/placed

# the whole sign-off from a clean checkout, with the project's own checks on
# the routed layout, at both speed grades on the one layout
# A project check that fails does not stop the rest: every check and both
# sign-off runs are made, the failed checks are listed at the end, and the
# target then fails. signoff/pending lists the misses that are known.
OWN_CHECKS = "check-floorplan FLOORPLAN_CHECK_DEF=$(BUILD_DIR)/final.def" clock-report clock-report-selftest \
  "hold-report HOLD_REPORT_DEF=$(BUILD_DIR)/final.def" "hold-report-selftest HOLD_REPORT_DEF=$(BUILD_DIR)/final.def" \
  "scan-flush DFT_DEF=$(BUILD_DIR)/final.def" "scan-flush-selftest DFT_DEF=$(BUILD_DIR)/final.def" \
  "xcheck DFT_DEF=$(BUILD_DIR)/final.def" "xcheck-selftest DFT_DEF=$(BUILD_DIR)/final.def" \
  "spare-report SPARE_REPORT_DEF=$(BUILD_DIR)/final.def" "spare-report-selftest SPARE_REPORT_DEF=$(BUILD_DIR)/final.def"
signoff: gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	for level in rfc_1066 rfc; do \
	  $(MAKE) signoff-level LEVEL=$$level || failed="$$failed signoff:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every project check and both sign-off levels passed"

.PHONY: signoff-level
signoff-level:
	$(call signoff_run,$(LEVEL))

# The hash of the layout that a run reads is recorded beside its parasitics,
# for the hand-off. The run empties its folder first, so the hash is written
# after it, and only when it ends with exit 0.
define signoff_run
layout=$$(python3 -c 'import string, tomllib; config = tomllib.load(open("signoff/$(1).toml", "rb")); \
  print(string.Template(config["files"]["def"]).substitute(config.get("vars", {})))') \
  && hash=$$(sha256sum $$layout) \
  && signoff run signoff/$(1).toml --out build/signoff/$(1) \
  && echo "$$hash" > build/signoff/$(1)/layout.sha256
endef

bench: bench-verilator

clean:
	rm -rf build/*
