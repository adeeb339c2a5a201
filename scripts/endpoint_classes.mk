# Functional setup endpoints below a slack limit by class, at SS

ENDPOINT_CLASSES_DEF ?= $(lastword $(wildcard $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/5_1_grt.def $(BUILD_DIR)/5_2_route.def $(BUILD_DIR)/final.def))
ENDPOINT_CLASSES_REPORT ?= $(REPORT_DIR)/endpoint_classes.txt
ENDPOINT_CLASSES_CORNER ?= slow
SLACK_LIMIT_PS ?= 20
ENDPOINT_CLASSES_THREADS ?= 4
CORE_PERIOD_PS ?= 1000
ENDPOINT_CLASSES_ENV = CORNER=$(ENDPOINT_CLASSES_CORNER) CORE_PERIOD_PS=$(CORE_PERIOD_PS) SLACK_LIMIT_PS=$(SLACK_LIMIT_PS)
ENDPOINT_CLASSES_RUN = openroad -exit -no_init -threads $(ENDPOINT_CLASSES_THREADS)

.PHONY: endpoint-classes endpoint-classes-selftest

endpoint-classes:
	@test -n "$(ENDPOINT_CLASSES_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	mkdir -p $(dir $(ENDPOINT_CLASSES_REPORT))
	$(ENDPOINT_CLASSES_ENV) DEF_FILE=$(ENDPOINT_CLASSES_DEF) REPORT_FILE=$(ENDPOINT_CLASSES_REPORT) \
	  $(ENDPOINT_CLASSES_RUN) scripts/endpoint_classes.tcl \
	  > $(ENDPOINT_CLASSES_REPORT:.txt=.log) 2>&1 || (tail -20 $(ENDPOINT_CLASSES_REPORT:.txt=.log); false)
	cat $(ENDPOINT_CLASSES_REPORT)

# The self-test passes only if the script fails, with its own message, on a
# placement without a clock tree, on a slack limit that finds no endpoint,
# and on constraints whose core_clk period is fixed at 1000 ps while 937.5 ps
# is asked for. The last runs in a folder of its own that holds that copy of
# the constraints, because the layout loader reads them from the working
# folder.
ENDPOINT_CLASSES_SELFTEST_DIR ?= build/endpoint_classes/selftest
ENDPOINT_CLASSES_UNTREED_DEF ?= $(BUILD_DIR)/3_place.def
endpoint-classes-selftest:
	@test -n "$(ENDPOINT_CLASSES_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	@test -f "$(ENDPOINT_CLASSES_UNTREED_DEF)" || (echo "no placed layout at $(ENDPOINT_CLASSES_UNTREED_DEF)"; false)
	rm -rf $(ENDPOINT_CLASSES_SELFTEST_DIR)
	mkdir -p $(ENDPOINT_CLASSES_SELFTEST_DIR)/fixed_period/constraints
	sed 's/-period $$core_period \[get_ports core_clk\]/-period 1000 [get_ports core_clk]/' constraints/rfc_func.sdc \
	  > $(ENDPOINT_CLASSES_SELFTEST_DIR)/fixed_period/constraints/rfc_func.sdc
	@grep -q -- '-period 1000 \[get_ports core_clk\]' $(ENDPOINT_CLASSES_SELFTEST_DIR)/fixed_period/constraints/rfc_func.sdc \
	  || (echo "endpoint classes self-test FAILED: could not fix the period in a copy of the constraints"; false)
	@failed=""; selftest=$(abspath $(ENDPOINT_CLASSES_SELFTEST_DIR)); \
	run() { \
	  case=$$1; folder=$$2; message=$$3; shift 3; \
	  if (cd $$folder && env $(ENDPOINT_CLASSES_ENV) "$$@" REPORT_FILE=$$selftest/$$case.txt \
	      $(ENDPOINT_CLASSES_RUN) $(abspath scripts/endpoint_classes.tcl)) > $$selftest/$$case.log 2>&1; then \
	    echo "$$case: the script passed"; failed="$$failed $$case"; \
	  elif grep -q "$$message" $$selftest/$$case.log; then \
	    echo "$$case: failed as it should: $$(grep -m1 "$$message" $$selftest/$$case.log)"; \
	  else \
	    echo "$$case: failed without the expected message"; tail -5 $$selftest/$$case.log; failed="$$failed $$case"; \
	  fi; \
	}; \
	run no_clock_tree $(CURDIR) "has no clock tree" DEF_FILE=$(abspath $(ENDPOINT_CLASSES_UNTREED_DEF)); \
	run no_endpoint $(CURDIR) "no functional setup endpoint below" DEF_FILE=$(abspath $(ENDPOINT_CLASSES_DEF)) SLACK_LIMIT_PS=-1000; \
	run fixed_period $$selftest/fixed_period "not the 937.5 ps asked for" DEF_FILE=$(abspath $(ENDPOINT_CLASSES_DEF)) CORE_PERIOD_PS=937.5; \
	if [ -n "$$failed" ]; then echo "endpoint classes self-test FAILED:$$failed"; exit 1; fi; \
	echo "endpoint classes self-test passed: the script fails on each bad input"
