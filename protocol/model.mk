# PROTOCOL MODELS

RUMUR         ?= rumur
MODEL_DIR     ?= build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16

# Each run is name:model:settings:result. The settings are constants joined
# by +, and each is set in a copy of the model: NAME to true (a fault, the
# direction or a host) or NAME=VALUE (a size). A run expected to fail must
# stop on one of the model's own properties or on a deadlock.
PIPELINE_PRIMED := STREAMS=4+MISS_QUEUE=2+FREE_HOST=false

MODEL_RUNS := \
  streams_out:streams:-:pass \
  streams_in:streams:IN_PIPE:pass \
  streams_erdy_bypass:streams:ERDY_BYPASS:fail \
  streams_silent_eviction:streams:SILENT_EVICTION:fail \
  pipeline:pipeline:-:pass \
  pipeline_primed:pipeline:$(PIPELINE_PRIMED):pass \
  pipeline_no_history:pipeline:NO_HISTORY:fail \
  pipeline_one_fill_cycle:pipeline:FILL_HISTORY=1:fail \
  pipeline_no_write_back_check:pipeline:NO_WRITE_BACK_CHECK:fail \
  pipeline_no_valid_clear:pipeline:NO_VALID_CLEAR:fail \
  pipeline_no_victim_guard:pipeline:NO_VICTIM_GUARD:fail \
  pipeline_write_back_pending:pipeline:FREE_HOST=false+WRITE_BACK_PENDING:fail \
  pipeline_no_primed_victim:pipeline:$(PIPELINE_PRIMED)+NO_PRIMED_VICTIM:fail

MODEL_PROPERTY_FAILED := (invariant|liveness property) "[^"]*" (failed|violated)|Assertion failed.*|deadlock

model_field = $(word $(2),$(subst :, ,$(1)))

define model_rule
model-$(call model_field,$(1),1): protocol/$(call model_field,$(1),2).m
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	cp $$< $(MODEL_DIR)/$(call model_field,$(1),1).m
	@for setting in $(subst +, ,$(filter-out -,$(call model_field,$(1),3))); do \
	  name=$$$${setting%%=*}; value=true; \
	  case $$$$setting in *=*) value=$$$${setting#*=};; esac; \
	  sed -i "s/^\(  $$$$name *: \)[^;]*;/\1$$$$value;/" $(MODEL_DIR)/$(call model_field,$(1),1).m; \
	  grep -q "^  $$$$name *: $$$$value;" $(MODEL_DIR)/$(call model_field,$(1),1).m \
	    || { echo "model: constant $$$$name not found in $$<"; exit 1; }; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $(MODEL_DIR)/$(call model_field,$(1),1).c $(MODEL_DIR)/$(call model_field,$(1),1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(call model_field,$(1),1) $(MODEL_DIR)/$(call model_field,$(1),1).c -lpthread
	@status=0; /usr/bin/time -f "%e s" -o $(MODEL_DIR)/$(call model_field,$(1),1).time \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(call model_field,$(1),1) > $(MODEL_DIR)/$(call model_field,$(1),1).log 2>&1 || status=$$$$?; \
	  log=$(MODEL_DIR)/$(call model_field,$(1),1).log; \
	  summary="$$$$(grep -o -E '[0-9]+ states, [0-9]+ rules fired' $$$$log), $$$$(cat $(MODEL_DIR)/$(call model_field,$(1),1).time)"; \
	  if [ $$$$status -eq 124 ]; then echo "model $(call model_field,$(1),1): FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ "$(call model_field,$(1),4)" = pass ]; then \
	    if [ $$$$status -eq 0 ] && grep -q 'No error found' $$$$log; then echo "model $(call model_field,$(1),1): pass ($$$$summary)"; \
	    else echo "model $(call model_field,$(1),1): FAIL, see $$$$log"; grep -E -m1 -o '$(MODEL_PROPERTY_FAILED)|read of undefined.*' $$$$log || tail -n 3 $$$$log; exit 1; fi; \
	  else \
	    if [ $$$$status -eq 1 ] && grep -q -E '$(MODEL_PROPERTY_FAILED)' $$$$log; then \
	      echo "model $(call model_field,$(1),1): counterexample as expected ($$$$(grep -E -m1 -o '$(MODEL_PROPERTY_FAILED)' $$$$log))"; \
	    else echo "model $(call model_field,$(1),1): FAIL, no counterexample, see $$$$log"; exit 1; fi; \
	  fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(run))))

MODEL_TARGETS := $(foreach run,$(MODEL_RUNS),model-$(call model_field,$(run),1))

# Runs go one at a time, so the models never take more than MODEL_THREADS.
.PHONY: model $(MODEL_TARGETS)
.NOTPARALLEL: model
model: $(MODEL_TARGETS)
