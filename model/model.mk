# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

RUMUR_messages := --deadlock-detection stuck
RUMUR_pipeline := --deadlock-detection off

# Each ordering rule, turned off, must bring back its counterexample.
MODEL_RULES_messages := \
  HOLD_READ_BEHIND_WRITE:resident.lines.equal.memory|walk.reads.a.stale.line \
  NO_JOIN_AFTER_FLUSH:walk.reads.a.stale.line|resident.lines.equal.memory \
  KEEP_ACCEPTED_INVALIDATES:outdated.host.copy \
  DRAIN_TAGS_AFTER_RESET:tag.reused|no.walk.is.waiting
MODEL_RULES_pipeline := \
  FILL_REGISTER_COMPARE:joined.context.waits \
  MERGE_BYPASS:stale.half.line|resident.lines.equal.memory \
  HOLD_MERGED_LEAF:resident.lines.equal.memory|stale.half.line \
  VICTIM_SPARES_MERGED_LEAF:buffer.belongs|stale.half.line

.PHONY: model model-messages model-pipeline model-rules

model: model-messages model-pipeline model-rules
	@echo "model: both models pass and every rule is seen to matter"

# build and run one model
model-messages model-pipeline: model-%:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating ptw_$*"
	@rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_$*) \
	  --output $(MODEL_BUILD)/ptw_$*.c $(MODEL_DIR)/ptw_$*.m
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
	@set -e; for name in messages pipeline; do \
	  case $$name in messages) rules="$(MODEL_RULES_messages)"; options="$(RUMUR_messages)";; \
	    pipeline) rules="$(MODEL_RULES_pipeline)"; options="$(RUMUR_pipeline)";; esac; \
	  for pair in $$rules; do \
	    rule=$${pair%%:*}; message=$$(echo "$${pair#*:}" | tr . ' '); \
	    copy=$(MODEL_BUILD)/rules/$${name}_$$rule; \
	    sed "s/^  $$rule : true;/  $$rule : false;/" $(MODEL_DIR)/ptw_$$name.m > $$copy.m; \
	    grep -q "^  $$rule : false;" $$copy.m || { echo "model: $$rule not found in ptw_$$name"; exit 1; }; \
	    rumur --quiet --threads $(MODEL_THREADS) $$options --output $$copy.c $$copy.m; \
	    cc -O2 -mcx16 -o $$copy $$copy.c -lpthread; \
	    if timeout $(MODEL_TIME_LIMIT) $$copy > $$copy.log 2>&1; then \
	      echo "model: ptw_$$name without $$rule found no error"; exit 1; \
	    fi; \
	    grep -Eq "$$message" $$copy.log || { echo "model: ptw_$$name without $$rule failed for another reason"; exit 1; }; \
	    echo "model: ptw_$$name without $$rule fails as expected ($$message)"; \
	  done; \
	done
