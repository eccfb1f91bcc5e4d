# MODEL CHECKING

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# The full state spaces do not finish within the time limit, so both models are explored to a
# fixed depth. Counterexamples of every known fault lie well inside these depths.
MODEL_BOUND_mdu_messages ?= 32
MODEL_BOUND_mdu_slice_pipeline ?= 9
MODEL_DEADLOCK_mdu_messages ?= stuck
MODEL_DEADLOCK_mdu_slice_pipeline ?= off

MODELS := mdu_messages mdu_slice_pipeline

# Variants with one fix turned off, each of which must fail
MODEL_FAULTS := \
  mdu_messages:FIX_DR2 \
  mdu_messages:FIX_DR6 \
  mdu_messages:FIX_CASE2 \
  mdu_messages:FIX_DR11 \
  mdu_messages:FIX_CASE1 \
  mdu_messages:FIX_CASE5 \
  mdu_slice_pipeline:FIX_DR1 \
  mdu_slice_pipeline:FIX_DR11

# A stale LFST entry only names a live SID again after a full turn of the SID space. One SID
# index keeps that turn short enough for the time limit.
MODEL_FAULT_EDIT_mdu_messages.no_FIX_DR2 := -e 's/^  SID_INDICES: 2;/  SID_INDICES: 1;/' -e 's/^  SIDS: 4;/  SIDS: 2;/'
MODEL_FAULT_BOUND_mdu_messages.no_FIX_DR2 := 40

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(foreach f,$(MODEL_FAULTS),$(MODEL_BUILD)/$(subst :,.no_,$(f)).fail)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection $(MODEL_DEADLOCK_$*) --threads $(MODEL_THREADS) --bound $(MODEL_BOUND_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	/usr/bin/time -f "elapsed %e s, peak %M KB" timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$*.log; echo "model $* failed"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	tail -4 $(MODEL_BUILD)/$*.log | tee $@

# A fault variant passes this target only when its checker reports an error.
define model_fault_rule
$(MODEL_BUILD)/$(1).no_$(2).fail: $(MODEL_DIR)/$(1).m
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	sed -e 's/^\(  $(2):\) true;/\1 false;/' $$(MODEL_FAULT_EDIT_$(1).no_$(2)) $$< > $(MODEL_BUILD)/$(1).no_$(2).m
	! cmp -s $$< $(MODEL_BUILD)/$(1).no_$(2).m
	rumur --deadlock-detection $$(MODEL_DEADLOCK_$(1)) --threads $$(MODEL_THREADS) \
	  --bound $$(or $$(MODEL_FAULT_BOUND_$(1).no_$(2)),$$(MODEL_BOUND_$(1))) \
	  --output $(MODEL_BUILD)/$(1).no_$(2).c $(MODEL_BUILD)/$(1).no_$(2).m
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1).no_$(2).bin $(MODEL_BUILD)/$(1).no_$(2).c -lpthread
	! timeout $$(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1).no_$(2).bin > $(MODEL_BUILD)/$(1).no_$(2).log 2>&1
	grep -q "error(s) found" $(MODEL_BUILD)/$(1).no_$(2).log
	grep -m1 -A2 "error trace for the error" $(MODEL_BUILD)/$(1).no_$(2).log | tail -1 | tee $$@
endef

$(foreach f,$(MODEL_FAULTS),$(eval $(call model_fault_rule,$(word 1,$(subst :, ,$(f))),$(word 2,$(subst :, ,$(f))))))
