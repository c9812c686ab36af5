# Formal proofs, run outside CI

PROOF_SOURCE := tests/proofs
PROOF_BUILD := $(FLOW_BUILD)/proofs
PROOF_TIME_LIMIT ?= 600
SBY ?= sby

# Proofs: name, sby file and task. Each must end in PASS.
PROOF_RUNS := \
  answer_queue:answer_queue:prove \
  tracker_layer1_slice0:tracker_entries:layer1_slice0 \
  tracker_layer1_slice1:tracker_entries:layer1_slice1 \
  tracker_layer1_slice2:tracker_entries:layer1_slice2 \
  tracker_layer1_slice3:tracker_entries:layer1_slice3 \
  tracker_layer2_slice1:tracker_entries:layer2_slice1 \
  tracker_entries_slice1:tracker_entries:entries_slice1

# Failing cases: name, sby file and task. Each must end in FAIL with a
# counterexample, which sby reports as the failed assertion.
PROOF_FAILING := \
  answer_queue_stuck_ready:answer_queue:stuck_ready \
  answer_queue_stuck_ready_cluster:answer_queue:stuck_ready_cluster \
  answer_ready_unused:answer_queue:ready_unused \
  tracker_entries_any_free:tracker_entries:any_free

.PHONY: proofs proofs-tools

proofs-tools:
	@command -v $(SBY) >/dev/null || { echo "proofs: sby not found"; exit 1; }
	@command -v yosys >/dev/null || { echo "proofs: yosys not found"; exit 1; }
	@command -v yices-smt2 >/dev/null || { echo "proofs: yices-smt2 not found"; exit 1; }

# Run each sby task in its own folder and read the status it leaves
# sby resolves its file list from the folder it runs in, so it runs in the
# source folder and writes to the build folder.
proofs: proofs-tools
	@mkdir -p $(PROOF_BUILD); \
	build=$$(cd $(PROOF_BUILD) && pwd); \
	result=0; \
	for run in $(PROOF_RUNS) $(PROOF_FAILING); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  file=$$(echo $$run | cut -d: -f2); \
	  task=$$(echo $$run | cut -d: -f3); \
	  case " $(PROOF_FAILING) " in *" $$run "*) expect=FAIL ;; *) expect=PASS ;; esac; \
	  echo "proofs: running $$name ($$file.sby, task $$task)"; \
	  start=$$(date +%s); \
	  (cd $(PROOF_SOURCE) && timeout $(PROOF_TIME_LIMIT) $(SBY) -f -d $$build/$$name $$file.sby $$task) \
	    > $$build/$$name.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  status=$$(cut -d' ' -f1 $$build/$$name/status 2>/dev/null); \
	  failed=$$(grep -m 1 -o 'failed assertion [^ ]*' $$build/$$name.log | sed 's/failed assertion //'); \
	  if [ $$expect = PASS ] && [ "$$status" = PASS ]; then \
	    echo "proofs: $$name proven in $$seconds s, $$(grep -m 1 -o 'successful proof by [a-z-]*' $$build/$$name.log)"; \
	  elif [ $$expect = PASS ]; then \
	    echo "proofs: $$name FAILED ($${status:-no status} after $$seconds s), see $$build/$$name.log"; \
	    result=1; \
	  elif [ "$$status" = FAIL ] && [ -n "$$failed" ]; then \
	    echo "proofs: $$name failed as expected in $$seconds s: $$failed at step $$(grep -m 1 'failed assertion' $$build/$$name.log | grep -o '[0-9]*$$')"; \
	  else \
	    echo "proofs: $$name did NOT fail ($${status:-no status} after $$seconds s), see $$build/$$name.log"; \
	    result=1; \
	  fi; \
	done; \
	if [ $$result = 0 ]; then echo "proofs: all checks done"; else echo "proofs: some checks gave an unexpected result"; fi; \
	exit $$result
