# Functional power at TT from the bench's sustained workload

# Reports and scratch files, by default beside the build
# Point POWER_DIR elsewhere to measure a build folder that must stay read-only.
POWER_DIR ?= $(FLOW_BUILD)/power
POWER_THREADS ?= 4
POWER_LEVELS ?= sf_slice sf_cluster

.PHONY: power-functional power-functional-bad

# Power of each level on its final netlist
# The build's files are not prerequisites here, so that make never rebuilds or restamps a release's databases.
# Every level runs even where one fails, and the target then fails.
power-functional:
	@mkdir -p $(POWER_DIR)
	@set -o pipefail; failed=""; \
	for level in $(POWER_LEVELS); do \
	  scripts/functional_power --level $$level --build $(FLOW_BUILD) --out $(POWER_DIR) \
	    --threads $(POWER_THREADS) 2>&1 | tee $(POWER_DIR)/$$level.log || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "power: FAIL$$failed"; exit 1; fi

# Show that the power check fails on activity of the wrong scope
# The case holds one slice flop as the top's bench dumps it. Read as the slice's bench, it annotates no pin;
# read under its own scope, it annotates a few pins and far fewer than half of the registers.
power-functional-bad:
	@mkdir -p $(POWER_DIR)/bad
	@set -e; exec > >(tee $(POWER_DIR)/bad/bad_inputs.log) 2>&1; \
	expect_fail() { reason=$$1; log=$$2; shift 2; echo "power: expecting a failure with '$$reason'"; \
	  if "$$@" > $$log 2>&1; then grep "^power:" $$log; echo "power: FAIL, the bad input passed"; exit 1; fi; \
	  if ! grep -q "^power: FAIL $$reason" $$log; then tail -5 $$log; \
	    echo "power: FAIL, the bad input failed for another reason"; exit 1; fi; \
	  grep "^power: \(FAIL\|Annotated\|registers\)" $$log; }; \
	expect_fail 'the activity file annotates no pin' $(POWER_DIR)/bad/wrong_scope.log \
	  scripts/functional_power --level sf_slice --build $(FLOW_BUILD) --out $(POWER_DIR)/bad \
	  --activity tests/cases/power/wrong_scope.vcd --threads $(POWER_THREADS); \
	expect_fail '.* register pins of top annotated, fewer than 50%' $(POWER_DIR)/bad/few_pins.log \
	  scripts/functional_power --level sf_slice --build $(FLOW_BUILD) --out $(POWER_DIR)/bad \
	  --activity tests/cases/power/wrong_scope.vcd --scope TOP/sf_tb/dut/u_slice0 --threads $(POWER_THREADS); \
	echo "power: the bad inputs failed as expected"
