# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# The message model runs twice, once with rst_n alone and once with the host
# write and its flush, because together they take it past the time limit.
MODEL_RUNS := messages-reset messages-flush pipeline

MODEL_FILE_messages-reset := ptw_messages
MODEL_FILE_messages-flush := ptw_messages
MODEL_FILE_pipeline := ptw_pipeline

MODEL_SET_messages-reset := HOST_WRITE_LIMIT=0
MODEL_SET_messages-flush := RESET_LIMIT=0
MODEL_SET_pipeline :=

RUMUR_messages-reset := --deadlock-detection stuck
RUMUR_messages-flush := --deadlock-detection stuck
RUMUR_pipeline := --deadlock-detection off

# Each ordering rule, turned off, must bring back its counterexample.
MODEL_RULES_messages-reset := \
  KEEP_ACCEPTED_INVALIDATES:outdated.host.copy \
  DRAIN_TAGS_AFTER_RESET:tag.reused|no.walk.is.waiting
MODEL_RULES_messages-flush := \
  HOLD_READ_BEHIND_WRITE:resident.lines.equal.memory|walk.reads.a.stale.line \
  NO_JOIN_AFTER_FLUSH:walk.reads.a.stale.line|resident.lines.equal.memory
MODEL_RULES_pipeline := \
  FILL_REGISTER_COMPARE:joined.context.waits \
  MERGE_BYPASS:stale.half.line|resident.lines.equal.memory \
  HOLD_MERGED_LEAF:resident.lines.equal.memory|stale.half.line|newest.pending.write-back \
  DISCARD_REPLACED_MERGE:belongs.to.the.line|stale.half.line \
  PAUSE_AFTER_LEAF:write-back.meets.a.step.read \
  DIRECT_WRITE_CLEARS_BUFFER:newest.pending.write-back|resident.lines.equal.memory

# Copy a model with constants set: model_copy SOURCE COPY "NAME=VALUE ..."
model_copy = cp $(1) $(2); \
  for setting in $(3); do \
    name=$${setting%%=*}; value=$${setting\#*=}; \
    sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(2); \
    grep -q "^  $$name : $$value;" $(2) || { echo "model: constant $$name not found in $(1)"; exit 1; }; \
  done

.PHONY: model $(addprefix model-,$(MODEL_RUNS)) model-rules

model: $(addprefix model-,$(MODEL_RUNS)) model-rules
	@echo "model: every run passes and every rule is seen to matter"

# build and run one configuration
$(addprefix model-,$(MODEL_RUNS)): model-%:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating ptw_$*"
	@set -e; $(call model_copy,$(MODEL_DIR)/$(MODEL_FILE_$*).m,$(MODEL_BUILD)/ptw_$*.m,$(MODEL_SET_$*))
	@rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_$*) \
	  --output $(MODEL_BUILD)/ptw_$*.c $(MODEL_BUILD)/ptw_$*.m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/ptw_$* $(MODEL_BUILD)/ptw_$*.c -lpthread
	@echo "model: running ptw_$* (at most $(MODEL_TIME_LIMIT) s)"
	@start=$$(date +%s); \
	if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/ptw_$* > $(MODEL_BUILD)/ptw_$*.log 2>&1; then \
	  grep -q "No error found" $(MODEL_BUILD)/ptw_$*.log || { echo "model: ptw_$* gave no verdict"; exit 1; }; \
	  grep -E "^[[:space:]]+[0-9]+ states," $(MODEL_BUILD)/ptw_$*.log | sed "s/^[[:space:]]*/model: ptw_$*: /"; \
	  echo "model: ptw_$* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -A3 "error trace for\|not hit" $(MODEL_BUILD)/ptw_$*.log | head -20; \
	  echo "model: ptw_$* FAILED (log in $(MODEL_BUILD)/ptw_$*.log)"; exit 1; \
	fi

# turn each rule off in a copy and expect its property to fail
model-rules:
	@mkdir -p $(MODEL_BUILD)/rules
	@set -e; $(foreach run,$(MODEL_RUNS),rules='$(MODEL_RULES_$(run))'; for pair in $$rules; do \
	    rule=$${pair%%:*}; message=$$(echo "$${pair#*:}" | tr . ' '); \
	    copy=$(MODEL_BUILD)/rules/$(run)_$$rule; \
	    $(call model_copy,$(MODEL_DIR)/$(MODEL_FILE_$(run)).m,$$copy.m,$(MODEL_SET_$(run)) $$rule=false); \
	    rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_$(run)) --output $$copy.c $$copy.m; \
	    cc -O2 -mcx16 -o $$copy $$copy.c -lpthread; \
	    if timeout $(MODEL_TIME_LIMIT) $$copy > $$copy.log 2>&1; then \
	      echo "model: ptw_$(run) without $$rule found no error"; exit 1; \
	    fi; \
	    grep -Eq "$$message" $$copy.log || { echo "model: ptw_$(run) without $$rule failed for another reason"; exit 1; }; \
	    echo "model: ptw_$(run) without $$rule fails as expected ($$message)"; \
	  done;)
