# Ring power-up runs in Poppy, from a random start state of the block

# one run: $(1) file list, $(2) start state, $(3) plusargs, $(4) log, $(5) cache folder
# Every flop, latch and memory word inside rfc is drawn from the start state, in two states, and
# the run exits with 1 on a failed assertion of the design.
RING_POWERUP_SIMULATE = poppy sim -f $(1) --top ring_powerup_tb --two-state=random:$(2) --two-state-module rfc \
  --seed $(2) --threads 1 --cache $(5) $(3) > $(4) 2>&1

# the simulator's report of a failed assertion
RING_POWERUP_ASSERTION := assertion failed
