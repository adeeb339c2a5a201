# Tool commands for synthesis, layout and equivalence

# The machine's environment names the flow and the kits' Python; these are its
# install places, for a shell that starts without that environment.
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis: NETLIST REPORT_DIR DEC_LANES SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: SCRIPT, with BUILD_DIR and SDC_FILE in the environment
LAYOUT = laypnr -exit

# the first global placement drawn with another seed, for a trial only
PLACE_SEED ?=
PLACE_SEED_OPTIONS = $(if $(PLACE_SEED),-random_seed $(PLACE_SEED))
export PLACE_SEED_OPTIONS

# equivalence of the placed netlist with the RTL: BUILD_DIR DEC_LANES SOURCES..
EQUIVALENCE = tools/equiv.sh

# the tools that the checks on every landing need
.PHONY: tools-check
tools-check:
	@for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Proof that a mutant which the benches do not catch changes nothing at the
# ports in functional mode. MUTANT names a patch in tests/cases.
MUTANT ?= mutant_queue_room
MUTANT_DIR = build/mutant_proof/$(MUTANT)
.PHONY: mutant-proof
mutant-proof: tests/cases/$(MUTANT).patch tools/mutant_equiv.sh
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp -r rtl $(MUTANT_DIR)/
	patch -d $(MUTANT_DIR) -p1 --batch --forward < $<
	tools/mutant_equiv.sh $(MUTANT_DIR)/rtl $(MUTANT_DIR)/work
