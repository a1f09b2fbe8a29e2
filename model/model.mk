MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 2 --deadlock-detection off --colour off
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

# name:source:constant=value,...
MODEL_RUNS := \
  miss_protocol:miss_protocol: \
  lookup_pipeline:lookup_pipeline: \
  lookup_pipeline_live:lookup_pipeline:PACKETS=2,PROVE_LIVENESS=true \
  lookup_pipeline_three:lookup_pipeline:FLOWS=3,PACKETS=2,SECOND_PACKETS=1 \
  lookup_pipeline_raw:lookup_pipeline:RAW_WRITES=1,PACKETS=2,SECOND_PACKETS=1

MODEL_MUTANTS := \
  miss_head_match:miss_protocol:HEAD_MATCH=false \
  miss_tracked_insert_only:miss_protocol:TRACKED_INSERT_ONLY=false \
  miss_window_from_reject:miss_protocol:WINDOW_FROM_REJECT=false \
  miss_late_untracked:miss_protocol:LATE_UNTRACKED=false \
  miss_empty_tail:miss_protocol:EMPTY_TAIL=false \
  miss_free_after_window:miss_protocol:FREE_AFTER_WINDOW=false \
  pipe_bank_window:lookup_pipeline:BANK_WINDOW=0 \
  pipe_pending_window:lookup_pipeline:PENDING_WINDOW=0 \
  pipe_reuse_check:lookup_pipeline:REUSE_CHECK=false \
  pipe_hit_over_error:lookup_pipeline:HIT_OVER_ERROR=false \
  pipe_repair_behind_window:lookup_pipeline:REPAIR_BEHIND_WINDOW=false,RAW_WRITES=1,PACKETS=2,SECOND_PACKETS=1 \
  pipe_head_match:lookup_pipeline:HEAD_MATCH=false \
  pipe_late_untracked:lookup_pipeline:LATE_UNTRACKED=false \
  pipe_free_after_window:lookup_pipeline:FREE_AFTER_WINDOW=false \
  pipe_same_edge_tail:lookup_pipeline:SAME_EDGE_TAIL=false

model_field = $(word $(2),$(subst :, ,$(1)))
model_name = $(call model_field,$(1),1)
model_source = $(call model_field,$(1),2)
model_settings = $(subst $(model_comma), ,$(call model_field,$(1),3))
model_comma := ,

# the checker comes from the distribution's packages, installed on first use
.PHONY: model-checker
model-checker:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }

# a setting must match one constant line, or the variant would silently be the design
define model_variant
$(MODEL_BUILD)/$(call model_name,$(1)): model/$(call model_source,$(1)).m model/model.mk | model-checker
	@mkdir -p $(MODEL_BUILD)
	cp model/$(call model_source,$(1)).m $$@.m
	$(foreach setting,$(call model_settings,$(1)),sed -i 's/^  $(firstword $(subst =, ,$(setting))): [^;]*;/  $(subst =,: ,$(setting));/' $$@.m && grep -q '^  $(subst =,: ,$(setting));' $$@.m && ) true
	$(MODEL_RUMUR) -o $$@.c $$@.m
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

# a run passes only when it ends in time and reports no error
define model_run
model-run-$(1): $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1 || status=$$$$?; \
	grep -E 'states, .* rules fired' $$<.log | sed 's/^[[:space:]]*/$(1): /'; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$<.log; then \
	  echo "$(1): FAIL (exit $$$$status, log $$<.log)"; exit 1; fi; \
	echo "$(1): pass"
endef

# a mutant passes only when the checker ends in time with an error found
define model_mutant
model-mutant-$(1): $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $$<.log 2>&1 || status=$$$$?; \
	grep -E 'states, .* rules fired' $$<.log | sed 's/^[[:space:]]*/$(1): /'; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ] || ! grep -q 'error(s) found' $$<.log; then \
	  echo "$(1): FAIL, no counterexample (exit $$$$status, log $$<.log)"; exit 1; fi; \
	{ grep -v '^[[:space:]]*$$$$' $$<.log | grep -A1 'error trace for the error' | sed -n 2p; grep -m1 violated $$<.log; } | \
	  sed 's/^[[:space:]]*/$(1): caught: /'
endef

MODEL_RUN_NAMES := $(foreach run,$(MODEL_RUNS),$(call model_name,$(run)))
MODEL_MUTANT_NAMES := $(foreach run,$(MODEL_MUTANTS),$(call model_name,$(run)))

$(foreach run,$(MODEL_RUNS) $(MODEL_MUTANTS),$(eval $(call model_variant,$(run))))
$(foreach name,$(MODEL_RUN_NAMES),$(eval $(call model_run,$(name))))
$(foreach name,$(MODEL_MUTANT_NAMES),$(eval $(call model_mutant,$(name))))

.PHONY: model model-mutants
.PHONY: $(addprefix model-run-,$(MODEL_RUN_NAMES)) $(addprefix model-mutant-,$(MODEL_MUTANT_NAMES))

model: $(addprefix model-run-,$(MODEL_RUN_NAMES))

model-mutants: $(addprefix model-mutant-,$(MODEL_MUTANT_NAMES))
