# Test checks: scan chains, shift, reset, memory BIST and SLVT

FLOW_BUILD ?= build
RTL_ROOT ?= .
TEST_BUILD ?= $(FLOW_BUILD)/test
TEST_THREADS ?= 2
TEST_CASES := tests/cases

# Database the scan and SLVT checks read
# The stitched placement until the routed stages land, then the final database of each level.
SCAN_STAGE ?= stitched
SLICE_SCAN_DB := $(FLOW_BUILD)/sf_slice/$(SCAN_STAGE).odb
CLUSTER_SCAN_DB := $(FLOW_BUILD)/sf_cluster/$(SCAN_STAGE).odb
SLICE_SCAN_NETLIST := $(TEST_BUILD)/sf_slice/$(SCAN_STAGE).v
CLUSTER_SCAN_NETLIST := $(TEST_BUILD)/sf_cluster/$(SCAN_STAGE).v
# Chain descriptions of that database: the stitched order, or the order by clock leaf from the tree on
SCAN_CHAINS = $(FLOW_BUILD)/$(1)/$(1)$(if $(filter stitched,$(SCAN_STAGE)),.stitched).chains

# Synthesized netlists for the reset check
SLICE_SYNTH := $(FLOW_BUILD)/sf_slice/synth.v
CLUSTER_SYNTH := $(FLOW_BUILD)/sf_cluster/synth.v

# Keep each check's output for the run record
# The log is written as the check runs, and the check's own exit status is kept.
TEST_LOG = set -o pipefail; mkdir -p $(TEST_BUILD); $(1) 2>&1 | tee $(TEST_BUILD)/$(2).log
TEST_RECORD ?= runs/test_final.rst

.PHONY: test test-rtl test-netlist test-bad-inputs test-bad-inputs-slow test-record
.PHONY: chain-check shift-sim reset-x reset-x-netlist bist-sim bist-sim-netlist slvt-check

# Write a netlist from a database
$(TEST_BUILD)/%/$(SCAN_STAGE).v: $(FLOW_BUILD)/%/$(SCAN_STAGE).odb
	@mkdir -p $(dir $@)
	@echo "read_db $<" > $@.tcl
	@echo "write_verilog $@.tmp" >> $@.tcl
	@openroad -no_init -no_splash -exit $@.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@mv $@.tmp $@
	@echo "test: wrote $@"

# Chains against their description
chain-check: $(SLICE_SCAN_DB) $(CLUSTER_SCAN_DB)
	scripts/check_chains $(call SCAN_CHAINS,sf_slice) $(SLICE_SCAN_DB)
	scripts/check_chains $(call SCAN_CHAINS,sf_cluster) $(CLUSTER_SCAN_DB) --block-dir $(FLOW_BUILD)

# Shift through every chain
shift-sim: $(SLICE_SCAN_NETLIST) $(CLUSTER_SCAN_NETLIST)
	$(call TEST_LOG,scripts/shift_sim --chains $(call SCAN_CHAINS,sf_slice) \
	  --netlist $(SLICE_SCAN_NETLIST) --build $(TEST_BUILD)/shift_slice,shift_slice)
	$(call TEST_LOG,scripts/shift_sim --chains $(call SCAN_CHAINS,sf_cluster) \
	  --netlist $(CLUSTER_SCAN_NETLIST) --netlist $(SLICE_SCAN_NETLIST) --build $(TEST_BUILD)/shift_cluster,shift_cluster)

# Control outputs known after reset
reset-x:
	scripts/reset_x_sim --rtl-root $(RTL_ROOT) --build $(TEST_BUILD)/reset_x_rtl

# The synthesized netlists, or the final ones when SCAN_STAGE is final
ifeq ($(SCAN_STAGE),final)
RESET_NETLISTS := $(CLUSTER_SCAN_NETLIST) $(SLICE_SCAN_NETLIST)
else
RESET_NETLISTS := $(CLUSTER_SYNTH) $(SLICE_SYNTH)
endif

reset-x-netlist: $(RESET_NETLISTS)
	$(call TEST_LOG,scripts/reset_x_sim $(addprefix --netlist ,$(RESET_NETLISTS)) \
	  --build $(TEST_BUILD)/reset_x_netlist,reset_x_netlist)

# Memory BIST with good and faulty memories
# Every run plays the hand-off's BIST sequence, with its pause, as scripts/bist_sequence writes it.
bist-sim:
	$(call TEST_LOG,scripts/bist_sim --rtl-root $(RTL_ROOT) --build $(TEST_BUILD)/bist_rtl \
	  --threads $(TEST_THREADS),bist_rtl)

bist-sim-netlist: $(SLICE_SCAN_NETLIST) $(CLUSTER_SCAN_NETLIST)
	$(call TEST_LOG,scripts/bist_sim --netlist $(CLUSTER_SCAN_NETLIST) --netlist $(SLICE_SCAN_NETLIST) \
	  --build $(TEST_BUILD)/bist_netlist --threads $(TEST_THREADS),bist_netlist)

# SLVT share of each level
slvt-check: $(SLICE_SCAN_DB) $(CLUSTER_SCAN_DB)
	scripts/check_slvt $(SLICE_SCAN_DB) --top sf_slice
	scripts/check_slvt $(CLUSTER_SCAN_DB) --top sf_cluster

# Shell function that runs a check on a bad input
# It fails when the check passes or fails without the expected reason, and shows the reason's first line.
# The argument is the log of the last check.
EXPECT_FAIL = expect_fail() { reason=$$1; shift; echo "test: expecting $$1 to fail with '$$reason'"; \
	  if "$$@" > $(1) 2>&1; then cat $(1); \
	    echo "test: FAIL $$1 passed a bad input"; exit 1; fi; \
	  if ! grep -q "$$reason" $(1); then tail -5 $(1); \
	    echo "test: FAIL $$1 failed for another reason"; exit 1; fi; \
	  grep -E ': (FAIL|error)' $(1) | head -3; \
	  grep -m 1 "$$reason" $(1) | sed 's/^/test: seen: /'; }

# Copy of the RTL with one patch applied
# Arguments: the copy's folder and the patch.
PATCHED_RTL = rm -rf $(1); mkdir -p $(1); cp -rL $(RTL_ROOT)/rtl $(1)/; patch -s --batch -p1 -d $(1) < $(2)

# Bench run on such a copy, with one thread
# Arguments: the design and the copy's folder. Every run of one copy reuses its build.
BENCH_CASE = scripts/bench_run --design designs/$(1).json --rtl-root $(2) --build $(2)/bench --threads 1

# Every check must fail on its bad input
# Each command below is expected to fail, and the target fails if one of them passes.
test-bad-inputs:
	@set -e; mkdir -p $(TEST_BUILD)/bad; exec > >(tee $(TEST_BUILD)/bad_inputs.log) 2>&1; \
	$(call EXPECT_FAIL,$(TEST_BUILD)/bad/last.log); \
	scripts/check_chains $(TEST_CASES)/chains/tiny.chains $(TEST_CASES)/chains/tiny.v > /dev/null; \
	scripts/check_chains $(TEST_CASES)/chains/with_lockup.chains $(TEST_CASES)/chains/with_lockup.v \
	  --block-dir $(TEST_CASES)/chains/blocks > /dev/null; \
	expect_fail 'f5 .*not on any chain' scripts/check_chains $(TEST_CASES)/chains/missing_flop.chains $(TEST_CASES)/chains/tiny.v; \
	expect_fail 'without a lockup latch' scripts/check_chains $(TEST_CASES)/chains/no_lockup.chains $(TEST_CASES)/chains/no_lockup.v; \
	expect_fail 'spread 25.00% over' scripts/check_chains $(TEST_CASES)/chains/unbalanced.chains $(TEST_CASES)/chains/unbalanced.v; \
	expect_fail 'no lockup latch before u_part' scripts/check_chains $(TEST_CASES)/chains/no_block_lockup.chains \
	  $(TEST_CASES)/chains/no_block_lockup.v --block-dir $(TEST_CASES)/chains/blocks; \
	expect_fail 'f4 is clocked from tck, which does not run with the shift clock' scripts/check_chains \
	  $(TEST_CASES)/chains/tiny.chains $(TEST_CASES)/shift/tiny_tck_on_chain.v; \
	expect_fail 'f6 .*SE is not tied low' scripts/check_chains $(TEST_CASES)/chains/off_scan_enable.chains \
	  $(TEST_CASES)/chains/off_scan_enable.v; \
	scripts/shift_sim --chains $(TEST_CASES)/chains/tiny.chains --netlist $(TEST_CASES)/chains/tiny.v \
	  --build $(TEST_BUILD)/bad/shift_good > /dev/null; \
	expect_fail 'chain 1: described length 4 inverts 0, measured length 3 inverts 1' scripts/shift_sim --chains $(TEST_CASES)/shift/tiny_wrong_length.chains \
	  --netlist $(TEST_CASES)/chains/tiny.v --build $(TEST_BUILD)/bad/shift; \
	expect_fail 'chain 1: described length 3 inverts 1, measured length -1' scripts/shift_sim --chains $(TEST_CASES)/chains/tiny.chains \
	  --netlist $(TEST_CASES)/shift/tiny_broken.v --build $(TEST_BUILD)/bad/shift_broken; \
	expect_fail 'lockup lockup_0 after 1 flops does not carry' scripts/shift_sim --chains $(TEST_CASES)/chains/tiny.chains \
	  --netlist $(TEST_CASES)/shift/tiny_lockup_bypassed.v --build $(TEST_BUILD)/bad/shift_lockup; \
	expect_fail 'failed with tck stopped low and with tck running' scripts/shift_sim --chains $(TEST_CASES)/chains/tiny.chains \
	  --netlist $(TEST_CASES)/shift/tiny_tck_on_chain.v --build $(TEST_BUILD)/bad/shift_tck; \
	expect_fail 'SLVT 40.0%' scripts/check_slvt $(TEST_CASES)/slvt/too_much_slvt.v --top too_much_slvt; \
	rm -rf $(TEST_BUILD)/bad/rtl; mkdir -p $(TEST_BUILD)/bad/rtl; cp -rL $(RTL_ROOT)/rtl $(TEST_BUILD)/bad/rtl/; \
	patch -s --batch -p1 -d $(TEST_BUILD)/bad/rtl < $(TEST_CASES)/reset_x/tdo_enable_ungated.patch; \
	expect_fail 'tap_tdo_en is x' scripts/reset_x_sim --rtl-root $(TEST_BUILD)/bad/rtl --build $(TEST_BUILD)/bad/reset_x; \
	expect_fail 'macro 19 logs fail 0 address 0 element 0, expected address 200 element 1' scripts/bist_sim --rtl-root $(RTL_ROOT) \
	  --cases $(TEST_CASES)/bist/missed_fault.txt --build $(TEST_BUILD)/bad/bist_missed --threads 1; \
	expect_fail 'the summary is not a valid, finished and accepted run' scripts/bist_sim --rtl-root $(RTL_ROOT) \
	  --cases $(TEST_CASES)/bist/good_only.txt --sequence $(TEST_CASES)/bist/short_wait.svf \
	  --build $(TEST_BUILD)/bad/bist_short --threads 1; \
	$(call PATCHED_RTL,$(TEST_BUILD)/bad/victim,$(TEST_CASES)/bench/victim_flag_from_hit.patch); \
	expect_fail 'a third line in set 100 with two allowed ways displaced no victim' \
	  $(call BENCH_CASE,sf_slice,$(TEST_BUILD)/bad/victim) --run '+test=replace +part=two_way'; \
	expect_fail 'a miss to the full set 120 displaced no victim' \
	  $(call BENCH_CASE,sf_slice,$(TEST_BUILD)/bad/victim) --run '+test=replace +part=mask'; \
	expect_fail 'a miss to a full set displaced no victim' \
	  $(call BENCH_CASE,sf_slice,$(TEST_BUILD)/bad/victim) --run '+test=replace +part=tree'; \
	expect_fail 'miss 1 of line [0-9a-f]* to the full set 140 displaced no victim' \
	  $(call BENCH_CASE,sf_slice,$(TEST_BUILD)/bad/victim) --run '+test=replace +part=fill'; \
	echo "test: every check failed on its bad input"

# Bad inputs whose bench build takes more than two minutes with one thread
# The top's bench alone takes about 100 s to build, once for each patch.
test-bad-inputs-slow:
	@set -e; mkdir -p $(TEST_BUILD)/bad_slow; exec > >(tee $(TEST_BUILD)/bad_inputs_slow.log) 2>&1; \
	$(call EXPECT_FAIL,$(TEST_BUILD)/bad_slow/last.log); \
	$(call PATCHED_RTL,$(TEST_BUILD)/bad_slow/hold,$(TEST_CASES)/bench/bist_hold_first_cycle.patch); \
	expect_fail 'req_ready is high at E3 of a BIST hold with a query offered at E2' \
	  $(call BENCH_CASE,sf_cluster,$(TEST_BUILD)/bad_slow/hold) --run '+test=mbist'; \
	grep -q 'req_ready is high at E3 of a BIST hold with req_valid low throughout' $(TEST_BUILD)/bad_slow/last.log || \
	  { echo "test: FAIL the same run never reported req_ready high at E3 of the start without a query"; exit 1; }; \
	grep -m 1 'req_ready is high at E3 of a BIST hold with req_valid low throughout' $(TEST_BUILD)/bad_slow/last.log | \
	  sed 's/^/test: seen: /'; \
	$(call PATCHED_RTL,$(TEST_BUILD)/bad_slow/ready_late,$(TEST_CASES)/bench/bist_ready_late.patch); \
	expect_fail 'req_ready is high at E2 of a BIST hold with a query offered at E2' \
	  $(call BENCH_CASE,sf_cluster,$(TEST_BUILD)/bad_slow/ready_late) --run '+test=mbist'; \
	$(call PATCHED_RTL,$(TEST_BUILD)/bad_slow/request_late,$(TEST_CASES)/bench/command_request_late.patch); \
	expect_fail 'req_ready first sampled low at edge [0-9]*, outside edges [0-9]* to [0-9]* of the command delay' \
	  $(call BENCH_CASE,sf_cluster,$(TEST_BUILD)/bad_slow/request_late) --run '+test=mbist'; \
	$(call PATCHED_RTL,$(TEST_BUILD)/bad_slow/drain_long,$(TEST_CASES)/bench/bist_drain_long.patch); \
	expect_fail 'req_ready rose at edge [0-9]* after a BIST run, outside edges' \
	  $(call BENCH_CASE,sf_cluster,$(TEST_BUILD)/bad_slow/drain_long) --run '+test=mbist'; \
	$(call PATCHED_RTL,$(TEST_BUILD)/bad_slow/open_handshake,$(TEST_CASES)/bench/command_sent_in_open_handshake.patch); \
	expect_fail 'start at spacing 5 not dropped' \
	  $(call BENCH_CASE,sf_cluster,$(TEST_BUILD)/bad_slow/open_handshake) --run '+test=tap'; \
	echo "test: every slow check failed on its bad input"

# Record of the test checks
# Written from the logs above, whatever their verdicts, into runs/ and next to the logs.
test-record:
	scripts/test_record --build $(TEST_BUILD) --stage $(SCAN_STAGE) --output $(TEST_RECORD) \
	  --copy $(TEST_BUILD)/record.rst

test-rtl: reset-x bist-sim
test-netlist: chain-check shift-sim slvt-check reset-x-netlist bist-sim-netlist
test: test-bad-inputs test-bad-inputs-slow test-rtl test-netlist
