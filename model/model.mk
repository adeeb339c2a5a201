# Protocol models, checked with rumur

MODEL_BUILD := build/model
MODEL_LIMIT := 300
RUMUR_FLAGS := --colour off --pack-state off --threads 4
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-selftest model-tool

model-tool:
	command -v rumur > /dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_BUILD)

# A model passes only with rumur's own verdict, so a time-out or a crash fails.
define model_pass
	rumur $(RUMUR_FLAGS) --output $(2).c $(1)
	cc $(MODEL_CFLAGS) $(2).c -o $(2)
	timeout $(MODEL_LIMIT) $(2) > $(2).log 2>&1 || { tail -60 $(2).log; echo "FAIL $(notdir $(2))"; exit 1; }
	grep -q "No error found" $(2).log
	echo "PASS $(notdir $(2)): `grep -E 'states, [0-9]+ rules fired' $(2).log`"
endef

# A mutant passes the self test only when rumur prints a counterexample.
define model_fail
	rumur $(RUMUR_FLAGS) --output $(2).c $(1)
	cc $(MODEL_CFLAGS) $(2).c -o $(2)
	if timeout $(MODEL_LIMIT) $(2) > $(2).log 2>&1; then echo "FAIL $(notdir $(2)) found no error"; exit 1; fi
	grep -q "error trace for the error" $(2).log || { tail -20 $(2).log; echo "FAIL $(notdir $(2)) gave no counterexample"; exit 1; }
	echo "PASS $(notdir $(2)) fails as it must: `grep -m1 -E 'failed|deadlock' $(2).log`"
endef

# Variants are made by sed, and the grep shows that the sed took effect.
define model_variant
	sed -e 's/^  $(2): [01];/  $(2): $(3);/' -e '/^liveness/,$$d' $(1) > $(4)
	grep -q '^  $(2): $(3);' $(4)
endef

model: model-tool
	$(call model_pass,model/rfc_messages.m,$(MODEL_BUILD)/messages)
	$(call model_variant,model/rfc_messages.m,HEADER_EVICT,1,$(MODEL_BUILD)/messages_evict.m)
	$(call model_pass,$(MODEL_BUILD)/messages_evict.m,$(MODEL_BUILD)/messages_evict)
	$(call model_pass,model/rfc_pipeline.m,$(MODEL_BUILD)/pipeline)

# Rule 4 gate removed, credit check removed, lookup wait at a first row pair
# removed in both models, the two rules as first decided, before the changes
# that the message model needed, and a field kept valid after a read error in
# both models, as release 1.0 did
model-selftest: model-tool
	$(call model_variant,model/rfc_messages.m,FILL_GATE,0,$(MODEL_BUILD)/mutant_fill_gate.m)
	$(call model_fail,$(MODEL_BUILD)/mutant_fill_gate.m,$(MODEL_BUILD)/mutant_fill_gate)
	$(call model_variant,model/rfc_pipeline.m,CREDIT_GATE,0,$(MODEL_BUILD)/mutant_credit_gate.m)
	$(call model_fail,$(MODEL_BUILD)/mutant_credit_gate.m,$(MODEL_BUILD)/mutant_credit_gate)
	$(call model_variant,model/rfc_messages.m,REWRITE_LOOKUP_WAIT,0,$(MODEL_BUILD)/mutant_lookup_wait.m)
	$(call model_fail,$(MODEL_BUILD)/mutant_lookup_wait.m,$(MODEL_BUILD)/mutant_lookup_wait)
	$(call model_variant,model/rfc_pipeline.m,REWRITE_LOOKUP_WAIT,0,$(MODEL_BUILD)/mutant_pipeline_lookup_wait.m)
	$(call model_fail,$(MODEL_BUILD)/mutant_pipeline_lookup_wait.m,$(MODEL_BUILD)/mutant_pipeline_lookup_wait)
	$(call model_variant,model/rfc_messages.m,REWRITE_STALL,0,$(MODEL_BUILD)/rule_rewrite_stall.m)
	$(call model_fail,$(MODEL_BUILD)/rule_rewrite_stall.m,$(MODEL_BUILD)/rule_rewrite_stall)
	$(call model_variant,model/rfc_messages.m,STALE_ON_REWRITE,0,$(MODEL_BUILD)/rule_stale_on_rewrite.m)
	$(call model_fail,$(MODEL_BUILD)/rule_stale_on_rewrite.m,$(MODEL_BUILD)/rule_stale_on_rewrite)
	$(call model_variant,model/rfc_messages.m,ERROR_KEEPS_VALID,1,$(MODEL_BUILD)/rule_error_keeps_valid.m)
	$(call model_fail,$(MODEL_BUILD)/rule_error_keeps_valid.m,$(MODEL_BUILD)/rule_error_keeps_valid)
	$(call model_variant,model/rfc_pipeline.m,ERROR_KEEPS_VALID,1,$(MODEL_BUILD)/rule_pipeline_error_keeps_valid.m)
	$(call model_fail,$(MODEL_BUILD)/rule_pipeline_error_keeps_valid.m,$(MODEL_BUILD)/rule_pipeline_error_keeps_valid)
