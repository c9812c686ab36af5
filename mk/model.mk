# Murphi models, run outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := $(FLOW_BUILD)/model
MODEL_THREADS ?= 1
MODEL_TIME_LIMIT ?= 300
MODEL_LONG_TIME_LIMIT ?= 3600
RUMUR ?= rumur
MODEL_CFLAGS := -O2 -mcx16 -pthread

# The message model proves liveness; the pipeline model is too large for that
# and checks deadlock as a state whose only move is to itself.
RUMUR_FLAGS_sf_messages := --threads $(MODEL_THREADS) --deadlock-detection stuck
RUMUR_FLAGS_sf_pipeline := --threads $(MODEL_THREADS) --deadlock-detection stuttering

# Run that must pass: name, model, constants to set (CONSTANT=value joined by
# commas). The one-way table fills its set, so it reaches broadcast answers.
MODEL_RUNS := \
  sf_messages:sf_messages: \
  sf_pipeline:sf_pipeline: \
  sf_pipeline_one_way:sf_pipeline:TABLE_WAYS=1

# Runs of make model-long, each under MODEL_LONG_TIME_LIMIT. The message model with three outstanding
# transactions takes about half an hour with one thread.
MODEL_LONG_RUNS := \
  sf_messages_three_slots:sf_messages:SLOT_COUNT=3

# Variant: name, model, constants to set, and a word of the failure it must
# report. Each removes one fix.
MODEL_VARIANTS := \
  split_queues:sf_messages:SPLIT_QUEUES=true:ownership \
  zero_mask:sf_messages:REFUSE_ZERO_MASK=false:deadlock \
  no_victim_recheck:sf_pipeline:VICTIM_RECHECK=false:differs \
  no_last_vector_write:sf_pipeline:LAST_VECTOR_WRITE=false:differs \
  no_hold_compare:sf_pipeline:HOLD_COMPARE=false,REQUEST_LIMIT=3:older \
  no_busy_ahead:sf_pipeline:BUSY_AHEAD=false:engine \
  no_write_forward:sf_pipeline:WRITE_FORWARD=false:consistent \
  no_older_forward:sf_pipeline:OLDER_FORWARD=false:consistent

# Copy a model with its constants set, and build its verifier
define model_build
cp $(MODEL_SOURCE)/$$model.m $(MODEL_BUILD)/$$name.m; \
for setting in $$settings; do \
  constant=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^  $$constant: [a-z0-9]*;/  $$constant: $$value;/" $(MODEL_BUILD)/$$name.m; \
  grep -q "^  $$constant: $$value;" $(MODEL_BUILD)/$$name.m || { echo "model: constant $$constant not found"; exit 1; }; \
done; \
if [ $$model = sf_messages ]; then flags="$(RUMUR_FLAGS_sf_messages)"; else flags="$(RUMUR_FLAGS_sf_pipeline)"; fi; \
$(RUMUR) $$flags --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m >/dev/null; \
gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c
endef

# Build and time one verifier: the time limit and a progress line, with the
# run or variant in entry
define model_time
name=$$(echo $$entry | cut -d: -f1); \
model=$$(echo $$entry | cut -d: -f2); \
settings=$$(echo $$entry | cut -d: -f3 | tr , ' '); \
expect=$$(echo $$entry | cut -d: -f4); \
echo "model: $(2)"; \
$(model_build); \
start=$$(date +%s); \
timeout $(1) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || true; \
seconds=$$(( $$(date +%s) - start ))
endef

# Check runs that must pass: the runs and the time limit of each
define model_runs
for entry in $(1); do \
  $(call model_time,$(2),checking $$name $$settings); \
  if grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
    echo "model: $$name passed in $$seconds s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log)"; \
  else \
    echo "model: $$name FAILED or ran past $(2) s, see $(MODEL_BUILD)/$$name.log"; \
    grep -m 3 -i "failed\|deadlock" $(MODEL_BUILD)/$$name.log || true; \
    exit 1; \
  fi; \
done
endef

.PHONY: model model-tools model-long

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found"; exit 1; }

model: model-tools
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	$(call model_runs,$(MODEL_RUNS),$(MODEL_TIME_LIMIT)); \
	for entry in $(MODEL_VARIANTS); do \
	  $(call model_time,$(MODEL_TIME_LIMIT),variant $$name ($$settings) must fail); \
	  if [ -n "$$expect" ] && grep -q "error(s) found" $(MODEL_BUILD)/$$name.log && grep -i "failed\|deadlock" $(MODEL_BUILD)/$$name.log | grep -q "$$expect"; then \
	    echo "model: $$name failed as expected in $$seconds s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log): $$(grep -m 1 -i 'failed\|deadlock' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model: $$name did NOT fail as expected, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done; \
	echo "model: all checks done"

# The longer runs, outside make model
model-long: model-tools
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	$(call model_runs,$(MODEL_LONG_RUNS),$(MODEL_LONG_TIME_LIMIT)); \
	echo "model: all long runs done"
