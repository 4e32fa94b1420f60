MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 2
MURPHI_TIMEOUT := 300
MURPHI_CC := cc -O2 -mcx16 -pthread

# RUNS THAT MUST PASS
messages_inval_model := messages
messages_inval_set := REQUESTS=3 CXL_RESETS=0 CORE_RESETS=0 INVALIDATIONS=1

messages_reset_model := messages
messages_reset_set := REQUESTS=3 CXL_RESETS=2 CORE_RESETS=1 INVALIDATIONS=0

messages_inval_reset_model := messages
messages_inval_reset_set := REQUESTS=2 CXL_RESETS=1 CORE_RESETS=1 INVALIDATIONS=1

pipeline_collide_model := pipeline
pipeline_collide_set := REQUESTS=5 INVALIDATIONS=0

pipeline_inval_model := pipeline
pipeline_inval_set := REQUESTS=3 INVALIDATIONS=1

# RUNS THAT MUST FIND A COUNTEREXAMPLE
# Each turns one fix off, and the run fails unless the checker reports the
# error that the fix prevents.
MURPHI_OLD_READ := old location still being read|read of a freed location

messages_wait_plan_model := messages
messages_wait_plan_set := $(messages_inval_set) WAIT_HITS=false WAIT_RELEASED=false
messages_wait_plan_expect := $(MURPHI_OLD_READ)

messages_wait_hits_only_model := messages
messages_wait_hits_only_set := $(messages_inval_set) WAIT_RELEASED=false
messages_wait_hits_only_expect := $(MURPHI_OLD_READ)

messages_wait_released_only_model := messages
messages_wait_released_only_set := $(messages_inval_set) WAIT_HITS=false
messages_wait_released_only_expect := $(MURPHI_OLD_READ)

messages_no_close_model := messages
messages_no_close_set := $(messages_inval_set) CLOSE_MSHRS=false
messages_no_close_expect := $(MURPHI_OLD_READ)|line from a stale entry

messages_epoch_model := messages
messages_epoch_set := $(messages_reset_set) DISCARD=false
messages_epoch_expect := line for an idle host tag|line of another request

pipeline_no_retry_model := pipeline
pipeline_no_retry_set := REQUESTS=4 INVALIDATIONS=0 RETRY=false
pipeline_no_retry_expect := liveness property "every lookup leaves the cache" violated

pipeline_free_early_model := pipeline
pipeline_free_early_set := REQUESTS=4 INVALIDATIONS=0 HOLD_BEATS=false
pipeline_free_early_expect := unexpected fill beat|memory tag outstanding twice

pipeline_join_free_model := pipeline
pipeline_join_free_set := REQUESTS=4 INVALIDATIONS=0 HOLD_JOIN=false
pipeline_join_free_expect := invariant "no request lost or doubled" failed

pipeline_no_close_model := pipeline
pipeline_no_close_set := $(pipeline_inval_set) CLOSE_MSHRS=false
pipeline_no_close_expect := later request joins a register of the old entry|no stale entry after the invalidation

pipeline_no_cancel_model := pipeline
pipeline_no_cancel_set := $(pipeline_inval_set) CANCEL_CLOSED=false
pipeline_no_cancel_expect := fill installed by a closed register

MURPHI_RUNS := messages_inval messages_reset messages_inval_reset \
  pipeline_collide pipeline_inval \
  messages_wait_plan messages_wait_hits_only messages_wait_released_only \
  messages_no_close messages_epoch \
  pipeline_no_retry pipeline_free_early pipeline_join_free \
  pipeline_no_close pipeline_no_cancel

.PHONY: model
model: $(MURPHI_RUNS:%=$(MURPHI_BUILD)/%.result)
	@cat $^

$(MURPHI_BUILD)/rumur.version:
	mkdir -p $(MURPHI_BUILD)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --version > $@

# A run past the time limit, a constant that the sizes do not name, or any
# other outcome than the expected one fails.
$(MURPHI_BUILD)/%.result: $(MURPHI_DIR)/messages.m $(MURPHI_DIR)/pipeline.m $(MURPHI_DIR)/model.mk | $(MURPHI_BUILD)/rumur.version
	sed $(foreach kv,$($*_set),-e 's/^  $(firstword $(subst =, ,$(kv))): [^;]*;/  $(subst =,: ,$(kv));/') $(MURPHI_DIR)/$($*_model).m > $(MURPHI_BUILD)/$*.m
	for kv in $($*_set); do grep -q "^  $${kv%%=*}: $${kv#*=};" $(MURPHI_BUILD)/$*.m || { echo "$*: constant $$kv not found"; exit 1; }; done
	rumur --threads $(MURPHI_THREADS) --deadlock-detection off --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c
	@status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	explored=$$(grep -E 'states, [0-9]+ rules fired in' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, stopped after $(MURPHI_TIMEOUT) s"; exit 1; \
	elif [ -z '$($*_expect)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	    echo "$*: FAIL"; grep -E 'failed|violated' $(MURPHI_BUILD)/$*.log; exit 1; \
	  fi; \
	  echo "$*: pass, $$explored" > $@; \
	else \
	  found=$$(grep -Eo '$($*_expect)' $(MURPHI_BUILD)/$*.log | head -n 1); \
	  if [ $$status -ne 1 ] || [ -z "$$found" ]; then \
	    echo "$*: FAIL, expected counterexample not found"; grep -E 'failed|violated|No error' $(MURPHI_BUILD)/$*.log; exit 1; \
	  fi; \
	  echo "$*: counterexample ($$found), $$explored" > $@; \
	fi
