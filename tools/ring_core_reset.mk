# Core reset test of the ring side runs in Poppy, on a generic-gate netlist with gate delays

# one run: $(1) file list, $(2) seed, $(3) gate delay in ps, $(4) plusargs, $(5) log, $(6) cache folder
# The cell models take the gate delay and the flops' window from defines.
RING_CORE_RESET_SIMULATE = poppy sim -f $(1) --top ring_core_reset_tb --seed $(2) --threads 1 --cache $(6) \
  -D RING_GATE_PS=$(3) -D RING_SETUP_PS=$(RING_CORE_RESET_SETUP) -D RING_HOLD_PS=$(RING_CORE_RESET_HOLD) \
  $(4) > $(5) 2>&1
