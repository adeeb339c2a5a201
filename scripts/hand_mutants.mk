# Hand mutants of the base-register guard

HAND_MUTANTS_DIR := build/hand_mutants
HAND_MUTANTS_LIST := tests/cases/hand_mutants.txt
HAND_MUTANTS_PARALLEL ?= 2
HAND_MUTANTS_JOBS ?= 2

# The guard's own runs go first, because they kill most mutants quickest.
HAND_MUTANTS_GUARD_RUNS := base_refused:21 base_clear:24 base_core_reset:22 base_ring_reset:23 \
                           base_held_responses:26 base_idle:25
HAND_MUTANTS_RUNS = $(HAND_MUTANTS_GUARD_RUNS) $(BENCH_RUNS)
HAND_MUTANTS_ARGS = --tb $(notdir $(BENCH_TB)) --runs $(HAND_MUTANTS_RUNS) \
  --parallel $(HAND_MUTANTS_PARALLEL) --jobs $(HAND_MUTANTS_JOBS)

# Every mutant is judged against one copy of rtl/ and tb/, taken when the
# target starts, so that an edit made in the tree during the pass changes no verdict.
.PHONY: hand-mutants hand-mutants-selftest
hand-mutants: $(HAND_MUTANTS_LIST) scripts/hand_mutants.py
	rm -rf $(HAND_MUTANTS_DIR)/sources $(HAND_MUTANTS_DIR)/mutants
	mkdir -p $(HAND_MUTANTS_DIR)/sources
	cp -r rtl tb $(HAND_MUTANTS_DIR)/sources/
	python3 scripts/hand_mutants.py --list $(HAND_MUTANTS_LIST) --src $(HAND_MUTANTS_DIR)/sources \
	  --out $(HAND_MUTANTS_DIR)/mutants --report $(HAND_MUTANTS_DIR)/report.txt $(HAND_MUTANTS_ARGS)

# The runner must fail on a line that is not in the RTL and on a mutant that
# only adds a comment, which survives.
HAND_MUTANTS_BREAK := $(HAND_MUTANTS_DIR)/selftest
hand-mutants-selftest: scripts/hand_mutants.py
	rm -rf $(HAND_MUTANTS_BREAK)
	mkdir -p $(HAND_MUTANTS_BREAK)/sources
	cp -r rtl tb $(HAND_MUTANTS_BREAK)/sources/
	printf '%s\n' 'none | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle;' \
	  'not_there | assign base_write_taken = base_write || idle; | 1 | assign base_write_taken = 1'"'"'b0;' \
	  'comment_only | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle; // same' \
	  > $(HAND_MUTANTS_BREAK)/list.txt
	@if python3 scripts/hand_mutants.py --list $(HAND_MUTANTS_BREAK)/list.txt --src $(HAND_MUTANTS_BREAK)/sources \
	   --out $(HAND_MUTANTS_BREAK)/mutants --report $(HAND_MUTANTS_BREAK)/report.txt $(HAND_MUTANTS_ARGS) \
	   > $(HAND_MUTANTS_BREAK)/log.txt 2>&1; then \
	  echo "hand mutants passed a list with a missing line and a surviving mutant"; exit 1; \
	fi
	@grep '^control  none' $(HAND_MUTANTS_BREAK)/report.txt
	@grep '^error    not_there: not applied' $(HAND_MUTANTS_BREAK)/report.txt
	@grep '^survived comment_only' $(HAND_MUTANTS_BREAK)/report.txt
	@grep -q '^hand mutants: FAIL' $(HAND_MUTANTS_BREAK)/report.txt
	@echo "hand mutants self-test passed: a missing line and a survivor fail the run"
